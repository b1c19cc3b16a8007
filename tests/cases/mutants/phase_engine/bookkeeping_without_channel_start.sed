# ------------------------------------------------------------------------------
# bookkeeping_without_channel_start.sed: filter never taken at a pulse start
# ------------------------------------------------------------------------------
s/\.enable    (mark_load | chan_start | unwrap_start),/.enable    (mark_load | unwrap_start),/
