Run 37: the close-hold ECO on the final base, and its whole sign-off
====================================================================

Development build, commit ``b6479d2``. ``make eco-metal`` ran the close-hold
change (run 32) again on the base of run 35, whose only change from run 32's
base is one hold cell and two nets in the AHB slave. The patched copy and its
synthesis were reused, the rest ran anew.

Stage
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Patched copy, synthesis (reused)
     - 0 s
   * - Patch, mapping, assignment, screen
     - 64 s
   * - Edit, route, checks, extraction, GDS, masks, M7 bands, timing
     - 231 s
   * - Routed netlist against the patched RTL: equivalent
     - 30 s
   * - Change's bench on the ECO netlist (both runs pass)
     - 198 s
   * - Change's bench on the base netlist (``hold`` misses bit 25)
     - 199 s
   * - Whole stage
     - 723 s

The mapping took the same 63 spares as run 32 (5 flops, NOR2 15, NAND2 11,
OAI21 9, BUFx4 9, AOI21 6, INV 6, AO22 2; AHB 18, hazard unit 0 12, hazard
unit 1 2, lane 0 22, lane 1 9). No cell was added, removed, resized or moved
(222,497 cells in both DEFs). 117 of 118 touched nets were routed again, from
635.2 to 1,754.2 um, with no router violation. Masks changed: M2 to M6 and
V1 to V5 (GDS comparison of 42 layers); no signal shape on M7 inside a band
(0 of 17,011).

.. list-table:: Worst slack by the stage's timing (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func, mbist
     - 26.42
     - 16.97
     - 200.24
     - 5.68
   * - shift
     - 185.90
     - 16.97
     - 275.38
     - 5.68
   * - capture
     - 122.67
     - 4.74
     - 241.68
     - 5.03

Setup at SS reads 10.6 ps better than on the base (15.79 ps), although no
path of the base changed. The base's worst path ends at ``scan_out[7]``,
whose output budget counts from the core_clk sink at the mean arrival. On
the ECO layout the sign-off helper picks another register as that sink, and
the path's clock reconvergence credit goes from 5.50 to 22.43 ps, so
``scan_out[7]`` shows +32.39 ps there against +15.79 ps on the base. The
launch side is equal to within 0.03 ps. The worst paths through the patch
keep 52.8 ps of setup at SS and 19.5 ps of hold at FF.

Sign-off
--------

``signoff run -j4 signoff/kinneret_eft_close_hold.toml --out
build/signoff-close_hold``, the whole run with the crossing entry for the new
snapshot bit's spare flop. It ended in SIGNOFF FAIL with 28 checks passed, two failed and four not
applicable (antenna, rebuilt, levels, faults):

- Passed, among others: frozen (12 of 12), crossings (13 of 13), equiv and
  rtl against the patched design, gatesim (the change's bench on both
  netlists), bench, coverage and mutants, slack (63 of 63; setup +32.8 ps,
  hold +5.4 ps), clocks, sdc, exceptions, constrained, electrical, grid,
  IR, LVS, power and the default DRC draw (no judged marker, 111,342 stock
  markers in 16 rules).
- goals ended in an error (3 of 5 items): ``bench_events_per_kcycle`` and
  ``bench_lane_updates_per_kcycle`` were not measured. The ECO's design
  bench is the change's own (``hold``, ``hold_reset``), which prints no
  throughput figure, and the release bench that prints them runs on the
  patched RTL as an extra bench, whose figures the goals do not read. The
  area, die and power goals passed (power 121.3 mW, on the change's own
  activity).
- record ended in an error: ``runs/signoff.csv`` had no row for the configuration.
  No ``--record`` run of this configuration was made.

The throughput miss is a gap of the configuration, not a measured shortfall.
The change adds one status bit, and nothing in it touches the event path,
but no run here compares the base and the patched design's throughput, and
no proof shows that every output but ``hrdata[25]`` is unchanged. After this
run the change's tests were added to the copy of the release testbench
(``release_bench.patch``), which became the configuration's design bench
with ``workload`` and ``stream``. ``--only lock,design,bench`` then passed
with 1,000 events and 500 lane updates per kilocycle, and ``hold`` failed on
the release RTL. The whole run was not repeated with that bench.
