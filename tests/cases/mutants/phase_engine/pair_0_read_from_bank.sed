# ------------------------------------------------------------------------------
# pair_0_read_from_bank.sed: pair 0 also reads bank 0
# ------------------------------------------------------------------------------
s/assign read_now  = {2{chan_valid\[s\] & ~chan_home}}/assign read_now  = {2{chan_valid[s]}}/
