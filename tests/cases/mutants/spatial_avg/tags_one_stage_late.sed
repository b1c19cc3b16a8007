# ------------------------------------------------------------------------------
# tags_one_stage_late.sed: tag clock enabled by the registered valid
# ------------------------------------------------------------------------------
s/\.enable    (|channel_valid | prod_start),/.enable    (|avg_valid | avg_start),/
