#------------------------------------------------------------------------------
# flat_reference.tcl: the port budgets' reference in the flat session
#------------------------------------------------------------------------------

# The SDC places the top's port delays at the mean clock arrival of the
# registers in the session. The sign-off command's top run and the hand-off
# session time each partition by its view, so their mean is over the top's
# own registers, and the flat session also counts every register inside the
# four partitions. This script prints the means, the reference pin that the
# SDC takes here and the one that the hand-off SDC names, and the worst hold
# of the input port stages against each.

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
file mkdir [file dirname $output]

set fibers [read_flat_design $corner $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_FIBER_NETLIST) $::env(FLAT_FIBER_SPEF) flat_reference]
set ::clock_tree_built 1
set mode func
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report [open $output.rpt w]
puts $report "corner $corner"

#------------------------------------------------------------------------------
# Means
#------------------------------------------------------------------------------

set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} {
    error "flat_reference: expected one corner, found [dict keys $sinks]"
}
set pins [lindex $sinks 1]
set times(all) {}
set times(top) {}
set times(partitions) {}
dict for {pin time} $pins {
    lappend times(all) $time
    if {[lindex [split [get_full_name $pin] /] 0] in $fibers} {
        lappend times(partitions) $time
    } else {
        lappend times(top) $time
    }
}
foreach group {all top partitions} {
    set mean($group) [expr {[tcl::mathop::+ {*}$times($group)] / [llength $times($group)]}]
    puts $report [format "mean %-10s registers %6d clk %.4f ns" $group [llength $times($group)] $mean($group)]
}

# The SDC's reference here, and the hand-off SDC's.
set sdc_pin [lindex [at_mean_arrival clk] end]
set handoff_name [dict get [handoff_references $::env(FLAT_HANDOFF_SDC)] clk]
if {$handoff_name eq "none" || [llength [get_pins -quiet $handoff_name]] != 1} {
    error "flat_reference: the hand-off SDC names no single reference pin of clk"
}
set handoff_pin [get_pins $handoff_name]
puts $report [format "reference sdc     %s clk %.4f ns" [get_full_name $sdc_pin] [dict get $pins $sdc_pin]]
puts $report [format "reference handoff %s clk %.4f ns" $handoff_name [dict get $pins $handoff_pin]]

#------------------------------------------------------------------------------
# Input port stages
#------------------------------------------------------------------------------

proc worst_hold {ports} {
    set slack [worst min [list -from $ports]]
    if {$slack eq "NaN"} {
        error "flat_reference: no hold path from [llength $ports] ports"
    }
    return $slack
}

set stages {}
foreach inst $fibers {
    set index [string range $inst end end]
    lappend stages samples_$index [get_ports smp${index}_*]
}
lappend stages raw_in [get_ports {raw_in[*]}]

foreach {name ports} $stages {
    set against($name) [worst_hold $ports]
}

# The SDC's minimum input delay of these ports (0.0 ns at the mean arrival,
# Core interface), now against the hand-off reference.
foreach {name ports} $stages {
    set_input_delay -clock clk -reference_pin $handoff_pin -min 0.0 $ports
}
foreach {name ports} $stages {
    puts $report [format "stage %-10s hold sdc_reference %7s handoff_reference %7s" $name $against($name) [worst_hold $ports]]
}

puts $report "complete"
close $report
