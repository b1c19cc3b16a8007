# ------------------------------------------------------------------------------
# das_top_raw_bypass.sed: raw bus bit 0 skips station A
# ------------------------------------------------------------------------------
# Station B of raw bit 0 takes raw_in[0] straight from the port, so that bit
# reaches raw_out one cycle early.
/ \\raw_station_b\[0\]\$_DFF_P_ /,/;$/s/\.D([^)]*)/.D(raw_in[0])/
