# ------------------------------------------------------------------------------
# pointer_moves_when_idle.sed: write pointer also steps without a sample
# ------------------------------------------------------------------------------
s/^        end else if (sample_valid) begin$/        end else begin/
