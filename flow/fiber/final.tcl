#------------------------------------------------------------------------------
# final.tcl: final netlist, parasitics and GDS of the routed partition
#------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common parasitics.tcl]

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

global_connect
check_placement
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $stage_output.antenna.rpt]
puts "final: $wiring_faults wiring faults, $antenna_faults antenna violations"

save_stage
write_verilog -remove_cells $filler_cells $stage_output.v

# The abstract closes every layer that the partition uses over its whole
# outline, so the top routes over it on none of them.
write_abstract_lef -bloat_occupied_layers $stage_output.lef

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

write_corner_spefs $stage_output $rc_rules [array get capacitance_scale]

#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------

# The kit's bank GDS holds a few empty cells of its bit kit, which are let
# through as they are.
write_gds -tech $layer_tech -cells [list $cell_gds $sram_gds] \
          -allow_empty {^RM_IHPSG13_1P_BITKIT_} $stage_output.gds
