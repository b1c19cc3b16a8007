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

# Die width = aspect x die height, so w = aspect x count x h + width_offset
# with the channels, margins and columns in width_offset.
set partition_area [expr {$cell_area / $target_utilization + $macro_area}]
set quadratic      [expr {$die_aspect * $partition_count}]
set width_offset   [expr {$die_aspect * (($partition_count - 1) * $channel_width + 2 * $edge_margin) \
                          - $west_column - $east_column}]
set height [expr {(-$width_offset + sqrt($width_offset ** 2 + 4 * $quadratic * $partition_area)) \
                  / (2 * $quadratic)}]

# The height snaps to the nearest whole row, and the width follows the die's
# aspect from it, so the outline stays 3.5:1 and the utilization moves a
# little off the target instead.
set rows   [expr {int(round($height / $row_height))}]
set height [expr {$rows * $row_height}]
set width  [expr {$quadratic * $height + $width_offset}]
set sites  [expr {int(round($width / $site_width))}]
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
