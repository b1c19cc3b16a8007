# ------------------------------------------------------------------------------
# last_index_without_reset.sed: last beat keeps its value through a reset
# ------------------------------------------------------------------------------
s/last_index   <= INDEX_BITS'(RESET_LAST);/last_index   <= last_index;/
