# ------------------------------------------------------------------------------
# output_tags_missing.sed: tag loop stops short of the output stage
# ------------------------------------------------------------------------------
s/for (genvar s = 0; s <= LAST; s++) begin : tag/for (genvar s = 0; s < LAST; s++) begin : tag/
