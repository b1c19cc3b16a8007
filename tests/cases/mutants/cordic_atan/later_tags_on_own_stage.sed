# ------------------------------------------------------------------------------
# later_tags_on_own_stage.sed: later tag stages enabled by their own stage
# ------------------------------------------------------------------------------
s/assign load      = |stage_valid\[s-1\] | stage_start\[s-1\];/assign load      = |stage_valid[s] | stage_start[s];/
