#------------------------------------------------------------------------------
# settings.tcl: das_top layout settings by flow stage
#------------------------------------------------------------------------------

set design      das_top
set fiber       das_fiber
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set pdk         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# The flow's copies of the LEFs name the via rules as sign-off reads them.
set tech_lef    $platform/lef/sg13g2_tech.lef
set cell_lef    $platform/lef/sg13g2_stdcell.lef
set rc_setup    $platform/setRC.tcl
set rc_rules    $platform/IHP_rcx_patterns.rules
set dont_use    {sg13g2_sighold sg13g2_decap_* sg13g2_fill_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

# Cell Liberty by corner. The partition's view of the same corner is added
# from its views folder.
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libraries(typ)  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_libraries(slow) $platform/lib/${sram_master}_slow_1p08V_125C.lib
set sram_libraries(typ)  $platform/lib/${sram_master}_typ_1p20V_25C.lib
set sram_libraries(fast) $platform/lib/${sram_master}_fast_1p32V_m55C.lib

# Extracted capacitance by corner, as a share of the nominal rules, which is
# how sign-off and the partition spread the kit's one set of rules.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ)  1.0
set capacitance_scale(fast) 0.88

set cell_gds    $platform/gds/sg13g2_stdcell.gds
set sram_gds    $pdk/sg13g2_sram/gds/$sram_master.gds
set layer_tech  $platform/sg13g2.lyt

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Channels may not exceed 40 um, so they take whole rows below it. Margins
# take whole rows above 20 um, which keeps the die at 3.5:1 for a partition
# of width 14 h + 360 um.
set die_aspect      3.5
set channel_rows    10
set margin_rows     6
set west_sites      188
set east_column_min 100.0
set fiber_orient    R0

# Rows stop a little short of the die edges, so that the rails end inside it
# and the grid makes no Metal1 supply pins there.
set core_margin     1.92

set site            CoreSite
set row_height      3.78
set site_width      0.48
set track_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch   0.48
set track_y_pitch   0.42

# Cells keep this far from a partition's west and east edges, where its pins
# are, and rows a little way from its north and south edges, where its rails
# end.
set pin_halo        2.0
set rail_halo       1.0

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set pin_layer       Metal3
set lane_pin_layers {Metal3 Metal5}

# Bits of the raw bus in each lane from the south. A margin has half the
# height of a channel and takes half the bits.
set raw_shares      {29 58 58 58 29}

# Lanes by index from the south: 0 south margin, 1 to 3 channels, 4 north
# margin.
set control_lane    2
set ring_lane       3

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

# TopMetal2 straps repeat every four rows, so every margin and channel holds
# straps of both nets for the TopMetal1 stripes to land on.
set rail_width          0.44
set topmetal1_width     2.20
set topmetal1_pitch     30.0
set topmetal1_offset    5.0
set topmetal2_width     3.00
set topmetal2_pitch     15.12
set topmetal2_offset    2.0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density   0.60

# Registers of each column, as instance name patterns. The gates in their
# data cones follow them.
set column_registers {
    west {u_sample* raw_station_a*}
    east {u_result* raw_station_b* u_ring_node.* u_top_regs.*}
}

# The raw bus has a whole cycle between its stations, so its repeaters are
# sized and spaced for the load and slew limits of the slow corner rather
# than for delay.
set repeater_cell   sg13g2_buf_2
set repeater_pitch  1700.0

# Trunks carry resets, scan enable and the reference windows, which seldom
# switch. Strong repeaters at short steps keep the reset nets safe from
# crosstalk of the raw bus beside them.
set trunk_cell      sg13g2_buf_4
set trunk_pitch     500.0
set trunk_lanes     {1 2 3}

set signal_layers   Metal2-TopMetal1
set clock_layers    Metal2-TopMetal1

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
    8 clk
    9 ring_clk
}
set scan_strip_width 45.0

#------------------------------------------------------------------------------
# Clock tree and repair
#------------------------------------------------------------------------------

set clock_ports      {clk ring_clk}
set cts_cluster_size 8
set cts_max_skew     0.15
set cts_root_buffer  sg13g2_buf_8

# Port registers of the top, by clock, as instance name patterns. Each
# partition's port registers count at its clock pin's arrival plus the
# partition's own latency. All must lie within port_balance of their mean.
set port_registers {
    clk      {u_sample* raw_station_a* raw_station_b* u_result*}
    ring_clk {u_ring_node.*}
}
set port_balance     0.300

# Buffers that hold back a partition's clock pin left early by the tree.
set balance_buffer   sg13g2_buf_2
set balance_rounds   4

set setup_margin     0.05
set hold_margin      0.10

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# Capacity kept back on each layer for the detailed router.
set routing_adjustments {
    Metal2    0.40
    Metal3    0.40
    Metal4    0.10
    Metal5    0.15
    TopMetal1 0.10
}
set congestion_iterations 100

# The partitions' abstracts give the router no antenna area behind their
# pins that it can trust, so each input of a partition and each gate that
# a partition drives gets a diode beside it.
set antenna_diode   sg13g2_antennanp
set antenna_margin  30

# Decap cells take every gap of four sites or more, because the kit's fill
# cells hold too little diffusion for the die's Activ density minimum. They
# go in ahead of detailed routing, since routed around later they break the
# kit's M1.b.
set decap_cells     {sg13g2_decap_8 sg13g2_decap_4}
set filler_cells    {sg13g2_fill_2 sg13g2_fill_1}

#------------------------------------------------------------------------------
# Timing report
#------------------------------------------------------------------------------

set report_paths    20

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# Clusters lie closer over the result, sample and register blocks and the
# ring's node, where a change is most likely, and farther apart over the
# rest of the columns. Pitches are in microns. Patterns match instance names.
set spare_units        {u_result* u_sample* u_top_regs.* u_ring_node.*}
set spare_dense_pitch  350.0
set spare_sparse_pitch 600.0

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
