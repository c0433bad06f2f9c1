# BALANCED TREE
# The layout's own hook runs unchanged. Its first timing repair writes the database first, with the
# macro clock buffers in place and the tree rebalanced.
rename repair_timing_helper layout_repair_timing_helper
proc repair_timing_helper {args} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb
  rename repair_timing_helper {}
  rename layout_repair_timing_helper repair_timing_helper
  repair_timing_helper {*}$args
}

source $::env(SKEW_POST_CTS_TCL)
