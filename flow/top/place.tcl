#------------------------------------------------------------------------------
# place.tcl: columns, lane repeaters and cell placement
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set lanes      [die_lanes]
lassign [dict get [fiber_boxes] u_fiber0] fiber_x0 - fiber_x1 -

set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
set asynchronous {}
foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {![dict exists $asynchronous [get_full_name $pin]]} {
        dict lappend data_pins [get_full_name [$pin instance]] $pin
    }
}

#------------------------------------------------------------------------------
# Column fences
#------------------------------------------------------------------------------

set column_boxes [dict create \
    west [list 0.0 0.0 [expr {$fiber_x0 - $pin_halo}] $die_height] \
    east [list [expr {$fiber_x1 + $pin_halo}] 0.0 $die_width $die_height]]

# The reset synchronizers, the registers that rst_n and ring_rst_n clear
# directly, stand in the west column beside the reset pins.
foreach inst [get_fanout -from [get_ports {rst_n ring_rst_n}] -pin_levels 1 -only_cells] {
    if {[dict exists $registers [get_full_name $inst]]} {
        dict lappend column_registers west [get_full_name $inst]
    }
}

# Flat synthesis leaves gates without their module's name, so each column
# also takes the gates in the data cones of its registers.
set grouped {}
dict for {side patterns} $column_registers {
    set members {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {![llength $found]} {
            error "place: no instance matches $pattern"
        }
        foreach inst $found {
            if {[dict exists $registers [get_full_name $inst]]} {
                lappend members $inst
            }
        }
    }
    set inputs {}
    foreach inst $members {
        lappend inputs {*}[dict get $data_pins [get_full_name $inst]]
    }
    foreach inst [get_fanin -to $inputs -only_cells] {
        set name [get_full_name $inst]
        if {$name ne "" && ![dict exists $registers $name] && ![get_property $inst is_macro]} {
            lappend members $inst
        }
    }

    set region [odb::dbRegion_create $block ${side}_column]
    odb::dbBox_create $region {*}[lmap value [dict get $column_boxes $side] {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region ${side}_column]
    set count 0
    foreach inst $members {
        set name [get_full_name $inst]
        if {![dict exists $grouped $name]} {
            $group addInst [$block findInst $name]
            dict set grouped $name $side
            incr count
        }
    }
    puts "place: $count cells in the $side column"
}

#------------------------------------------------------------------------------
# Lane repeaters
#------------------------------------------------------------------------------

# Puts a chain of repeaters in front of the loads, the first at the first x,
# and returns it. The chain is held in place through global placement and
# kept from later repairs.
proc lane_repeaters {loads xs y name} {
    global block dbu repeater_cell
    set chain {}
    foreach x $xs {
        set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location [list $x $y] \
                                  -buffer_name $name -net_name $name]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set loads [get_pins [get_full_name $buffer]/A]
        lappend chain $inst
    }
    set_dont_touch [lmap inst $chain {$inst getName}]
    return $chain
}

proc lane_of {y} {
    set index 0
    foreach lane $::lanes {
        lassign $lane y0 y1
        if {$y >= $y0 && $y <= $y1} {
            return $index
        }
        incr index
    }
    error "place: $y lies in no lane"
}

# Rows of a lane that touch no partition and no die edge.
proc lane_rows {lane} {
    global row_height
    lassign $lane y0 y1
    set rows {}
    for {set y [expr {$y0 + $row_height}]} {$y + 2 * $row_height <= $y1 + 0.01} {set y [expr {$y + $row_height}]} {
        lappend rows $y
    }
    return $rows
}

# Repeaters stand at even steps of about the repeater pitch over the
# partition width.
set segments [expr {int(ceil(($fiber_x1 - $fiber_x0) / $repeater_pitch))}]
set step     [expr {($fiber_x1 - $fiber_x0) / $segments}]
set stations {}
for {set k 1} {$k < $segments} {incr k} {
    lappend stations [expr {$fiber_x0 + $k * $step}]
}
set repeater_width [expr {[microns [[[ord::get_db] findMaster $repeater_cell] getWidth]] + 2 * $site_width}]
set repeaters {}

# Each raw bit runs from station A to station B along the lane of its pins,
# in its own slot of the lane's rows.
set slots {}
for {set bit 0} {$bit < [llength [get_ports raw_out*]]} {incr bit} {
    set port  [get_ports "raw_out\[$bit\]"]
    set pin   [lindex [[$block findBTerm [get_full_name $port]] getBPins] 0]
    set lane  [lane_of [microns [[$pin getBBox] yMin]]]
    set rows  [lane_rows [lindex $lanes $lane]]
    dict incr slots $lane
    set slot  [expr {[dict get $slots $lane] - 1}]
    set y     [lindex $rows [expr {$slot % [llength $rows]}]]
    set shift [expr {($slot / [llength $rows]) * $repeater_width}]

    set station_b [[get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] instance]
    set loads [dict get $data_pins [get_full_name $station_b]]
    set xs [lmap x [lreverse $stations] {expr {floor(($x + $shift) / $site_width) * $site_width}}]
    lappend repeaters {*}[lane_repeaters $loads $xs $y raw_lane_$bit]
}
puts "place: [llength $repeaters] repeaters on the raw bus"

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

global_placement -density $place_density -pad_left 1 -pad_right 1

# The fences steer global placement only. They go before legalization, so
# that repair and clock buffers, which join no group, may stand beside the
# registers that they serve.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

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
# drives the far loads. The clocks are left to the tree.
set clock_nets [lmap net [get_nets -of_objects [get_ports {clk ring_clk}]] {get_full_name $net}]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} continue
    set driver ""
    set loads {west {} east {}}
    foreach iterm [$net getITerms] {
        set column [column_of $iterm]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set near [lindex [split $column _] 0]
        } elseif {$column in {west east}} {
            dict lappend loads $column $iterm
        }
    }
    if {$driver eq "" || [constant_cell [[$driver getInst] getMaster]]} continue
    set far [expr {$near eq "west" ? "east" : "west"}]
    if {![llength [dict get $loads $far]]} continue

    set box [$driver getBBox]
    set driver_y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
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
    set xs [expr {$near eq "west" ? [lreverse $stations] : $stations}]
    set far_loads [lmap iterm [dict get $loads $far] {sta::db_to_sta_pin $iterm}]
    lappend repeaters {*}[lane_repeaters $far_loads $xs $y trunk_$trunks]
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
