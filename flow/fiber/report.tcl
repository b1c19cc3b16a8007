#------------------------------------------------------------------------------
# report.tcl: timing and area of a saved stage
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $stage_output

estimate_parasitics -placement

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
              -fields {slew capacitance fanout} -digits 3 > $prefix.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
              -digits 3 > $prefix.hold.rpt

# Bank read path, from the macro's data pins to the registers at them.
set bank_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]
report_checks -path_delay max -from $bank_outputs -group_path_count 5 -format full_clock_expanded \
              -fields {slew capacitance fanout} -digits 3 > $prefix.bank_read.rpt

# Arctangent stages.
set arctangent_cells {}
foreach inst [$block getInsts] {
    if {[regexp $arctangent_registers [string map {\\ {}} [$inst getName]]]} {
        lappend arctangent_cells [$inst getName]
    }
}
report_checks -path_delay max -to [get_cells $arctangent_cells] -group_path_count 5 \
              -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $prefix.arctangent.rpt

# Port paths, against the partition's budgets.
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -format full_clock_expanded \
              -digits 3 > $prefix.inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format full_clock_expanded \
              -digits 3 > $prefix.outputs.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
report_design_area > $prefix.area.rpt

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

proc worst_from {pins} {
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return NaN
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}
proc worst_to {pins} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return NaN
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [list \
    stage       [file tail $prefix] \
    wns_ns      [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ns      [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_ns     [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    bank_read_ns  [format %.3f [worst_from $bank_outputs]] \
    inputs_ns     [format %.3f [worst_from [all_inputs]]] \
    outputs_ns    [format %.3f [worst_to [all_outputs]]] \
    arctangent_ns [format %.3f [worst_to [get_cells $arctangent_cells]]] \
    cells       $cells \
    cell_area   [format %.0f $cell_area] \
    utilization [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]]

set channel [open $prefix.summary.rpt w]
puts $channel "summary $summary"
close $channel
puts "summary $summary"
