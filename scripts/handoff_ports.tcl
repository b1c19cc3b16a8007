#------------------------------------------------------------------------------
# handoff_ports.tcl: das_top port groups and their figures
#------------------------------------------------------------------------------

# Port groups of das_top, {name direction clock ports}. The scan chains are
# split by the clock that shifts them.
set port_groups {
    smp0          input  clk      {smp0_*}
    smp1          input  clk      {smp1_*}
    smp2          input  clk      {smp2_*}
    smp3          input  clk      {smp3_*}
    raw_in        input  clk      {raw_in[*]}
    ring_in       input  ring_clk {ring_in_*}
    scan_in_clk   input  clk      {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}
    scan_in_ring  input  ring_clk {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}
    res0          output clk      {res0_*}
    res1          output clk      {res1_*}
    res2          output clk      {res2_*}
    res3          output clk      {res3_*}
    raw_out       output clk      {raw_out[*]}
    ring_out      output ring_clk {ring_out_*}
    scan_out_clk  output clk      {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}
    scan_out_ring output ring_clk {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}
}

# Every group's ports count from the rising edge of their own clock, with
# no delay outside the block.
proc set_group_port_delays {} {
    foreach {group direction clock pattern} $::port_groups {
        if {$direction eq "input"} {
            set_input_delay 0.0 -clock $clock [get_ports $pattern]
        } else {
            set_output_delay 0.0 -clock $clock [get_ports $pattern]
        }
    }
}

# Path end of the least slack that the arguments pick, or "" if none is
# constrained.
proc worst_end {side arguments} {
    set worst ""
    foreach end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc figure {value} {
    if {$value eq ""} {
        return NaN
    }
    format %.4f $value
}

# One line a port: corner, group, port, clock, then the setup and hold
# constraints of an input, or the latest and earliest clock-to-output of an
# output, in ns against the clock edge at the block's clock pin. Clock
# uncertainty must be zero, since the figures are read off the slack.
proc write_port_figures {file corner} {
    set channel [open $file w]
    puts $channel "corner\tgroup\tport\tclock\tlate\tearly"
    foreach {group direction clock pattern} $::port_groups {
        set clock_object [get_clocks $clock]
        set period [get_property $clock_object period]
        foreach port [get_ports $pattern] {
            if {$direction eq "input"} {
                set paths [list -from $port -to $clock_object]
                set late  [worst_end max $paths]
                set early [worst_end min $paths]
                set late  [expr {$late eq "" ? "" : $period - [get_property $late slack]}]
                set early [expr {$early eq "" ? "" : -[get_property $early slack]}]
            } else {
                set paths [list -from $clock_object -to $port]
                set late  [worst_end max $paths]
                set early [worst_end min $paths]
                set late  [expr {$late eq "" ? "" : [get_property $late arrival]}]
                set early [expr {$early eq "" ? "" : [get_property $early arrival]}]
            }
            puts $channel [join [list $corner $group [get_full_name $port] $clock [figure $late] [figure $early]] \t]
        }
    }
    puts $channel "complete"
    close $channel
}
