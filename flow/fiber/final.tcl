#------------------------------------------------------------------------------
# final.tcl: final netlist, parasitics and GDS of the routed partition
#------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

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

# The kit's rules are nominal. Each corner's file scales their capacitance,
# as sign-off does.
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_output.nominal.spef

set channel [open $stage_output.nominal.spef r]
set nominal [read $channel]
close $channel
foreach corner {slow typ fast} {
    set unit "*C_UNIT $capacitance_scale($corner) PF"
    set text [regsub -line {^\*C_UNIT 1 PF$} $nominal $unit]
    if {[string first $unit $text] < 0} {
        error "final: no capacitance unit line to scale in $stage_output.nominal.spef"
    }
    set channel [open $stage_output.$corner.spef w]
    puts -nonewline $channel $text
    close $channel
}

#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------

# The kit's bank GDS holds a few empty cells of its bit kit, which are let
# through as they are.
write_gds -tech $layer_tech -cells [list $cell_gds $sram_gds] \
          -allow_empty {^RM_IHPSG13_1P_BITKIT_} $stage_output.gds
