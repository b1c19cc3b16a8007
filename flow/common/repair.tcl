#------------------------------------------------------------------------------
# repair.tcl: timing repair on the global routes
#------------------------------------------------------------------------------

# Repair moves and adds cells, so they are legalized and their routes are
# made again before the parasitics are estimated once more.
proc repair_on_routes {setup_margin hold_margin} {
    estimate_parasitics -global_routing
    repair_design -case_ports
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    detailed_placement
    check_placement
    global_route -start_incremental
    global_route -end_incremental

    estimate_parasitics -global_routing
}
