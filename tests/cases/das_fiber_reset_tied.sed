# ------------------------------------------------------------------------------
# das_fiber_reset_tied.sed: result valid flop without its reset
# ------------------------------------------------------------------------------
# The reset pin of the result valid flop is tied high, so that flop starts
# unknown and keeps that until its first clock.
/ \\u_output\.res_valid\$_DFF_PP0_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
