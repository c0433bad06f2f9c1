# CLOCK TREE
# The tree builder's own skew bound and its rebalancing command, after the macro clock buffers
# are in place. The tree is built of buffers alone, so the macros' own buffers can be fed from
# any of its nets without counting inversions. Clock nets get no wide rule, which repair after
# the tree can stop on (ODB-0445).
# No skew is spent on data paths. With -max_skew 50 and the default useful skew the builder spent
# it, and after routing core_clk spread over 61 ps at SS. A bound of 35 ps with none to spend
# gives a tree of 23 ps against 29 ps with no bound, and 15 ps more setup slack at SS on the
# routed layout. An RVT-only tree was slower and spread over 69 to 80 ps.
export CTS_ARGS = -max_skew 35 -useful_skew 0 -no_inverters -apply_ndr none
export CLOCK_BALANCE_TCL = $(CURDIR)/tools/clock_balance.tcl
layout_tool_inputs = tools/layout.mk tools/clock_balance.tcl
