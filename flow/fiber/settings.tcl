#------------------------------------------------------------------------------
# settings.tcl: das_fiber layout settings by flow stage
#------------------------------------------------------------------------------

set design      das_fiber
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# The flow platform's views, which sign-off reads too. Its technology LEF
# differs from the kit's (via rule names, TopMetal1 pitch), and a DEF written
# against one cannot be read against the other.
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef    $platform/lef/sg13g2_tech.lef
set cell_lef    $platform/lef/sg13g2_stdcell.lef
set sram_lef    $platform/lef/$sram_master.lef
set rc_setup    $platform/setRC.tcl
set rc_rules    $platform/IHP_rcx_patterns.rules

# Liberty by corner. The banks' fast view is characterized at -55 C, the
# cells' at -40 C.
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set libraries(typ)  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $platform/lib/${sram_master}_typ_1p20V_25C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $platform/lib/${sram_master}_fast_1p32V_m55C.lib]

# Extracted capacitance by corner, as a share of the nominal rules, which is
# how sign-off spreads the kit's one set of rules to its corners.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ)  1.0
set capacitance_scale(fast) 0.88

set cell_gds    $platform/gds/sg13g2_stdcell.gds
set sram_gds    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$sram_master.gds
set layer_tech  $platform/sg13g2.lyt
set layer_map   $platform/sg13g2.map

# Cells that repair and the clock tree may not add. Decap cells break the
# kit's M1.b rule once routed.
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_decap_* sg13g2_fill_* sg13g2_lgcp_1
              sg13g2_slgcp_1 sg13g2_antennanp}

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Outline of the RTL freeze, 5,016.96 x 332.64 um: four partitions, three
# channels and two margins in the die height, columns beside the partitions
# in its width, a width of 3.5 heights, and cells at 63% of the core.
set outline_rows       88
set outline_sites      10452
set target_utilization 0.63

# Rows stop short of the west and east edges, so the rails end inside the
# die and the grid puts no Metal1 supply pins on the edges.
set core_margin   1.92

set site          CoreSite
set row_height    3.78
set site_width    0.48
set track_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

set bank_orientation R0
set bank_gap         10.0
set bank_east_gap    40.0
set bank_halo        10.0

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set pin_layer Metal3

# Regions along each edge as shares of the partition height, from the south.
# ring_in faces the partition below and ring_out the one above.
set west_pin_groups {
    ring_in   {0.05 0.20} {ring_in_data[*] ring_in_frame}
    control   {0.25 0.38} {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in[*]}
    samples   {0.40 0.78} {smp_valid smp_pulse smp_iq[*]}
    ring_out  {0.82 0.95} {ring_out_data[*] ring_out_frame}
}
set east_pin_groups {
    results   {0.05 0.45} {res_valid res_pulse res_phase[*]}
    scan      {0.48 0.52} {scan_out[*]}
}

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

set rail_width         0.44
set metal5_width       2.0
set topmetal1_width    4.0
set topmetal1_pitch    60.0
set topmetal1_offset   10.0
set bank_metal5_pitch  20.0
set bank_metal5_offset 5.0

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

set scan_cells {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains {
    0 clk
    1 ring_clk
}
set scan_strip_width 20.0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density      0.70

# No band region: the placer alone already spreads the later arctangent
# stages under the banks and keeps both regions near 70%, and a fixed region
# cost half as much wire again with an 8.7x routing hot spot.
set density_split      0

# The band under the bank strip is an exclusive region for the later
# arctangent stages, both phase engines and the result registers. The split
# stage is chosen so the band and the region west of the strip come out
# equally dense. Patterns are regular expressions on register names; the
# arctangent pattern captures the stage number.
set arctangent_registers {^u_cordic\.(?:lane_path\[\d+\]\.)?stage(?:_[a-z]+)?\[(\d+)\]}
set band_registers {
    {^u_cordic\.chan_}
    {^u_engine\.}
    {^u_output\.}
    {^u_core_reset_sync\.}
}

# The core reset synchronizer is fixed in the middle of the band, so its
# release reaches both ends of the partition within one core period.
set reset_registers {^u_core_reset_sync\.}

#------------------------------------------------------------------------------
# Clock tree and repair
#------------------------------------------------------------------------------

# The cells' fanout limit of 8 holds on clock nets too. The skew bound keeps
# the port registers near the mean arrival, against which the top balances.
# The slew aim at the registers holds at the slow corner, and gives about
# 0.10 ns at the typical one, against a limit of 0.15 ns.
set clock_ports      {clk ring_clk}
set cts_cluster_size 8
set cts_max_skew     0.20
set cts_max_slew     0.20
set cts_root_buffer  sg13g2_buf_8

set setup_margin     0.05
set hold_margin      0.10

# Test controls that the SDC holds in each mode and the repairs leave free,
# so that one flow repairs the paths of both modes: the scan paths, and the
# reset pins that rst_n drives directly in shift mode.
set test_ports       {scan_en test_mode}

# Registers at the partition's ports, whose latency the top balances.
set port_registers {
    samples input  {smp_valid smp_pulse smp_iq[*]}
    results output {res_valid res_pulse res_phase[*]}
}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

set signal_layers      Metal2-Metal5
set clock_layers       Metal2-Metal5
set max_routing_layer  Metal5

# Capacity kept back on each layer for the detailed router. Crowding Metal2
# slows detailed routing most, and the bank strip leaves only Metal5 over it.
set routing_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
set congestion_iterations 100

set antenna_diode   sg13g2_antennanp
set antenna_margin  30

# Plain fill only, because decap cells break the kit's M1.b rule.
set filler_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

#------------------------------------------------------------------------------
# Timing report
#------------------------------------------------------------------------------

set report_paths 20

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# Clusters lie closer over the phase engine, the spatial averager and the
# configuration registers, where a change is most likely, and farther apart
# over the rest. Pitches are in microns. Patterns match instance names.
set spare_units        {u_engine.* u_average.* u_regs.*}
set spare_dense_pitch  150.0
set spare_sparse_pitch 300.0

set spare_cells {
    sg13g2_nand2_1  2
    sg13g2_nor2_1   2
    sg13g2_inv_1    2
    sg13g2_mux2_1   1
    sg13g2_xor2_1   1
    sg13g2_buf_1    1
    sg13g2_dfrbp_1  1
}
set spare_tie_low    sg13g2_tielo
set spare_tie_high   sg13g2_tiehi
set spare_high_pins  {RESET_B}
set spare_tie_fanout 8

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

# TopMetal2 over the partition belongs to the top's straps, 3 um wide on
# lines 7.56 um apart, at 5.78 um + 7.56 um k in every copy. Fill pieces
# 5.9 um wide lie on every second line, so the top's strap covers each one
# and the next strap stays 3.1 um away, over the kit's 3 um.
set strap_fill_layer  TopMetal2
set strap_fill_first  5.78
set strap_fill_pitch  15.12
set strap_fill_width  5.9
set strap_fill_length 10.0
set strap_fill_gap    3.0
set strap_fill_margin 1.0
