#------------------------------------------------------------------------------
# place.tcl: trunks between the columns, legalization and repair
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lanes.tcl]

#------------------------------------------------------------------------------
# Trunks between the columns
#------------------------------------------------------------------------------

proc column_of {iterm} {
    global fiber_x0 fiber_x1
    set box [$iterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    if {$x < ($fiber_x0 + $fiber_x1) / 2.0} {
        return [expr {$x <= $fiber_x0 ? "west" : "west_lane"}]
    }
    return [expr {$x >= $fiber_x1 ? "east" : "east_lane"}]
}

# Tie cells get copies from repair, not trunks.
proc constant_cell {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            return 0
        }
    }
    expr {![$master isBlock]}
}

# A net from one half of the die to the column of the other gets a trunk of
# repeaters along the channel nearest its driver, and the last repeater
# drives the far loads. Every input port is on the west edge, so a port
# drives from the west. The clocks are left to the tree.
set clock_nets [lmap net [get_nets -of_objects [get_ports {clk ring_clk}]] {get_full_name $net}]
set repeaters [lane_chains]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
    set driver_y ""
    set loads {west {} east {}}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set driver_y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
            set near west
        }
    }
    set constant 0
    foreach iterm [$net getITerms] {
        set column [column_of $iterm]
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            set driver_y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
            set near [lindex [split $column _] 0]
            set constant [constant_cell [[$iterm getInst] getMaster]]
        } elseif {$column in {west east}} {
            dict lappend loads $column $iterm
        }
    }
    if {$driver_y eq "" || $constant} continue
    set far [expr {$near eq "west" ? "east" : "west"}]
    if {![llength [dict get $loads $far]]} continue

    set nearest ""
    foreach index $trunk_lanes {
        lassign [lindex $lanes $index] y0 y1
        set distance [expr {abs(($y0 + $y1) / 2.0 - $driver_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    set rows [lane_rows [lindex $lanes $nearest]]
    set y [lindex $rows [expr {$trunks % [llength $rows]}]]
    set xs [lane_stations $near $trunk_cell $trunk_pitch]
    set far_loads [lmap iterm [dict get $loads $far] {sta::db_to_sta_pin $iterm}]
    lappend repeaters {*}[lane_repeaters $trunk_cell $far_loads $xs $y trunk_$trunks]
    puts "place: trunk $trunks for [$net getName] in lane $nearest, [llength $far_loads] far loads"
    incr trunks
}

#------------------------------------------------------------------------------
# Legalization and repair
#------------------------------------------------------------------------------

foreach inst $repeaters {
    $inst setPlacementStatus PLACED
}
detailed_placement

# Repair would move the legalized repeaters off their steps and lengthen
# the held wires beyond what the pitch allows.
foreach inst $repeaters {
    $inst setPlacementStatus FIRM
}

# Every port that switches gets its own buffer, which sign-off asks for and
# repair would otherwise leave out where a register drives a port alone.
buffer_ports -inputs -outputs

# scan_en and test_mode are held by case analysis, which leaves their nets
# unbuffered unless asked.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_output.$net.grid.rpt
}

save_stage
