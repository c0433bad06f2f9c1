repair_clock_tree -max_skew 50 -no_timing
