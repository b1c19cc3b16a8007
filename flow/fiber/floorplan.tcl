#------------------------------------------------------------------------------
# floorplan.tcl: partition outline, rows and tracks
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Cell and macro area
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Flops are counted as the scan flops that replace them two stages later.
set db [ord::get_db]
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_cells [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_cells [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
    }
}
set synthesized_area $cell_area
set cell_area [expr {$cell_area + $scan_area}]

#------------------------------------------------------------------------------
# Partition outline
#------------------------------------------------------------------------------

# The outline was derived at the RTL freeze from the synthesized area at the
# target utilization, and is kept since, so that the abstract, the pins and
# the top's floorplan stay as signed off. Utilization moves instead.
set rows   $outline_rows
set sites  $outline_sites
set height [expr {$rows * $row_height}]
set width  [expr {$sites * $site_width}]
set core_area [expr {($width - 2 * $core_margin) * $height}]

puts [format "floorplan: synthesized cell area %.0f um2, %.0f um2 with scan flops, macro area %.0f um2" \
          $synthesized_area $cell_area $macro_area]
puts [format "floorplan: partition %.2f x %.2f um (%d rows, %d sites), %.0f um2, utilization %.1f%%" \
          $width $height $rows $sites [expr {$width * $height}] \
          [expr {100 * $cell_area / ($core_area - $macro_area)}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
                     -core_area [list $core_margin 0 [expr {$width - $core_margin}] $height] \
                     -site $site

#------------------------------------------------------------------------------
# Tracks
#------------------------------------------------------------------------------

# Metal1 to Metal5 share the cell grid (0.48 across, 0.42 up), which the
# kit's own track file misses. The top metals keep the kit's pitches.
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage
