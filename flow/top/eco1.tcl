#------------------------------------------------------------------------------
# eco1.tcl: top ring node frame error flag on spare cells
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
set write_end       [eco_term write_end true]
set count_three     [eco_term count_three true]
set address_6_4_n   [eco_term address_6_4 inverted 2]
set address_3_2     [eco_term address_3_2 true]
set address_1_0_n   [eco_term address_1_0 inverted 2]
set read_3_2_n      [eco_term read_address_3_2 inverted]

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

#------------------------------------------------------------------------------
# Set and clear
#------------------------------------------------------------------------------

# As at the partition, but the top's netlist holds no whole decode of a
# register write or of STATUS, so the clear is built from the parts that
# its register block decodes.
set count_odd   [eco_gate xor2 {*}$anchor X eco1_count_odd A $byte_count_1 B $byte_count_0]
set length_ok   [eco_gate nor2 {*}$anchor Y eco1_length_ok A $byte_count_2 B $count_odd]
set length_bad  [eco_gate nor2 {*}$anchor Y eco1_length_error A $in_frame B $length_ok]
set write_n     [eco_gate nand2 {*}$anchor Y eco1_register_write_n A $write_end B $count_three]
set write_high  [eco_gate nor2 {*}$anchor Y eco1_write_address_6_4 A $write_n B $address_6_4_n]
set data_low_n  [eco_gate nand2 {*}$anchor Y eco1_data_address_3_2_n A $address_3_2 B $write_data_2]
set data_low    [eco_gate nor2 {*}$anchor Y eco1_data_address_3_0 A $data_low_n B $address_1_0_n]
set clear_n     [eco_gate nand2 {*}$anchor Y eco1_error_clear_n A $write_high B $data_low]
set next        [eco_gate mux2 {*}$anchor X eco1_frame_error_next S $frame_error A0 $length_bad A1 $clear_n]
eco_connect $flag D $next

#------------------------------------------------------------------------------
# Read of STATUS bit 2
#------------------------------------------------------------------------------

set read_high   [eco_gate nor2 {*}$anchor Y eco1_status_read_6_2 A $read_3_2_n B $address_6_4_n]
set read_flag_n [eco_gate nand2 {*}$anchor Y eco1_status_read_flag_n A $read_high B $frame_error]
set read_flag   [eco_gate nor2 {*}$anchor Y eco1_status_read_flag A $read_flag_n B $address_1_0_n]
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
write_verilog -remove_cells [concat $decap_cells $filler_cells] $stage_output.v
write_corner_spefs $stage_output $rc_rules [array get capacitance_scale]

# Slack after the change
eco_report_timing $flag $rc_rules
