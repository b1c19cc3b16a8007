# ------------------------------------------------------------------------------
# pair_0_written_to_bank.sed: pair 0 also written to bank 0
# ------------------------------------------------------------------------------
s/assign due_valid = highpass_write\[s\] & ~due_home;/assign due_valid = highpass_write[s];/
