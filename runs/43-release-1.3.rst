Run 43: release 1.3, first release run
======================================

A clean clone of commit ``312c2df`` with an empty build folder, beside the
development folder so that the locked targets were compared. ``make
release`` built the base, signed it off under the release bars and, beside
it, built the close-hold revision on it and started its sign-off.

Base
----

- The routed DEF is byte for byte release 1.2's (run 36), as the build of
  the base did not change.
- SIGNOFF PASS, 30 checks passed and four not applicable (frozen, antenna,
  levels, faults). The lock check passed, and every figure lay within 2% of
  ``runs/signoff.csv`` (record, 18 of 18). Excerpt in
  ``runs/43-release-1.3-base-excerpt.txt``.
- Every own check with its bad case passed after it, then the worst-path
  tables and the IR maps. The figures equal run 36's: setup +32.8 ps, hold
  +5.4 ps, power 128.58 mW, cell area 17,447.8 um2, core_clk skew 48.6 ps at
  SS, hold cells 2.19% (func, mbist), SLVT 3.5%, ``scan_en`` settled by
  1,753.1 ps at SS.

Revision
--------

The revision's sign-off was killed by the kernel's out-of-memory handler
about 20 minutes in, while the base's sign-off, two DRC draw streams and a
CI trial ran beside it (a 14 GB sign-off process). ``make release`` then
ended in error after the base's part. The revision's part was run again in
the same clone by the steps of ``make signoff-revision`` with nothing else
on the machine: ``make eco-metal`` (up to date), ``make chain-order
spare-table REVISION=close_hold``, then ``signoff run -j 6 --release
signoff/kinneret_eft_close_hold.toml`` beside ``make own-checks
REVISION=close_hold``.

- Own checks on the revision, each with its bad case: all passed (1,348 s).
  Chain flush 16 of 16, memory BIST clean and with the three faults, four-
  state reset 6 of 6 on the patched RTL and the netlist, capture timing with
  an empty mask, clock check 41 of 41, test-pin settling, M7 bands, masks
  changed on V1 to V5 and M2 to M6 alone, hand-off check 38 of 38. The
  worst-path tables and IR maps then read the revision's sign-off report
  and passed with their bad cases (IR 2.14% on VDD, 1.61% on VSS).
- Sign-off under the release bars: coverage and mutants failed. Branch
  coverage was 89.72% against 90%, and mutants 20 of 30 (11 of 20 in
  control logic) against 26 (14). The verdict is SIGNOFF FAIL with 29
  checks passed, among them goals (10 of 10, the metal-only targets
  included), record (18 of 18 within 2% of run 41's row), rebuilt (the
  revision's chain order and spare table), gatesim 12 of 12, frozen, equiv,
  crossings, slack, clocks and the default DRC draw. Excerpt in
  ``runs/43-release-1.3-revision-excerpt.txt``.

Cause: under the release bars the sign-off counts the design bench alone,
not the ``[[extra_bench]]`` runs. The revision's design bench had six runs
(``hold``, ``hold_reset``, ``hold_hreset``, ``first_access``, ``workload``,
``stream``). Run 41 was no release run, so the twelve release runs of the
extra bench counted there (97.21% of branches, 30 of 30 mutants).

Fix: the design bench now has twelve runs, the four HOLD tests,
``workload``, ``stream``, ``hazard_random``, ``stall``, ``retire``,
``slots``, ``ahb`` and the stuck-at-1 record-macro fault run. Run 44 shows
it meets both bars on its own. The revision's whole release run with it has
not been made, so release 1.3 is not signed off.
