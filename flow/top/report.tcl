#------------------------------------------------------------------------------
# report.tcl: slow-corner timing of a saved das_top stage
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set prefix $stage_output
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
              -fields {slew capacitance fanout} -digits 3 > $prefix.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
              -digits 3 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_design_area > $prefix.area.rpt

#------------------------------------------------------------------------------
# Interfaces
#------------------------------------------------------------------------------

proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return NaN
    }
    format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Station A and station B are the registers next to the raw ports.
proc instances_of {pins} {
    set found {}
    foreach pin $pins {
        dict set found [get_full_name [$pin instance]] [$pin instance]
    }
    dict values $found
}
set station_a [instances_of [get_fanout -from [get_ports raw_in*] -endpoints_only]]
set station_b [instances_of [get_fanin -to [get_ports raw_out*] -startpoints_only]]

set interfaces [list \
    samples_in   [worst -from [get_ports smp*]] \
    raw_in       [worst -from [get_ports raw_in*]] \
    raw_a_to_b   [worst -from $station_a -to $station_b] \
    raw_out      [worst -to [get_ports raw_out*]] \
    results_out  [worst -to [get_ports res*]] \
    ring_in      [worst -from [get_ports ring_in*]] \
    ring_out     [worst -to [get_ports ring_out*]]]

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

# Cell area and density of the two columns and of the lanes between them.
lassign [dict get [fiber_boxes] u_fiber0] fiber_x0 - fiber_x1 -
set die [$block getDieArea]
set room [dict create \
    west  [expr {$fiber_x0 * [microns [$die dy]]}] \
    east  [expr {([microns [$die xMax]] - $fiber_x1) * [microns [$die dy]]}] \
    lanes [expr {($fiber_x1 - $fiber_x0) * [tcl::mathop::+ {*}[lmap lane [die_lanes] {expr {[lindex $lane 1] - [lindex $lane 0]}}]]}]]
set used [dict create west 0.0 east 0.0 lanes 0.0]
set cells   0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set x [microns [lindex [$inst getLocation] 0]]
    set place [expr {$x < $fiber_x0 ? "west" : $x >= $fiber_x1 ? "east" : "lanes"}]
    dict set used $place [expr {[dict get $used $place] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    if {[string match "sg13g2_buf_*" [$master getName]]} {
        incr buffers
    }
}
set cell_area [tcl::mathop::+ {*}[dict values $used]]
set densities {}
foreach place {west east lanes} {
    lappend densities ${place}_density_pct [format %.1f [expr {100 * [dict get $used $place] / [dict get $room $place]}]]
}

set summary [list \
    stage     [file tail $prefix] \
    wns_ns    [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ns    [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_ns   [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    cells     $cells \
    buffers   $buffers \
    cell_area [format %.0f $cell_area] \
    {*}$densities \
    {*}$interfaces]

set channel [open $prefix.summary.rpt w]
puts $channel "summary $summary"
close $channel
puts "summary $summary"
