s/^    assign length_error   = ~in_frame /    assign length_error   = target \& ~in_frame /
