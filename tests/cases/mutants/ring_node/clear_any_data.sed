s/^    assign error_clear    = reg_write & status_address & write_data\[2\];/    assign error_clear    = reg_write \& status_address;/
