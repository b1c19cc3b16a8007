#------------------------------------------------------------------------------
# droute.tcl: filler cells and detailed route
#------------------------------------------------------------------------------

set stage_corners {slow fast}
set ::clock_tree_built 1
set scan_enable_free 1
source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Filler cells
#------------------------------------------------------------------------------

# Decaps and fill go in ahead of the route, so the router sees their rails.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

detailed_route -output_drc $stage_output.drc.rpt -verbose 1
check_antennas -report_file $stage_output.antenna.rpt

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------

# The database is saved ahead of the extraction, which drops the router's
# patches from it.
save_stage

extract_parasitics -ext_model_file $rc_rules -for_timing
port_balance $stage_output.balance.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
