# ------------------------------------------------------------------------------
# phase_every_clock.sed: result phase loaded on every clock
# ------------------------------------------------------------------------------
# The result phase register takes the free clock and drops its beat
# condition, so it follows the pipeline between beats and holds the same
# value as before whenever res_valid is high.
s/always_ff @(posedge phase_clk or negedge rst_n)/always_ff @(posedge clk or negedge rst_n)/
s/end else if (beat) begin/end else begin/
