#------------------------------------------------------------------------------
# flat_timing.tcl: both levels timed flat, bus by bus
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner        $::env(FLAT_CORNER)
set output        $::env(FLAT_OUTPUT)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set fiber_netlist $::env(FLAT_FIBER_NETLIST)
set fiber_spef    $::env(FLAT_FIBER_SPEF)
set func_sdc      $::env(FLAT_FUNC_SDC)
set shift_sdc     $::env(FLAT_SHIFT_SDC)
file mkdir [file dirname $output]

#------------------------------------------------------------------------------
# Both levels
#------------------------------------------------------------------------------

set fibers [read_flat_design $corner $top_netlist $top_spef $fiber_netlist $fiber_spef flat_timing]

# The hand-off SDCs carry the port delays against the register that the
# hand-off session found nearest the top's own mean arrival. Read here, the
# project's SDC would pick the register nearest the mean over every
# register of the session, the partitions' included.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Report helpers
#------------------------------------------------------------------------------

set summary [open $output.rpt w]
set details [open $output.paths.rpt w]
puts $summary "corner $corner"

# Every driver of both levels must carry extracted parasitics.
set text [parasitic_annotation]
puts $summary "section annotation"
foreach line [split [string trim $text] \n] {
    puts $summary "annotation $line"
}
puts $summary "end annotation"

# One bus: a section with a line a stage and the bus's worst line. A stage
# is {NAME ARGUMENTS ?CHECKS?}, the arguments those of report_checks and the
# checks setup, hold or both. A check that the stage leaves out reads none.
proc bus {name stages} {
    global summary details corner
    puts $summary "section $name"
    set setup ""
    set hold ""
    foreach stage $stages {
        lassign $stage label arguments checks
        if {$checks eq ""} {
            set checks {setup hold}
        }
        set stage_setup [expr {"setup" in $checks ? [worst max $arguments] : "none"}]
        set stage_hold  [expr {"hold" in $checks ? [worst min $arguments] : "none"}]
        puts $summary [format "stage %-14s %-12s setup %8s hold %8s" $name $label $stage_setup $stage_hold]
        foreach value [list $stage_setup $stage_hold] variable {setup hold} {
            if {$value ni {NaN none} && ([set $variable] eq "" || $value < [set $variable])} {
                set $variable $value
            }
        }
        with_output_to_variable text [list report_checks {*}$arguments -path_delay min_max \
                                          -format full_clock_expanded -fields {slew capacitance} -digits 3]
        puts $details "==== $name $label ($corner)"
        puts $details $text
    }
    foreach variable {setup hold} {
        if {[set $variable] eq ""} {
            set $variable NaN
        }
    }
    puts $summary [format "bus %-14s %-5s setup %8s hold %8s" $name $corner $setup $hold]
    puts $summary "end $name"
    flush $summary
}

proc ports {pattern} {
    get_ports $pattern
}

proc partition_pins {inst pattern} {
    get_pins $inst/$pattern
}

set sequential {}
foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
}

