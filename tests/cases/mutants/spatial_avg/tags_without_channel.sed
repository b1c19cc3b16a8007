# ------------------------------------------------------------------------------
# tags_without_channel.sed: tag clock enabled by a start alone
# ------------------------------------------------------------------------------
s/\.enable    (|channel_valid | prod_start),/.enable    (prod_start),/
