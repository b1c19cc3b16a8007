# ------------------------------------------------------------------------------
# home_on_pair_1.sed: pair 1 taken for the home pair at the read
# ------------------------------------------------------------------------------
s/assign chan_home   = chan_pair == 10'd0;/assign chan_home   = chan_pair == 10'd1;/
