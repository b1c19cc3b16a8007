#------------------------------------------------------------------------------
# droute.tcl: filler cells and detailed route
#------------------------------------------------------------------------------

set stage_corners {slow fast}
set ::clock_tree_built 1
set test_ports_free 1
source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Filler cells
#------------------------------------------------------------------------------

# Fill goes in ahead of the route, so the router sees its rails.
filler_placement $filler_cells
global_connect
check_placement

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

detailed_route -output_drc $stage_output.drc.rpt -verbose 1

# Hold into the banks' A_DIN pins can slip under its margin once the wires
# are real, so hold is repaired again on the extracted routes.
repair_routed_timing -skip_design -hold_margin $hold_margin \
                     -extract_args [list -ext_model_file $rc_rules]
check_antennas -report_file $stage_output.antenna.rpt

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------

# The database is saved ahead of the extraction, which drops the router's
# patches from it.
save_stage

extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
