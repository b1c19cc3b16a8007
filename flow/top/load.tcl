#------------------------------------------------------------------------------
# load.tcl: opens das_top for one flow stage
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage_input  $::env(FLOW_INPUT)
set stage_output $::env(FLOW_OUTPUT)
set stage_sdc    $::env(FLOW_SDC)
set fiber_views  $::env(FIBER_VIEWS)
set fiber_lef    $fiber_views/$fiber.lef
file mkdir [file dirname $stage_output]

#------------------------------------------------------------------------------
# Libraries and design
#------------------------------------------------------------------------------

# A stage that sets stage_corners before it sources this file times every
# corner it names at once, the first for setup.
if {![info exists stage_corners]} {
    set stage_corners slow
}
foreach corner $stage_corners {
    set fiber_libraries($corner) $fiber_views/${fiber}_$corner.lib
    if {![file exists $fiber_libraries($corner)]} {
        error "load: no timing view $fiber_libraries($corner)"
    }
}
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib [concat $libraries($corner) [list $fiber_libraries($corner)]] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $libraries($stage_corners) [list $fiber_libraries($stage_corners)]] {
        read_liberty $lib
    }
}

# A stage behind the clock tree sets clock_tree_built before it sources this
# file, so that the port delays count from the tree's mean arrival. A stage
# that repairs sets scan_enable_free, so that hold is repaired on the scan
# paths too, which the case analysis of func mode hides.
set design_lefs [list $tech_lef $cell_lef $fiber_lef]
set free_ports  {}
if {[info exists scan_enable_free] && $scan_enable_free} {
    set free_ports $scan_enable_port
}
source [file join [file dirname [info script]] .. common open.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Partitions and lanes
#------------------------------------------------------------------------------

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Boxes of the partitions in microns, {name {x0 y0 x1 y1}}, south to north.
proc fiber_boxes {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::fiber} continue
        set box [$inst getBBox]
        lappend found [list [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] \
                                                  [microns [$box xMax]] [microns [$box yMax]]]]
    }
    set boxes {}
    foreach entry [lsort -real -index {1 1} $found] {
        dict set boxes {*}$entry
    }
    return $boxes
}

# The margins and channels beside the partitions, {y0 y1} south to north.
proc die_lanes {} {
    set die    [$::block getDieArea]
    set bottom [microns [$die yMin]]
    set lanes  {}
    dict for {name box} [fiber_boxes] {
        lappend lanes [list $bottom [lindex $box 1]]
        set bottom [lindex $box 3]
    }
    lappend lanes [list $bottom [microns [$die yMax]]]
    return $lanes
}

#------------------------------------------------------------------------------
# Clock balance of the port registers
#------------------------------------------------------------------------------

# Latency inside the partition from its clock pin to its registers, from the
# max_clock_tree_path table of the corner's timing view at the pin's slew.
# The partition's port registers sit at the late end of its tree.
proc fiber_latency {corner clock slew} {
    global fiber_libraries fiber_latency_tables
    if {![info exists fiber_latency_tables($corner,$clock)]} {
        set channel [open $fiber_libraries($corner) r]
        set text [read $channel]
        close $channel
        set start [string first "pin(\"$clock\")" $text]
        set arc [string first "timing_type : max_clock_tree_path" $text $start]
        if {$start < 0 || $arc < 0} {
            error "load: no max_clock_tree_path on $clock in $fiber_libraries($corner)"
        }
        regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $arc end] -> template values
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
        set fiber_latency_tables($corner,$clock) [list [split $index ,] [split $values ,]]
    }
    lassign $fiber_latency_tables($corner,$clock) slews delays
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
    lassign [lrange $delays $i [expr {$i + 1}]] d0 d1
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# Arrival of a clock's rising edge at a pin, midway between early and late.
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "load: no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Arrival of each port register group and of each partition's registers
# (its clock pin plus its own latency), by clock and corner, against the
# mean over all of them. Returns {clock {corner {group offset}}}, where the
# offset is the group's mean less the overall mean.
proc port_balance {{file ""}} {
    global port_registers port_balance
    set offsets {}
    set lines {}
    dict for {clock patterns} $port_registers {
        set sinks [::clock_arrival::sinks $clock]
        dict for {corner pins} $sinks {
            set groups {}
            dict for {pin latency} $pins {
                set name [get_full_name [$pin instance]]
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        dict lappend groups [string trimright $pattern .*] $latency
                        break
                    }
                }
            }
            foreach inst [lsort [dict keys [fiber_boxes]]] {
                set pin [get_pins $inst/$clock]
                set slew [get_property $pin slew_max]
                set arrival [pin_arrival $inst/$clock $clock $corner]
                dict lappend groups $inst [expr {$arrival + [fiber_latency $corner $clock $slew]}]
                lappend lines [format "pin      %-8s %-5s %-10s arrival %.3f  inside %.3f ns" \
                                   $clock $corner $inst $arrival [fiber_latency $corner $clock $slew]]
            }
            set everything [concat {*}[dict values $groups]]
            set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
            set worst 0.0
            dict for {group values} $groups {
                set low  [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                set off [expr {max(abs($low - $mean), abs($high - $mean))}]
                set worst [expr {max($worst, $off)}]
                dict set offsets $clock $corner $group [expr {$group_mean - $mean}]
                lappend lines [format "balance  %-8s %-5s %-16s registers %4d  min %.3f  max %.3f  mean %.3f  worst off mean %.3f ns" \
                                   $clock $corner $group [llength $values] $low $high $mean $off]
            }
            lappend lines [format "balance  %-8s %-5s %-16s worst off mean %.3f ns, bound %.3f ns, %s" \
                               $clock $corner all $worst $port_balance [expr {$worst <= $port_balance ? "met" : "missed"}]]
        }
    }
    puts [join $lines \n]
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
    }
    return $offsets
}
