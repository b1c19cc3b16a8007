# ------------------------------------------------------------------------------
# result_one_stage_early.sed: result clocked by the unwrap results
# ------------------------------------------------------------------------------
s/\.enable    (|highpass_result),/.enable    (|unwrap_result),/
