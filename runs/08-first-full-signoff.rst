Run 08: first routed block and first full sign-off run
======================================================

Commit ``40232fd`` took the block from the stitched placement through the
clock trees, timing repair, global and detailed routing and GDS (``make
final``), and then through the full sign-off command with four jobs. The run
was still in its gate-level simulation when this record was written; the
checks below are those it had printed.

Routing and clocks
------------------

- Detailed routing ended with 0 violations. A first trial with the banks
  abutted had left 31, at the column seams and at the pins at the foot of each
  upper bank; the banks now keep 0.5 um between columns and 1.08 um between
  stacked banks.
- The route gate before detailed routing read setup +27.0 ps and hold +7.7 ps.
- Our clock check (``make check-clocks``) passed 38 of 40 items:

  ::

     FAIL skew_func_core_clk_slow 61.3 ps (arrivals 336.6 to 397.9, 24154 registers, limit 60)
     FAIL bank_clock_u_solver.g_record[0].u_record.u_macro/wclk 182.3 ps at fast,
          earliest of 31 driving registers 182.1 ps (lead -0.2)
     PASS stagger_g2_g1_fast 293.7 ps from the last g2 register to the first g1 register (limit 200)
     PASS stagger_g1_g0_fast 321.7 ps from the last g1 register to the first g0 register (limit 200)

  Every group skew is under 45 ps; the core domain as a whole misses by 1.3 ps
  because G1's tree is the slowest at SS.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, rebuilt
     - pass
   * - routing, grid, macros, antenna, parasitics, electrical, corners, power
     - pass (their placeholder pending rows had to go)
   * - lvs
     - pass by tracing metal to the cells' pins; ASAP7 has no LVS deck
   * - slack, func and mbist, SS, TT and FF
     - setup and hold met (worst reported group slack +0.25 ns setup and
       +0.019 ns hold at SS)
   * - slack, shift
     - hold misses: -1.32 ns at SS, -0.65 ns at FF, 1,602 endpoints, worst
       ``u_solver.chg`` to ``u_match.change``
   * - ir
     - 6.1% on VDD and 8.0% on VSS at the record macros (limit 2.4%)
   * - structure
     - 19 lock-up latches and 8 unread inputs not listed
   * - crossings
     - 2,049 crossings not listed
   * - equiv, rtl
     - scan ports and scan flops differ: no ``[[inserted]]`` entry yet
   * - gatesim
     - 23 of 24 items pass; on the final netlist ``test=resets`` fails in its
       shift-clock phase, where scan_en now shifts the stitched chains

Diagnosis and next steps
------------------------

- Shift hold: the D pins of scan flops still carry functional paths between
  shift groups, and G2 fires 300 to 700 ps before G0. The flow repairs hold
  with the func constraints only. Shift-mode hold repair, or the case that the
  scan enable puts on the flop's data select, is the next step.
- IR drop: the die holds only 12 bumps of each rail, and the east strip with
  the record macros lies between bump columns. The grid or the macros' supply
  straps there need more metal.
- The latch, unread-input, crossing and scan entries are in the configuration
  since commit ``ee40cb9`` and have not been through a full run yet.

Not checked: DRC by the kit's deck, clocks, goals and mutants, which the run
had not reached when this record was written.
