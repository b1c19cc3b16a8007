#------------------------------------------------------------------------------
# final.tcl: final netlist and parasitics of the top
#------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

global_connect
check_placement
set antenna_faults [check_antennas -report_file $stage_output.antenna.rpt]
puts "final: $antenna_faults antenna violations"

save_stage
write_verilog -remove_cells $filler_cells $stage_output.v

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# The kit's rules are nominal. Each corner's file scales their capacitance,
# as sign-off and the partition do.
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
