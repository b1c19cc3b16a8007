# ------------------------------------------------------------------------------
# read_word_on_lane_0.sed: read words of both slots clocked by lane 0
# ------------------------------------------------------------------------------
s/\.enable    (access_valid\[s\] & /.enable    (access_valid[0] \& /
