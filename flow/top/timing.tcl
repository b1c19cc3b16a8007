#------------------------------------------------------------------------------
# timing.tcl: worst slacks of a routed top on its extracted wires
#------------------------------------------------------------------------------

# Both corners and free scan ports, as at the detailed route stage
set stage_corners {slow fast}
set ::clock_tree_built 1
set scan_enable_free 1
source [file join [file dirname [info script]] load.tcl]

extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
