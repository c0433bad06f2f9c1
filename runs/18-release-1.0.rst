Run 18: release 1.0
===================

Run 18 is ``make release SIGNOFF_JOBS=5`` from a clean clone of commit
``36a245d`` with an empty build folder: synthesis, the layout through
detailed routing, the ECO stage and GDS, then the full sign-off under the
release bars (``signoff run --release``, 68 minutes), every own check and
its bad case, and the worst-path tables and IR maps read from the sign-off
reports. It ends in SIGNOFF PASS with the release flag set, and every own
check passes. The whole make took 93 minutes.

The layout that this clean build made is the layout of commit ``69a5b6a``
again. The ECO stage found no endpoint under its margins and copied the
routed database (``ECO no change``), and every figure of the sign-off equals
that of runs 10, 11 and 17: the same 793,047 um of wire, 18,453.8 um2 of
cells, 107,793 stock DRC markers in the default draw, and the slacks below.

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  bench        17 of 17 items passed, 846 s
   PASS  coverage     3 of 3 items passed, 964 s
   PASS  slack        63 of 63 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1698 s
   PASS  ir           2 of 2 items passed, 2023 s
   PASS  gatesim      24 of 24 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 2770 s
   PASS  mutants      2 of 2 items passed, 3004 s
   PASS  exceptions   3 of 3 items passed, 4104 s
   PASS  clocks       36 of 36 items passed, 4106 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kinneret_eft: 30 passed; not applicable: frozen, antenna, levels, faults

``runs/18-release-excerpt.txt`` holds every check line of the report with
its notes.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Bar
   * - Worst setup, every mode and corner
     - +35.4 ps (func and mbist at SS)
     - 0
   * - Worst hold, every mode and corner
     - +3.4 ps (``scan_in[3]`` at FF, run 13)
     - 0
   * - Mutants, default draw
     - 30 of 30, and 18 of 20 in control logic (survivors 94 and 95)
     - 26 of 30, 14 of 20
   * - Coverage
     - 99.64% of lines, 97.20% of branches
     - 90%
   * - Gate simulation
     - 24 of 24 (12 runs on each netlist from random starts and all ones)
     - all
   * - Power at SS, workload run
     - 141.2 mW (99.7 mW in the macros)
     - none
   * - Static IR drop, func, SS
     - 2.25% VDD (14.2 mV at record macro 0), 1.92% VSS (12.1 mV at
       ``macro_clkbuf_8``)
     - 2.4%
   * - Die area
     - 49,644 um2
     - 50,000 um2
   * - Synthesized cells
     - 105,256
     - 164,000
   * - RTL comparison
     - proved but for 455 of 77,586 compare points, left to random cycles
     - none
   * - DRC
     - no judged marker in the default draw of 107 windows
     - none

Own checks
----------

Every own check passed, and every bad case failed as it must (release log):

- ``make check-clocks``: core-domain skew 32.4 ps at SS and 33.6 ps at FF,
  28.2 ps per group at most, stagger 702.5 and 660.8 ps at SS, 312.8 and
  310.8 ps at FF.
- ``make figures``: hold cells 1.92% of cell area (func and mbist), 1.76%
  (shift); SLVT 3.8% of logic cells.
- ``make shift-ir``: 0.45% VDD, 0.49% VSS at 1.25 times the shift load.
- ``make chain-flush`` 16 of 16, ``make mbist-netlist`` 15 of 15,
  ``make reset-four-state`` 6 of 6 on the final netlist.
- ``make capture-timing``: 29 of 29 at each corner, nine listed misses.
- ``make handoff-check``: 31 of 31.
- ``make eco-selftest``: the forced repair routed and timed clean.
- ``make worst-paths`` and ``make ir-maps`` read the release's reports; the
  tables equal those of run 13.

Not covered
-----------

- The sign-off's own notes stand: typical-only macro views (macro paths,
  power and IR drop are estimates), macros as black boxes to DRC and LVS,
  107 of 532 windows per DRC run (run 14 covers about 96% of the die over 14
  draws), 455 compare points on random cycles, zero-delay activity for power.
- Capture mode is not a sign-off mode. Its own timing passes with nine listed
  misses (run 15).
- The release run does not write the record. The figures it compared with
  ``runs/signoff.csv`` are those of run 10 on the same layout, and they lie
  within 2% (equal, in fact). Run 19 (``make signoff SIGNOFF_FLAGS=--record`` on the same layout) wrote
  the record in a run of its own, also SIGNOFF PASS.
