s/^    assign error_clear    = reg_write & status_address & write_data\[2\];/    assign error_clear    = ~in_frame \& (byte_count == 3'd3) \& write_command \& status_address \& write_data[2];/
