# ------------------------------------------------------------------------------
# netlist_gate_change.sed: one gate of a netlist changed
# ------------------------------------------------------------------------------
# The first two-input NAND of the netlist becomes a NOR, which has the same
# pins, so the netlist still reads and only its logic differs.
0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /
