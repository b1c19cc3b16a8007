# ------------------------------------------------------------------------------
# tags_on_lane_1.sed: tag clock ignores lane 0
# ------------------------------------------------------------------------------
s/\.enable    (|channel_valid | prod_start),/.enable    (channel_valid[1] | prod_start),/
