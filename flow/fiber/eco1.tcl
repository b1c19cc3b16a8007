#------------------------------------------------------------------------------
# eco1.tcl: ring node frame error flag on spare cells
#------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common parasitics.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Metal5 and above stay as in the start database, so the touched nets keep
# to Metal2 to Metal4, and Metal1 serves only the ways into pins. The
# design's own layer range stays, or every net with wire on Metal5 would
# be routed anew.
set eco_layers       {Metal1 Metal2 Metal3 Metal4}
set eco_route_layers Metal2-Metal4
global_route -start_incremental

#------------------------------------------------------------------------------
# Terms and anchor
#------------------------------------------------------------------------------

eco_read_terms [file join [file dirname $stage_output] eco_terms.tsv]

set in_frame        [eco_term in_frame true]
set byte_count_2    [eco_term bc2 true]
set byte_count_1    [eco_term bc1 true]
set byte_count_0    [eco_term bc0 true]
set write_data_2    [eco_term write_data2 true]
set register_write  [eco_term register_write true]
set status_address  [eco_term status_address true 2]
set read_reply      [eco_term read_reply true]

# The gates go near the ring node's output register of bit 2, whose input
# the change extends.
set output_register [eco_register {u_ring_node.ring_out_data[2]}]
set anchor          [eco_center $output_register]
puts [format "eco: anchor %s at %.1f %.1f um" [$output_register getName] \
          {*}[lmap value $anchor {expr {double($value) / $dbu}}]]

#------------------------------------------------------------------------------
# Flag register
#------------------------------------------------------------------------------

# The flop joins a ring_clk leaf and the reset net of the ring node's own
# registers, where they have room.
set flag          [eco_ring_flop $anchor u_ring_node.frame_error]
set frame_error   [[$flag findITerm Q] getNet]
set frame_error_n [eco_drive $flag Q_N eco1_frame_error_n]

#------------------------------------------------------------------------------
# Set and clear
#------------------------------------------------------------------------------

# byte_count is 1, 2 or 4 or more in the first idle cycle after a frame of
# the wrong length. A clear and a set never meet, because a clear needs a
# three-byte frame, so the flag's input is the set term while it is low and
# the inverted clear while it is high.
set count_odd   [eco_gate xor2 {*}$anchor X eco1_count_odd A $byte_count_1 B $byte_count_0]
set length_ok   [eco_gate nor2 {*}$anchor Y eco1_length_ok A $byte_count_2 B $count_odd]
set length_bad  [eco_gate nor2 {*}$anchor Y eco1_length_error A $in_frame B $length_ok]
set write_n     [eco_gate nand2 {*}$anchor Y eco1_status_write_n A $register_write B $status_address]
set write       [eco_gate inv {*}$anchor Y eco1_status_write A $write_n]
set clear_n     [eco_gate nand2 {*}$anchor Y eco1_error_clear_n A $write B $write_data_2]
set next        [eco_gate mux2 {*}$anchor X eco1_frame_error_next S $frame_error A0 $length_bad A1 $clear_n]
eco_connect $flag D $next

#------------------------------------------------------------------------------
# Read of STATUS bit 2
#------------------------------------------------------------------------------

# The register block reads 0 in STATUS bit 2, so the flag is ORed into the
# reply byte ahead of the output register.
set read_n      [eco_gate nand2 {*}$anchor Y eco1_status_read_n A $status_address B $read_reply]
set read_flag   [eco_gate nor2 {*}$anchor Y eco1_status_read_flag A $read_n B $frame_error_n]
eco_or_into $output_register D $read_flag $anchor eco1_reply_bit_2

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------

eco_route $stage_output
eco_report $stage_output.eco.rpt

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

global_connect
check_placement
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $stage_output.antenna.rpt]
puts "eco: $wiring_faults wiring faults, $antenna_faults antenna violations"

save_stage
write_verilog -remove_cells $filler_cells $stage_output.v
write_abstract_lef -bloat_occupied_layers $stage_output.lef
write_corner_spefs $stage_output $rc_rules [array get capacitance_scale]
write_gds -tech $layer_tech -cells [list $cell_gds $sram_gds] \
          -allow_empty {^RM_IHPSG13_1P_BITKIT_} $stage_output.gds

# Slack after the change
eco_report_timing $flag $rc_rules
