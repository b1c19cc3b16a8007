#------------------------------------------------------------------------------
# groute.tcl: global route, antenna repair and timing on the routes
#------------------------------------------------------------------------------

set stage_corners {slow fast}
set ::clock_tree_built 1
set test_ports_free 1
source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $congestion_iterations \
             -congestion_report_file $stage_output.congestion.rpt

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# The margin leaves room for what the detailed routes add to each net.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $stage_output.antenna.rpt

#------------------------------------------------------------------------------
# Timing on the routes
#------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair moved and added cells, so their routes are made again.
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $stage_output.guide
save_stage
