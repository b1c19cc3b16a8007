#------------------------------------------------------------------------------
# views.tcl: top timing view at one corner
#------------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output. Both test controls are left free, so that
# the view keeps the scan ports' checks and the arcs of both modes.
set stage_corners $::env(FLOW_CORNER)
set ::clock_tree_built 1
set scan_enable_free 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common annotation.tcl]
unset_case_analysis [get_ports test_mode]

read_spef $::env(FLOW_SPEF)

set annotation [parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] || $missing != 0} {
    error "views: drivers without parasitics\n$annotation"
}

write_timing_model -library_name ${design}_$stage_corners -cell_name $design $stage_output.lib
