s/reg_read_data | {5'b00000, status_address & frame_error, 2'b00};/reg_read_data | {6'b000000, status_address \& frame_error, 1'b0};/
