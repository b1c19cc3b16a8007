#------------------------------------------------------------------------------
# timing.tcl: extracted timing of the final layout at one corner
#------------------------------------------------------------------------------

set stage_corners $::env(FLOW_CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

read_spef $::env(FLOW_SPEF)
set prefix $stage_output

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
              -fields {slew capacitance fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
              -digits 3 > $prefix.hold.rpt
report_check_types -recovery -removal -clock_gating_setup -clock_gating_hold -violators \
                   -digits 3 > $prefix.checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_clock_latency -digits 3 > $prefix.clocks.rpt
report_port_latency $prefix.latency.rpt

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

set summary [list \
    stage    [file tail $prefix] \
    wns_ns   [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ns   [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_ns  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    clk_mean_ns [format %.3f [mean_clock_arrival clk]]]

set channel [open $prefix.summary.rpt w]
puts $channel "summary $summary"
close $channel
puts "summary $summary"
