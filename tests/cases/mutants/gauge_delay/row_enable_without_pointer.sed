# ------------------------------------------------------------------------------
# row_enable_without_pointer.sed: every row clocked with each sample
# ------------------------------------------------------------------------------
s/\.enable    (sample_valid & write_row\[row\])/.enable    (sample_valid)/
