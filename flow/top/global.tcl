#------------------------------------------------------------------------------
# global.tcl: column fences, raw lanes, global placement
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] lanes.tcl]

# The partitions' timing views make them registers too, so they are left out.
set registers {}
foreach inst [all_registers -cells] {
    if {![get_property $inst is_macro]} {
        dict set registers [get_full_name $inst] 1
    }
}
set asynchronous {}
foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
}
# Scan data and enable pins lead to other registers and the scan port, not
# to the register's own cone.
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {![dict exists $asynchronous [get_full_name $pin]] && [get_property $pin lib_pin_name] eq "D"} {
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
            error "global: no instance matches $pattern"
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
    puts "global: $count cells in the $side column"
}

#------------------------------------------------------------------------------
# Raw bus lanes
#------------------------------------------------------------------------------

# Each raw bit runs from station A to station B along the lane of its pins,
# in its own slot of the lane's rows.
set repeater_width [expr {[cell_width $repeater_cell] + 2 * $site_width}]
set repeaters {}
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
    set xs [lmap x [lane_stations west $repeater_cell $repeater_pitch] {
        expr {floor(($x + $shift) / $site_width) * $site_width}
    }]
    lappend repeaters {*}[lane_repeaters $repeater_cell $loads $xs $y raw_lane_$bit 1]
}
puts "global: [llength $repeaters] repeaters on the raw bus"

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

save_stage
