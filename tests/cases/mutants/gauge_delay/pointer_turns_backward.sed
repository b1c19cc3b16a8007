# ------------------------------------------------------------------------------
# pointer_turns_backward.sed: write pointer turns the wrong way
# ------------------------------------------------------------------------------
s/write_row <= {write_row\[ROWS-2:0\], write_row\[ROWS-1\]};/write_row <= {write_row[0], write_row[ROWS-1:1]};/
