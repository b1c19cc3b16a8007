# ------------------------------------------------------------------------------
# product_index_skips_term.sed: product index taken from the delay stage
# ------------------------------------------------------------------------------
s/prod_index   <= term_index;/prod_index   <= delay_index;/
