# ------------------------------------------------------------------------------
# config_on_beat_clock.sed: configuration under the beat clock
# ------------------------------------------------------------------------------
s/always_ff @(posedge config_clk or negedge rst_n) begin/always_ff @(posedge beat_clk or negedge rst_n) begin/
