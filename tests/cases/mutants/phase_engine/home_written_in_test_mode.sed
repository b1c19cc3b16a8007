# ------------------------------------------------------------------------------
# home_written_in_test_mode.sed: home register not parked by test mode
# ------------------------------------------------------------------------------
s/\.enable    (highpass_write\[s\] & due_home & ~test_mode),/.enable    (highpass_write[s] \& due_home),/
