# ------------------------------------------------------------------------------
# copy_one_sample_short.sed: copy taken one sample too recent
# ------------------------------------------------------------------------------
s/copy = window\[LANES - lane + remainder\];/copy = window[LANES - 1 - lane + remainder];/
