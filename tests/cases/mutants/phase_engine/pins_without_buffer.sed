# ------------------------------------------------------------------------------
# pins_without_buffer.sed: bank pins miss the buffered write
# ------------------------------------------------------------------------------
s/\.enable    (selected),/.enable    (read_now[k] | take_due),/
