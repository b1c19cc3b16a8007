# ------------------------------------------------------------------------------
# older_row_one_beat_back.sed: older copy read one row too far back
# ------------------------------------------------------------------------------
s/assign older_row\[row\]  = pointer_turned\[(row + 2) % ROWS\];/assign older_row[row]  = pointer_turned[(row + 3) % ROWS];/
