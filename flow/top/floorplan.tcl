#------------------------------------------------------------------------------
# floorplan.tcl: die from the partition outline, partition rows
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Partitions
#------------------------------------------------------------------------------

set fibers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $fiber} {
        lappend fibers [$inst getName]
    }
}
set fibers [lsort $fibers]
if {$fibers ne {u_fiber0 u_fiber1 u_fiber2 u_fiber3}} {
    error "floorplan: expected u_fiber0 to u_fiber3 of $fiber, found '$fibers'"
}
set master [[$block findInst u_fiber0] getMaster]
set fiber_width  [microns [$master getWidth]]
set fiber_height [microns [$master getHeight]]

#------------------------------------------------------------------------------
# Die
#------------------------------------------------------------------------------

set channel     [expr {$channel_rows * $row_height}]
set margin      [expr {$margin_rows * $row_height}]
set west_column [expr {$west_sites * $site_width}]

set die_height  [expr {2 * $margin + 4 * $fiber_height + 3 * $channel}]
set die_width   [expr {floor($die_aspect * $die_height / $site_width) * $site_width}]
set east_column [expr {$die_width - $west_column - $fiber_width}]

# A partition wider than 14 h + 360 um would squeeze the east column. The die
# then grows east instead, and its aspect moves off 3.5 by that much.
if {$east_column < $east_column_min} {
    puts [format "floorplan: a partition of %.2f x %.2f um leaves an east column of %.2f um, so the die grows east" \
              $fiber_width $fiber_height $east_column]
    set die_width   [expr {ceil(($west_column + $fiber_width + $east_column_min) / $site_width) * $site_width}]
    set east_column [expr {$die_width - $west_column - $fiber_width}]
}

initialize_floorplan -site $site \
                     -die_area  [list 0 0 $die_width $die_height] \
                     -core_area [list $core_margin $row_height \
                                      [expr {$die_width - $core_margin}] [expr {$die_height - $row_height}]]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

#------------------------------------------------------------------------------
# Partition rows
#------------------------------------------------------------------------------

# Fiber N is row N from the south, all four alike, so each partition has the
# west column at its west edge and the east column at its east edge.
foreach name $fibers {
    set row [string range $name end end]
    set y [expr {$margin + $row * ($fiber_height + $channel)}]
    place_macro -macro_name $name -location [list $west_column $y] -orientation $fiber_orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}
set fiber_boxes [fiber_boxes]
set lanes [die_lanes]

cut_rows -halo_width_x $pin_halo -halo_width_y $rail_halo

dict for {name box} $fiber_boxes {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 - $pin_halo}] $y0 [expr {$x1 + $pin_halo}] $y1]
}

# The channels and margins are kept for the repeaters of the long buses,
# which are put there by hand. A soft blockage keeps global placement out,
# where a partial one would also keep legalization out.
foreach lane $lanes {
    lassign $lane y0 y1
    create_blockage -region [list $west_column $y0 [expr {$west_column + $fiber_width}] $y1] -soft
}

# TopMetal1 stays off the partitions, for signals and for the top's stripes.
dict for {name box} $fiber_boxes {
    create_obstruction -region $box -layer TopMetal1
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set lines [list \
    [format "die          %9.2f x %8.2f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]] \
    [format "partition    %9.2f x %8.2f um" $fiber_width $fiber_height] \
    [format "west column  %9.2f um" $west_column] \
    [format "east column  %9.2f um" $east_column] \
    [format "channel      %9.2f um" $channel] \
    [format "margin       %9.2f um" $margin]]
dict for {name box} $fiber_boxes {
    lappend lines [format "%-12s %9.2f %9.2f %9.2f %9.2f" $name {*}$box]
}
foreach name {south_margin channel_0 channel_1 channel_2 north_margin} lane $lanes {
    lappend lines [format "%-12s %9.2f %9.2f" $name {*}$lane]
}
set report [open $stage_output.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage
