# ------------------------------------------------------------------------------
# product_tags_on_term_clock.sed: product index, average and filter under the term clock
# ------------------------------------------------------------------------------
s/always_ff @(posedge prod_clk or negedge rst_n) begin/always_ff @(posedge term_clk or negedge rst_n) begin/
