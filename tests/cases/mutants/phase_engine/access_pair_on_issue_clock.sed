# ------------------------------------------------------------------------------
# access_pair_on_issue_clock.sed: access pair under the issue clock
# ------------------------------------------------------------------------------
s/^    always_ff @(posedge access_clk) begin$/    always_ff @(posedge issue_clk) begin/
