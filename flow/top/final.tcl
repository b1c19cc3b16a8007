#------------------------------------------------------------------------------
# final.tcl: final netlist and parasitics of the top
#------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common parasitics.tcl]

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

global_connect
check_placement
set antenna_faults [check_antennas -report_file $stage_output.antenna.rpt]
puts "final: $antenna_faults antenna violations"

save_stage
write_verilog -remove_cells [concat $decap_cells $filler_cells] $stage_output.v

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

write_corner_spefs $stage_output $rc_rules [array get capacitance_scale]
