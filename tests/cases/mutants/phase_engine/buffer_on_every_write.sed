# ------------------------------------------------------------------------------
# buffer_on_every_write.sed: write buffer loaded by every due write
# ------------------------------------------------------------------------------
s/\.enable    (hold_due),/.enable    (due_valid),/
