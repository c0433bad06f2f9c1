include = ["signoff/kinneret_eft.limits.toml", "signoff/power_sources.toml", "signoff/kinneret_eft.common.toml"]
name = "kinneret_eft_close_hold"
design = "build/eco-close_hold/src/design.json"

# The qualification change of the metal-only ECO stage on the base layout. Its design description
# is written by make eco-patch-src from the patched copy. Its bench is the copy's release testbench
# with the change's own tests (hold, hold_reset) added by release_bench.patch, so the gate
# simulation runs them on the ECO netlist and the workload and stream runs give the throughput
# figures that the goals read.
[files]
synth = "build/eco-close_hold/synth/kinneret_eft.v"
def = "build/eco-close_hold/route/eco.def"
gds = "build/eco-close_hold/route/eco.gds"

# GENERATED FILES
[[rebuilt]]
committed = "handoff/close_hold/chain_order.tsv"
built = "build/rev-close_hold/flow/chain_order.tsv"

[[rebuilt]]
committed = "handoff/close_hold/spares.tsv"
built = "build/rev-close_hold/flow/spares.tsv"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: only V1 and M2 to M6 with their vias may change"
# M1 stays out of the list. A new V1 via lands on M1 inside the cell's own pin, which this check
# counts as an M1 change, while the M1 mask stays the same; the ECO stage's GDS comparison holds
# the M1 mask and every cell layer.

# METAL-ONLY TARGETS
# The revision adds, removes, resizes and moves no cell, and routes again at most the nets whose
# pins its edit changes: 118 in the change's plan (build/eco-close_hold/map/touched_nets.txt).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 118

# Every run of the release testbench, on the patched RTL, for coverage and mutants. Its cases come
# from the patched model, whose STATUS mask leaves bit 25 out.
[[extra_bench]]
top = "eft_tb"
files = ["tb/eft_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=stream +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=hazard_random +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=stall +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=retire +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=slots +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=ahb +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=resets +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=mbist +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=mbist_fault +mbist_fault=g_lane[1].u_lane.g_bank[1].u_bank.u_macro +mbist_fail_bit=5 +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=mbist_fault +mbist_fault=u_solver.g_record[2].u_record.u_macro +mbist_fail_bit=12 +case_dir=build/eco-close_hold/src/tests/cases",
  "+test=mbist_fault +mbist_fault=u_solver.g_record[2].u_record.u_macro +mbist_stuck=1 +mbist_fail_bit=12 +case_dir=build/eco-close_hold/src/tests/cases"
]

# CROSSINGS OF THE CHANGE
# The spare flops keep their names, so the snapshot bit the change adds is named by its spare.
[[crossing]]
scheme = "qualified"
from = ["spare_ahb_7_flop"]
reason = "holds u_ahb.snap_bus[46] in this change: a snapshot bit held still from the request toggle until its acknowledgement, captured after the synchronized toggle like the rest of snap_bus"
