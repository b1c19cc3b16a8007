# ------------------------------------------------------------------------------
# das_fiber_scan_cut.sed: one scan connection of a das_fiber netlist cut
# ------------------------------------------------------------------------------
# The scan data pin of the result valid flop is tied low, which cuts chain 0
# wherever the stitching has placed that flop.
/ \\u_output\.res_valid\$_DFF_PP0_ /,/;$/s/\.SCD([^)]*)/.SCD(1'b0)/
