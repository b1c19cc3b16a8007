# ------------------------------------------------------------------------------
# term_tags_on_product_clock.sed: term index, average and filter under the product clock
# ------------------------------------------------------------------------------
s/always_ff @(posedge term_clk or negedge rst_n) begin/always_ff @(posedge prod_clk or negedge rst_n) begin/
