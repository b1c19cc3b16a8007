/^    always_ff @(posedge ring_clk or negedge ring_rst_n) begin$/,/^    end$/{
/frame_error <= 1'b0;/s/1'b0/1'b1/
}
