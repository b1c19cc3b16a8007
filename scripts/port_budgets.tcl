#------------------------------------------------------------------------------
# port_budgets.tcl: times at the partition pins, flat, one mode
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner        $::env(BUDGET_CORNER)
set mode          $::env(SIGNOFF_MODE)
set output        $::env(BUDGET_OUTPUT)
set top_netlist   $::env(BUDGET_TOP_NETLIST)
set top_spef      $::env(BUDGET_TOP_SPEF)
set fiber_netlist $::env(BUDGET_FIBER_NETLIST)
set fiber_spef    $::env(BUDGET_FIBER_SPEF)
set budget_sdc    $::env(BUDGET_SDC)
file mkdir [file dirname $output]

#------------------------------------------------------------------------------
# Both levels
#------------------------------------------------------------------------------

set fibers [read_flat_design $corner $top_netlist $top_spef $fiber_netlist $fiber_spef port_budgets]

# The uncertainty is taken out, because the partition's budgets hold all of
# it inside. The times below carry none.
set ::clock_tree_built 1
read_sdc $budget_sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

set report [open $output.rpt.new w]
puts $report "corner $corner"
puts $report "mode $mode"
set text [parasitic_annotation]
foreach line [split [string trim $text] \n] {
    puts $report "annotation $line"
}
foreach clock [all_clocks] {
    puts $report [format "period %s %.6f" [get_name $clock] [get_property $clock period]]
}

#------------------------------------------------------------------------------
# Report helpers
#------------------------------------------------------------------------------

# Early and late times at a pin of the paths that one clock's rising edge
# launches, over rise and fall, from report_arrival or report_required.
# Either list is empty where the clock has no path. The partition has no
# falling-edge register, so a path from a falling edge is counted apart.
proc clock_times {command pin clock} {
    global falling
    with_output_to_variable text [list $command -digits 6 $pin]
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp "^\\($clock (\[v^\])\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> edge rise_early rise_late fall_early fall_late]} {
            continue
        }
        set values [list $rise_early $rise_late $fall_early $fall_late]
        if {$edge eq "v"} {
            if {[llength [lsearch -all -not -exact $values ---]]} {
                incr falling
            }
            continue
        }
        foreach {value_early value_late} $values {
            if {$value_early ne "---"} {
                lappend early $value_early
            }
            if {$value_late ne "---"} {
                lappend late $value_late
            }
        }
    }
    list $early $late
}
set falling 0

# Midway between early and late of the rising edge at a clock pin, or none
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return none
    }
    expr {($early + $late) / 2.0}
}

# Leaf pins of the flat net behind a partition pin, split into those of
# the instance and those outside it.
proc net_pins {net inst} {
    set inside {}
    set outside {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[string match $inst/* [get_full_name $pin]]} {
            lappend inside $pin
        } else {
            lappend outside $pin
        }
    }
    $pins finish
    list $inside $outside
}

proc direction_of {pins direction} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

proc extreme {function values} {
    if {![llength $values]} {
        return none
    }
    format %.6f [tcl::mathfunc::$function {*}$values]
}

#------------------------------------------------------------------------------
# Mean clock arrival
#------------------------------------------------------------------------------

# Rising-edge registers of each instance, midway between early and late at
# the clock pin, as the sign-off SDC counts them. The banks and the clock
# gates are no sinks of the tree.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [lindex [split [get_full_name $pin] /] 0]
        if {$inst ni $fibers} continue
        set cell [$pin instance]
        if {[get_property $cell ref_name] eq $sram_master} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} continue
        set time [rise_arrival $pin $name]
        if {$time eq "none"} continue
        dict lappend times $inst $time
    }
    foreach inst $fibers {
        if {![dict exists $times $inst]} {
            puts $report "nomean $inst $name"
            continue
        }
        set values [dict get $times $inst]
        set pin_time [rise_arrival [get_pins $inst/$name] $name]
        if {$pin_time ne "none"} {
            set pin_time [format %.6f $pin_time]
        }
        puts $report [format "mean %s %s registers %d mean %.6f clock_pin %s" $inst $name [llength $values] \
                          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $pin_time]
    }
}

#------------------------------------------------------------------------------
# Pins of each instance
#------------------------------------------------------------------------------

# A partition pin is no point of the timing graph, so its times are read at
# the leaf pins of its net. Inputs take the latest arrival at the instance's
# own loads and the earliest at the driver outside, outputs the setup
# required time at the instance's own driver and the hold required time at
# the loads outside. Loads that lead to no check, the antenna diodes among
# them, are left out.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach inst $fibers {
    foreach pin [get_pins $inst/*] {
        set port [string range [get_full_name $pin] [string length $inst/] end]
        if {$port in $clocks} continue
        lassign [net_pins [get_nets -of_objects $pin] $inst] inside outside
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set drivers [direction_of $outside output]
            set loads [direction_of $inside input]
        } else {
            set drivers [direction_of $inside output]
            set loads [direction_of $outside input]
        }
        set timed 0
        foreach clock $clocks {
            set early {}
            set late {}
            set held 0
            foreach load $loads {
                lassign [clock_times report_required $load $clock] hold setup
                if {$direction eq "input"} {
                    if {[llength $setup]} {
                        lappend late {*}[lindex [clock_times report_arrival $load $clock] 1]
                    }
                    if {[llength $hold]} {
                        set held 1
                    }
                } else {
                    lappend early {*}$hold
                }
            }
            foreach driver $drivers {
                if {$direction eq "input"} {
                    if {$held} {
                        lappend early {*}[lindex [clock_times report_arrival $driver $clock] 0]
                    }
                } else {
                    lappend late {*}[lindex [clock_times report_required $driver $clock] 1]
                }
            }
            if {$direction eq "input"} {
                set early_time [extreme min $early]
                set late_time [extreme max $late]
            } else {
                set early_time [extreme max $early]
                set late_time [extreme min $late]
            }
            if {$early_time eq "none" && $late_time eq "none"} continue
            set timed 1
            puts $report [format "pin %s %s %s %s early %s late %s drivers %d loads %d" \
                              $inst $port $direction $clock $early_time $late_time [llength $drivers] [llength $loads]]
        }
        if {!$timed} {
            puts $report [format "untimed %s %s %s drivers %d loads %d" \
                              $inst $port $direction [llength $drivers] [llength $loads]]
        }
    }
    flush $report
}

puts $report "falling $falling"
puts $report "complete"
close $report
file rename -force $output.rpt.new $output.rpt
