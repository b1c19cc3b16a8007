# ------------------------------------------------------------------------------
# capture_not_after_reset.sed: fresh copy after a reset is not taken
# ------------------------------------------------------------------------------
s/\.enable    (capture),/.enable    (capture \& ~want),/
