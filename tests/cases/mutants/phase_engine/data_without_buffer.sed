# ------------------------------------------------------------------------------
# data_without_buffer.sed: write data misses the buffered write
# ------------------------------------------------------------------------------
s/\.enable    (take_buffer | take_due),/.enable    (take_due),/
