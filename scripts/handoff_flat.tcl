#------------------------------------------------------------------------------
# handoff_flat.tcl: port group figures of both levels flat
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set corner        $::env(FLAT_CORNER)
set output        $::env(FLAT_OUTPUT)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set fiber_netlist $::env(FLAT_FIBER_NETLIST)
set fiber_spef    $::env(FLAT_FIBER_SPEF)
set flat_sdc      $::env(FLAT_SDC)
file mkdir [file dirname $output]

#------------------------------------------------------------------------------
# Both levels
#------------------------------------------------------------------------------

set fibers [read_flat_design $corner $top_netlist $top_spef $fiber_netlist $fiber_spef handoff_flat]

set annotation [parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] || $missing != 0} {
    error "handoff_flat: drivers without parasitics\n$annotation"
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# The SDC comes without its driving cells and port delays, so that the
# ports see the same ideal edges as the timing views were written with.
# The test controls are freed as they were for the views.
set ::clock_tree_built 1
set mode func
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set_group_port_delays

write_port_figures $output $corner
