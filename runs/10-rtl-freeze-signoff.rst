Run 10: grid over the two-port macros, full sign-off, RTL freeze
================================================================

Run 10 is the full sign-off run (``signoff run -j 5 --record``, 74 minutes) on
the layout of commit ``69a5b6a`` with the constraints and configuration of
commit ``862b1b3``. It followed the grid change of record 09 and nothing else in the
layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, placement, size, design, structure, grid, lvs, equiv,
       coverage, electrical, parasitics, corners, macros, rtl, power, bench,
       routing, gatesim, drc, mutants, clocks, sdc, constrained, exceptions,
       goals
     - pass (28 checks)
   * - slack, func, shift and mbist at SS, TT and FF
     - 63 of 63 items met; worst setup +35.4 ps, worst hold +3.4 ps
   * - ir, func at 1.0 times the load, SS
     - pass: 2.25% on VDD (14.2 mV), 1.92% on VSS (12.1 mV), limit 2.4%
   * - crossings
     - 11 of 12: the synchronizers' entry lacked two clears (see below)
   * - record
     - not applicable: the run wrote its 16 figures to ``runs/signoff.csv``

Figures from the run: 105,256 synthesized cells, 18,454 um2 of cells and
14,134 um2 of macros, 141.2 mW at SS, 793,050 um of signal wire, die
49,644 um2 and core 47,719 um2. The verdict was SIGNOFF FAIL on crossings
alone. ``runs/10-signoff-excerpt.txt`` holds the report's check lines.

Sign-off lines::

   PASS  ir           2 of 2 items passed, 1874 s
   PASS  gatesim      24 of 24 items passed, 2607 s
   PASS  drc          3 of 3 items passed, 3023 s
   PASS  mutants      2 of 2 items passed, 3424 s
   FAIL  crossings    11 of 12 items passed, 914 s
         fail synchroniser/u_ahb.core_request: u_ahb.cfg_seen to u_ahb.u_sync_cfg_ack.stage[0]:
         logic between stage 1 ... and ... stage[1] takes u_ahb.u_sync_core_request.stage[1]

The hclk-side stages of the handshake synchronizers are cleared by the
crossing reset once it is synchronized into hclk, and the TAP's synchronizer
of BIST done by Test-Logic-Reset. Both clears now stand under ``gated_by``.
The crossings check alone, run after the change on the same layout
(``--only crossings``), passes 12 of 12. A full run with the corrected entry
has since passed (run 11).

Own checks on the same layout (``make own-checks``) all pass, and every bad
case fails as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - core-domain skew
     - 32.4 ps at SS, 33.6 ps at FF (limit 60)
   * - group skew
     - 28.2 ps at most
   * - stagger
     - 311 and 313 ps at FF, 661 and 703 ps at SS (limit 200)
   * - bank clock lead at FF
     - every macro clock ahead of its registers
   * - hold-buffer area
     - 1.92% in func and mbist, 1.76% in shift (limit under 7%)
   * - SLVT share
     - 3.8% of logic cells (limit 35%)
   * - shift IR, 1.25 times, SS
     - 0.45% VDD, 0.49% VSS (limit 3%)
   * - chain flush
     - 16 of 16 chains, 1,541 and 1,542 cells, no mismatch
   * - memory BIST on the netlist
     - clean run passes; bank and record faults each in their own bit alone
   * - four-state reset
     - five control outputs known for 2,000 cycles, RTL and netlist

RTL freeze
----------

The RTL (``rtl/``) and the macro models (``models/``) are frozen at commit
``26914cf``, unchanged since then. The first full pass (runs 08 to 10) called
for no RTL change: its misses were closed in the shift constraints, the clock
tree settings, the power grid, the sign-off configuration and the testbench.
A later RTL change needs a reason from a report, a review or a failing test,
and goes into its own run record.

The outline for the locked limits is die 271.9 x 182.6 um and core
267.8 x 178.2 um (47,719 um2). Utilization at the floorplan is 62.2% counting
the cells as synthesized and the macros over the core (the floorplan check),
and 66.3% once the scan flops and taps are in (``make figures``). After
routing it is 68.8% by the latter count.

Not checked
-----------

- DRC read 107 of the die's 532 windows, with the macros as black boxes.
- Capture mode (test_mode high, scan_en low) is not timed.
- Shift IR uses vectorless flop activity of 0.5, not the chain flush's.
- The chain flush is a zero-delay simulation; shift timing rests on
  sign-off's slack check.
