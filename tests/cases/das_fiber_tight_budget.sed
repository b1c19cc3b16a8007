# ------------------------------------------------------------------------------
# das_fiber_tight_budget.sed: sample budget of das_fiber cut to nothing
# ------------------------------------------------------------------------------
# The samples' setup side drops to 0.0 ns, which no registered path from the
# top's sample registers can meet, so every copy must be refused.
/^name = "smp\*"$/,/^input_ns/ s/^input_ns = \[\(.*\), .*\]$/input_ns = [\1, 0.0]/
