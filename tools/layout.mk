# CLOCK TREE
# The tree builder's own skew bound and its rebalancing command, after the macro clock buffers
# are in place. The tree is built of buffers alone, so the macros' own buffers can be fed from
# any of its nets without counting inversions. Clock nets get no wide rule, which repair after
# the tree can stop on (ODB-0445).
# A skew bound of 0 leaves no skew on purpose. With -max_skew 50 the builder spent skew on data
# paths, and after routing core_clk spread over 61 ps at SS; with 0 it spread over 56 ps.
# A bound of 35 ps with no useful skew narrowed the tree itself but not the routed spread, and
# its tree took 111 um2 more, which the cell-area goal does not allow with the spare cells.
# An RVT-only tree was slower and spread over 69 to 80 ps.
export CTS_ARGS = -max_skew 0 -no_inverters -apply_ndr none
export CLOCK_BALANCE_TCL = $(CURDIR)/tools/clock_balance.tcl
layout_tool_inputs = tools/layout.mk tools/clock_balance.tcl
