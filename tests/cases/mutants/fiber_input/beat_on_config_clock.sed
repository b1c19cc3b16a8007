# ------------------------------------------------------------------------------
# beat_on_config_clock.sed: beat count under the configuration clock
# ------------------------------------------------------------------------------
s/always_ff @(posedge beat_clk or negedge rst_n) begin/always_ff @(posedge config_clk or negedge rst_n) begin/
