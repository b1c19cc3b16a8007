s/^\(    assign length_error   = ~in_frame & (byte_count != 3'd0) & (byte_count != 3'd3)\);/\1 \& (byte_count != 3'd1);/
