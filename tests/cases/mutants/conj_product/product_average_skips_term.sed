# ------------------------------------------------------------------------------
# product_average_skips_term.sed: product average taken from the delay stage
# ------------------------------------------------------------------------------
s/prod_average <= term_average;/prod_average <= delay_average;/
