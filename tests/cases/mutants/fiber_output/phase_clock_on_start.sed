# ------------------------------------------------------------------------------
# phase_clock_on_start.sed: phase clock enabled by the update start
# ------------------------------------------------------------------------------
s/\.enable    (|upd_valid),/.enable    (upd_start),/
