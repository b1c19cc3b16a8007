#------------------------------------------------------------------------------
# pins.tcl: edge pins level with their partition or lane
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set lanes      [die_lanes]
set taken      {}

# Puts a port on the free track of its edge and layer nearest to y.
proc put_pin {port edge layer y} {
    global track_y_pitch taken die_width die_height
    set last   [expr {int($die_height / $track_y_pitch) - 1}]
    set wanted [expr {round($y / $track_y_pitch)}]
    for {set step 0} {$step <= $last} {incr step} {
        foreach index [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
            if {$index < 1 || $index > $last || [dict exists $taken $edge $layer $index]} continue
            dict set taken $edge $layer $index $port
            set x [expr {$edge eq "west" ? 0.0 : $die_width}]
            place_pin -pin_name $port -layer $layer -location [list $x [expr {$index * $track_y_pitch}]] \
                      -force_to_die_boundary
            return
        }
    }
    error "pins: no free $layer track on the $edge edge for $port"
}

proc pin_height {instance pin} {
    set box [[[$::block findInst $instance] findITerm $pin] getBBox]
    expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

#------------------------------------------------------------------------------
# Ports level with their partition's pins
#------------------------------------------------------------------------------

# Each fiber's samples, results and scan chains sit level with the partition
# pins that they feed or come from, so their wires run straight across the
# column. The ring enters partition 0 the same way.
dict for {name box} [fiber_boxes] {
    set index [string range $name end end]
    set west [list smp${index}_valid smp_valid smp${index}_pulse smp_pulse \
                   "scan_in\[[expr {2 * $index}]\]" "scan_in\[0\]" \
                   "scan_in\[[expr {2 * $index + 1}]\]" "scan_in\[1\]"]
    foreach port [bits smp${index}_iq 56] pin [bits smp_iq 56] {
        lappend west $port $pin
    }
    if {$index == 0} {
        foreach pin [concat [bits ring_in_data 8] ring_in_frame] {
            lappend west $pin $pin
        }
    }
    set east [list res${index}_valid res_valid res${index}_pulse res_pulse \
                   "scan_out\[[expr {2 * $index}]\]" "scan_out\[0\]" \
                   "scan_out\[[expr {2 * $index + 1}]\]" "scan_out\[1\]"]
    foreach port [bits res${index}_phase 32] pin [bits res_phase 32] {
        lappend east $port $pin
    }

    foreach {port pin} $west {
        put_pin $port west $pin_layer [pin_height $name $pin]
    }
    foreach {port pin} $east {
        put_pin $port east $pin_layer [pin_height $name $pin]
    }
}

#------------------------------------------------------------------------------
# Ports in the lanes
#------------------------------------------------------------------------------

# Spreads ports over the middle of a lane, on the lane pin layers in turn and
# two tracks apart on each.
proc put_lane {ports edge lane} {
    global track_y_pitch lane_pin_layers
    lassign $lane y0 y1
    set layers [llength $lane_pin_layers]
    set slots  [expr {([llength $ports] + $layers - 1) / $layers}]
    set first  [expr {($y0 + $y1) / 2.0 - ($slots - 1) * $track_y_pitch}]
    set index  0
    foreach port $ports {
        set layer [lindex $lane_pin_layers [expr {$index % $layers}]]
        put_pin $port $edge $layer [expr {$first + ($index / $layers) * 2 * $track_y_pitch}]
        incr index
    }
}

# Clocks, resets and test controls enter at the middle lane, so their trunks
# to both columns and to the four partitions are as short as they can be.
put_lane {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in[8] scan_in[9]} west \
         [lindex $lanes $control_lane]
put_lane {scan_out[8] scan_out[9]} east [lindex $lanes $control_lane]

# The ring comes back from partition 3 through its lane to the top node.
put_lane [concat [bits ring_out_data 8] ring_out_frame] east [lindex $lanes $ring_lane]

set first 0
foreach lane $lanes share $raw_shares {
    set last [expr {$first + $share - 1}]
    put_lane [lrange [bits raw_in 232] $first $last] west $lane
    put_lane [lrange [bits raw_out 232] $first $last] east $lane
    set first [expr {$last + 1}]
}

set loose {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} {
        lappend loose [$term getName]
    }
}
if {[llength $loose]} {
    error "pins: no pin for [join [lrange $loose 0 9]]"
}

save_stage
