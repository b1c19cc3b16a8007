#------------------------------------------------------------------------------
# load.tcl: opens the design for one flow stage
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage_input  $::env(FLOW_INPUT)
set stage_output $::env(FLOW_OUTPUT)
set stage_sdc    $::env(FLOW_SDC)
file mkdir [file dirname $stage_output]

#------------------------------------------------------------------------------
# Libraries and design
#------------------------------------------------------------------------------

# A stage that sets stage_corners before it sources this file times every
# corner it names at once, the first for setup.
if {![info exists stage_corners]} {
    set stage_corners slow
}
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib $libraries($corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $libraries($stage_corners) {
        read_liberty $lib
    }
}

# A stage behind the clock tree sets clock_tree_built before it sources this
# file, so that the port delays count from the tree's mean arrival. A stage
# that repairs sets test_ports_free, so that the paths that the case analysis
# of func mode hides are repaired too.
set design_lefs [list $tech_lef $cell_lef $sram_lef]
set free_ports  {}
if {[info exists test_ports_free] && $test_ports_free} {
    set free_ports $test_ports
}
source [file join [file dirname [info script]] .. common open.tcl]

#------------------------------------------------------------------------------
# Banks and port registers
#------------------------------------------------------------------------------

proc bank_instances {} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend banks $inst
        }
    }
    lsort -command compare_bank_names $banks
}

proc compare_bank_names {a b} {
    string compare [$a getName] [$b getName]
}

# Clock latency at the registers behind the sample inputs and ahead of the
# result outputs, against the mean over every register of the same clock.
proc report_port_latency {file} {
    set channel [open $file w]
    set all [::clock_arrival::sinks clk]
    foreach {group direction patterns} $::port_registers {
        if {$direction eq "input"} {
            set pins [get_fanout -from [get_ports $patterns] -endpoints_only]
        } else {
            set pins [get_fanin -to [get_ports $patterns] -startpoints_only]
        }
        set names {}
        foreach pin $pins {
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                lappend names [get_full_name $cell]/CLK
            }
        }
        dict for {corner latencies} $all {
            set everything {}
            set members {}
            dict for {pin latency} $latencies {
                lappend everything $latency
                if {[get_full_name $pin] in $names} {
                    lappend members $latency
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
            if {![llength $members]} {
                set line [format "latency %-8s %-5s no registers found" $group $corner]
            } else {
                set line [format "latency %-8s %-5s registers %4d  min %.3f  max %.3f  tree mean %.3f  worst off mean %.3f ns" \
                              $group $corner [llength $members] [tcl::mathfunc::min {*}$members] \
                              [tcl::mathfunc::max {*}$members] $mean \
                              [tcl::mathfunc::max [expr {abs([tcl::mathfunc::min {*}$members] - $mean)}] \
                                                  [expr {abs([tcl::mathfunc::max {*}$members] - $mean)}]]]
            }
            puts $line
            puts $channel $line
        }
    }
    close $channel
}
