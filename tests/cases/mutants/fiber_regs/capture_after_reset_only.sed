# ------------------------------------------------------------------------------
# capture_after_reset_only.sed: copy taken only as the fresh copy after reset
# ------------------------------------------------------------------------------
s/\.enable    (capture),/.enable    (capture \& want),/
