#------------------------------------------------------------------------------
# groute.tcl: global route, antenna repair and timing on the routes
#------------------------------------------------------------------------------

set stage_corners {slow fast}
set ::clock_tree_built 1
set test_ports_free 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common repair.tcl]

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

repair_on_routes $setup_margin $hold_margin

report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $stage_output.guide
save_stage
