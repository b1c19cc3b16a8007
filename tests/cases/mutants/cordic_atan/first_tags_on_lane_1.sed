# ------------------------------------------------------------------------------
# first_tags_on_lane_1.sed: first tag stage ignores lane 0
# ------------------------------------------------------------------------------
s/assign load      = |avg_valid | avg_start;/assign load      = avg_valid[1] | avg_start;/
