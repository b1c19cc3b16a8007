# ------------------------------------------------------------------------------
# held_phase_on_result_clock.sed: held phase clocked only with a beat
# ------------------------------------------------------------------------------
s/always_ff @(posedge phase_clk) begin/always_ff @(posedge phase_clk) if (beat) begin/
