#------------------------------------------------------------------------------
# flat_reference.tcl: the port budgets' reference in the flat session
#------------------------------------------------------------------------------

# The SDC places the top's port delays at the mean clock arrival of the
# registers in the session. The sign-off command's top run times each
# partition by its view, so its mean is over the top's own registers; the
# flat session also counts every register inside the four partitions. This
# script prints both means, the reference pin that the SDC takes, and the
# worst hold of the input port stages against that pin and against the top's
# own mean.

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
        dict set top_pins $pin $time
    }
}
foreach group {all top partitions} {
    set mean($group) [expr {[tcl::mathop::+ {*}$times($group)] / [llength $times($group)]}]
    puts $report [format "mean %-10s registers %6d clk %.4f ns" $group [llength $times($group)] $mean($group)]
}

# The SDC's reference, and the top register nearest the top's own mean.
set sdc_pin [lindex [at_mean_arrival clk] end]
set nearest ""
dict for {pin time} $top_pins {
    set gap [expr {abs($time - $mean(top))}]
    if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $pin
        set nearest_gap $gap
    }
}
puts $report [format "reference sdc %s clk %.4f ns" [get_full_name $sdc_pin] [dict get $pins $sdc_pin]]
puts $report [format "reference top %s clk %.4f ns" [get_full_name $nearest] [dict get $pins $nearest]]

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
# Core interface), now against the top register nearest the top's own mean.
foreach {name ports} $stages {
    set_input_delay -clock clk -reference_pin $nearest -min 0.0 $ports
}
foreach {name ports} $stages {
    puts $report [format "stage %-10s hold sdc_reference %7s top_reference %7s" $name $against($name) [worst_hold $ports]]
}

puts $report "complete"
close $report
