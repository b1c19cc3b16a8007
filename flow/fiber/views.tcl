#------------------------------------------------------------------------------
# views.tcl: partition timing view at one corner
#------------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output. The test controls are left free, so the
# view keeps the arcs and checks of both of the top's modes.
set stage_corners $::env(FLOW_CORNER)
set ::clock_tree_built 1
set test_ports_free 1
source [file join [file dirname [info script]] load.tcl]

read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${design}_$stage_corners -cell_name $design $stage_output.lib
