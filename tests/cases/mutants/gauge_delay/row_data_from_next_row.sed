# ------------------------------------------------------------------------------
# row_data_from_next_row.sed: row input gated by the next row select
# ------------------------------------------------------------------------------
s/assign row_in = sample_iq & {WIDTH{write_row\[row\]}};/assign row_in = sample_iq \& {WIDTH{write_row[(row + 1) % ROWS]}};/
