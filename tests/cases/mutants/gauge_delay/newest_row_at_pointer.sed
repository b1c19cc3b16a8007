# ------------------------------------------------------------------------------
# newest_row_at_pointer.sed: newest sample read from the row being written
# ------------------------------------------------------------------------------
s/assign newest_row\[row\] = write_row\[(row + 1) % ROWS\];/assign newest_row[row] = write_row[row];/
