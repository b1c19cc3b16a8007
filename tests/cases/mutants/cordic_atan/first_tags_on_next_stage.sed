# ------------------------------------------------------------------------------
# first_tags_on_next_stage.sed: first tag stage enabled by the stage after it
# ------------------------------------------------------------------------------
s/assign load      = |avg_valid | avg_start;/assign load      = |stage_valid[0] | stage_start[0];/
