#------------------------------------------------------------------------------
# open.tcl: design, constraints and stage output
#------------------------------------------------------------------------------

# A level's load.tcl sets design_lefs and free_ports before it sources this
# file, at the global level, as every stage's scripts and procedures expect.

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

if {[file extension $stage_input] eq ".v"} {
    foreach lef $design_lefs {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

read_sdc $stage_sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[llength $free_ports]} {
    unset_case_analysis [get_ports $free_ports]
}
source $rc_setup
set_dont_use $dont_use
if {[file extension $stage_input] ne ".v"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

#------------------------------------------------------------------------------
# Stage output
#------------------------------------------------------------------------------

proc save_stage {} {
    write_db  $::stage_output.odb
    write_def $::stage_output.def
}
