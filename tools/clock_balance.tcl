repair_clock_tree -max_skew 30 -no_timing
