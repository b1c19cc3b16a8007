s/^    assign error_clear    = reg_write & status_address & write_data\[2\];/    assign error_clear    = reg_write \& (address[3:0] == 4'h5) \& write_data[2];/