proc registers {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[dict exists $::sequential [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "flat_timing: no register matches $pattern"
    }
    return $found
}

#------------------------------------------------------------------------------
# Samples and results
#------------------------------------------------------------------------------

foreach inst $fibers {
    set index [string range $inst end end]
    bus samples_$index [list \
        [list port      [list -from [ports smp${index}_*]]] \
        [list partition [list -through [partition_pins $inst smp_*]]]]
    bus results_$index [list \
        [list partition [list -through [partition_pins $inst res_*]]] \
        [list port      [list -to [ports res${index}_*]]]]
}

#------------------------------------------------------------------------------
# Raw bus
#------------------------------------------------------------------------------

bus raw_in     [list [list port_to_a [list -from [ports raw_in*]]]]
bus raw_a_to_b [list [list a_to_b    [list -from [registers raw_station_a*] -to [registers raw_station_b*]]]]
bus raw_out    [list [list b_to_port [list -to [ports raw_out*]]]]

#------------------------------------------------------------------------------
# Register ring
#------------------------------------------------------------------------------

bus ring_in [list [list port_to_p0 [list -from [ports ring_in_*] -through [partition_pins u_fiber0 ring_in_*]]]]
for {set index 1} {$index < 4} {incr index} {
    set previous [expr {$index - 1}]
    bus ring_hop_$index [list [list p${previous}_to_p$index \
        [list -through [partition_pins u_fiber$previous ring_out_*] -through [partition_pins u_fiber$index ring_in_*]]]]
}
bus ring_return [list [list p3_to_node [list -through [partition_pins u_fiber3 ring_out_*] -to [registers u_ring_node.*]]]]
bus ring_out    [list [list node_to_port [list -to [ports ring_out_*]]]]

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------

# The pins are bounded by set_max_delay and have no hold check. The
# synchronized resets are timed as recovery and removal.
bus core_reset [list \
    [list pin          [list -from [ports rst_n]] setup] \
    [list synchronized [list -from [registers u_core_reset_sync.*]]]]
bus ring_reset [list \
    [list pin          [list -from [ports ring_rst_n]] setup] \
    [list synchronized [list -from [registers u_ring_reset_sync.*]]]]

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

# Port registers of both levels: the top's by name, and each partition's
# behind its sample pins and ahead of its result pins.
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

dict for {clock patterns} $port_registers {
    puts $summary "section clock_$clock"
    set groups {}
    foreach pattern $patterns {
        dict set groups [string trimright $pattern .*] [clock_pins [registers $pattern]]
    }
    foreach inst $fibers {
        set inside {}
        if {$clock eq "clk"} {
            foreach pin [get_fanout -from [partition_pins $inst smp_*] -endpoints_only] {
                lappend inside [$pin instance]
            }
            foreach pin [get_fanin -to [partition_pins $inst res_*] -startpoints_only] {
                lappend inside [$pin instance]
            }
        } else {
            foreach pin [get_fanout -from [partition_pins $inst ring_in_*] -endpoints_only] {
                lappend inside [$pin instance]
            }
            foreach pin [get_fanin -to [partition_pins $inst ring_out_*] -startpoints_only] {
                lappend inside [$pin instance]
            }
        }
        dict set groups $inst [clock_pins [lsort -unique $inside]]
    }
    set everything {}
    set times {}
    dict for {group pins} $groups {
        foreach pin $pins {
            set time [arrival $pin $clock]
            if {$time ne ""} {
                dict lappend times $group $time
                lappend everything $time
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
    set worst 0.0
    dict for {group values} $times {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set off  [expr {max(abs($low - $mean), abs($high - $mean))}]
        set worst [expr {max($worst, $off)}]
        puts $summary [format "group %-14s %-16s registers %5d min %.3f max %.3f" clock_$clock $group [llength $values] $low $high]
    }
    puts $summary [format "clock %-14s %-5s registers %5d mean %.3f worst_off_mean %.3f" \
                       clock_$clock $corner [llength $everything] $mean $worst]
    puts $summary "end clock_$clock"
}

#------------------------------------------------------------------------------
# Port delay reference
#------------------------------------------------------------------------------

puts $summary "section reference"
dict for {clock pin} [handoff_references $func_sdc] {
    set time ""
    if {$pin ne "none" && [llength [get_pins -quiet $pin]] == 1} {
        set time [arrival [get_pins $pin] $clock]
    }
    if {$time eq ""} {
        puts $summary [format "reference %-10s none" $clock]
    } else {
        puts $summary [format "reference %-10s %s arrival %.3f" $clock $pin $time]
    }
}
puts $summary "end reference"

#------------------------------------------------------------------------------
# Test controls
#------------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis in every mode, so no mode
# times them. Here the shift mode's constraints are read, and each is freed
# and timed from its pin against one shift cycle of its own virtual clock,
# which is what the tester allows scan_en between shift and capture. They
# have no hold check.
read_sdc $shift_sdc
set_propagated_clock [get_clocks {clk ring_clk}]
create_clock -name test_control -period 40.0
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    set_input_delay 0.0 -clock test_control [get_ports $port]
}
foreach port {scan_en test_mode} {
    puts $summary "section $port"
    set setup [worst max [list -from [ports $port]]]
    puts $summary [format "stage %-14s %-12s setup %8s hold %8s" $port settle $setup static]
    puts $summary [format "bus %-14s %-5s setup %8s hold %8s" $port $corner $setup static]
    puts $summary "end $port"
    with_output_to_variable text [list report_checks -from [ports $port] -path_delay max -group_path_count 3 -digits 3]
    puts $details "==== $port settle ($corner)"
    puts $details $text
}

puts $summary "complete"
close $summary
close $details
