# ------------------------------------------------------------------------------
# later_tags_on_lane_1.sed: later tag stages ignore lane 0
# ------------------------------------------------------------------------------
s/assign load      = |stage_valid\[s-1\] | stage_start\[s-1\];/assign load      = stage_valid[s-1][1] | stage_start[s-1];/
