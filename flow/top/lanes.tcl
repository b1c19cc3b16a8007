#------------------------------------------------------------------------------
# lanes.tcl: repeater chains in the lanes between the partitions
#------------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set lanes      [die_lanes]
lassign [dict get [fiber_boxes] u_fiber0] fiber_x0 - fiber_x1 -

# Puts a chain of repeaters in front of the loads, the first at the first x,
# and returns it. The chain is held in place through global placement and
# kept from later repairs. With hold_wires its wires are kept from repair
# too, because they are longer than repair's own limit for a wire, and the
# pitch already bounds their load and slew.
proc lane_repeaters {cell loads xs y name {hold_wires 0}} {
    global block dbu
    set chain {}
    set wires {}
    foreach x $xs {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                                  -buffer_name $name -net_name $name]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend wires [[[$inst getFirstOutput] getNet] getName]
        set loads [get_pins [get_full_name $buffer]/A]
        lappend chain $inst
    }
    set_dont_touch [lmap inst $chain {$inst getName}]
    if {$hold_wires} {
        set_dont_touch [get_nets $wires]
    }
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
    error "lanes: $y lies in no lane"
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

proc cell_width {cell} {
    microns [[[ord::get_db] findMaster $cell] getWidth]
}

# Places of a chain driven from the west or the east, far end first.
# Repeaters stand at even steps of about the pitch over the partition width,
# and the first beside the driver's column, so that the driver's own wire is
# short too.
proc lane_stations {near cell pitch} {
    global fiber_x0 fiber_x1
    set segments [expr {int(ceil(($fiber_x1 - $fiber_x0) / $pitch))}]
    set step     [expr {($fiber_x1 - $fiber_x0) / $segments}]
    set xs {}
    for {set k [expr {$segments - 1}]} {$k >= 0} {incr k -1} {
        if {$near eq "west"} {
            lappend xs [expr {$fiber_x0 + $k * $step}]
        } else {
            lappend xs [expr {$fiber_x1 - $k * $step - [cell_width $cell]}]
        }
    }
    return $xs
}

# Repeaters that the lanes already hold, by name.
proc lane_chains {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match raw_lane_* [$inst getName]] || [string match trunk_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
