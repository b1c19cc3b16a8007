# ------------------------------------------------------------------------------
# copy_fields_swapped.sed: pair count and averaging length swapped in the copy
# ------------------------------------------------------------------------------
s/{cfg_filter, cfg_pairs, cfg_average, cfg_gauge} <= hold;/{cfg_filter, cfg_average, cfg_pairs, cfg_gauge} <= hold;/
