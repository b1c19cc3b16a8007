# ------------------------------------------------------------------------------
# das_top_flat_hold.sed: negative hold in a flat timing report
# ------------------------------------------------------------------------------
# The port stage of samples_2 reads -0.500 ns of hold, below any figure that
# a layout gives, and the bus line is left as it was, so that the stage
# alone must fail the table.
s/^\(stage samples_2 \+port \+setup \+[^ ]\+ \+hold \+\)[^ ]\+ *$/\1-0.500/
