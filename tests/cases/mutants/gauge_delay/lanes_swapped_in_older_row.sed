# ------------------------------------------------------------------------------
# lanes_swapped_in_older_row.sed: older row words in the wrong lane order
# ------------------------------------------------------------------------------
s/assign window\[LANES + word\] = older_data\[28\*(LANES-1-word) +: 28\];/assign window[LANES + word] = older_data[28*word +: 28];/
