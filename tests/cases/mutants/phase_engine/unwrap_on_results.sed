# ------------------------------------------------------------------------------
# unwrap_on_results.sed: unwrap stage skips primed rows
# ------------------------------------------------------------------------------
s/\.enable    (|fetch_write),/.enable    (|fetch_result),/
