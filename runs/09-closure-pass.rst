Run 09: shift hold, clock skew and IR drop after the first full run
====================================================================

Run 08 left four misses on the routed block: hold in mode shift, core-domain
skew, static IR drop, and the configuration entries that had not been through
a run. This record covers the fixes, the second full sign-off run (commit
``7ff206c``, started with ``--record``) and the grid that followed it.

Shift hold
----------

Every one of the 1,602 shift-hold misses ended on a scan flop's D pin. The
Liberty conditions the D checks of SDFH cells on ``!SE``, but the timer falls
back to the cell's unconditioned check when case analysis turns the
conditioned ones off, so functional paths from G2 into G0 were held to a clock
that arrives 1.3 ns later at SS. With ``scan_en`` high the cell stores SI, so
those paths are not shift paths. The shift constraints now disable the CLK to
D checks of the scan flops, and ``make scan-proof`` reads every sequential
Liberty of the kit and shows that no SDFH cell's next state depends on D with
SE high (its bad case, a cell that reads D in shift, fails).

::

   before   hold/shift/SS  -1.323 ns   u_solver.chg[27] -> u_match.change[27]/D
   after    hold/shift     met at SS, TT and FF (sign-off, run of 7ff206c)
            route check    +17.9 ps SS, +6.6 ps FF (make route-check, shift)

With the D pins out of shift timing, the functional inputs reached no timed
endpoint there, and the early run failed their max-delay exceptions as
matching nothing. They now carry the test-pin budget against tck.

Clock skew
----------

Core-domain skew was 61.3 ps at SS. The tree builder had been given a skew
bound of 50 ps, which it spends on data paths on purpose. Trees tried, skew by
``make check-clocks`` after routing:

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk SS
     - core_clk FF
     - worst group SS
   * - mixed Vt, bound 50 (run 08)
     - 61.3 ps
     - 44.3 ps
     - 37.8 ps
   * - RVT buffers only, bound 40
     - 79.5 ps
     - 55.2 ps
     - 68.8 ps
   * - RVT buffers only, bound 0
     - 68.9 ps
     - 64.4 ps
     - 65.7 ps
   * - mixed Vt, bound 0 (kept)
     - 56.1 ps
     - 48.1 ps
     - 44.3 ps

The RVT-only tree was about 100 ps deeper at SS, and its skew grew with it.
With the kept tree all 40 clock items pass, every macro clock leads its
registers at FF (record macro 0 by 6 ps, where it trailed by 0.2 ps) and the
stagger is 280 to 315 ps at FF.

IR drop
-------

Run 08 read 6.1% on VDD and 8.0% on VSS with one feed point per M9 strap
under each bump. The drop was broad, 10 to 25 mV over the whole core, so the
M8 and M9 mesh went from 1.6 um straps every 10 um to 1.8 um every 5.6 um (the
deck allows 2 um), and each bump now feeds its straps along the whole pad,
240 and 256 feed points in all.

::

   drop/VDD: 3.2484 % (at most 2.4), 20.5 mV at u_solver.g_record[0].u_record.u_macro
   drop/VSS: 3.0178 % (at most 2.4), 19 mV at u_solver.g_record[1].u_record.u_macro

The rest of the core then lay at 3 to 8 mV, and the two-port macros stood out:
each draws about 6.6 mW on an 8.4 um width, fed from two M5 straps a net with
single cuts from M6. They now get a grid of their own, M5 every 0.72 um and M6
every 1.08 um, connected up to M7. Their pins face the logic, and the edge pins
sit north of them, so no signal needs those M6 tracks. We judged the variants
with our shift IR script's grid step fed with run 09's instance powers (it
reproduces run 08's sign-off figures exactly from run 08's powers):

.. list-table::
   :header-rows: 1

   * - Grid over the two-port macros
     - VDD
     - VSS
     - Router violations
   * - core grid only (run 09 sign-off)
     - 3.25%
     - 3.02%
     - 0
   * - M5 every 1.08 um
     - 2.80%
     - 2.28%
     - 0
   * - M5 0.216 um wide every 1.08 um, M6 every 1.08 um
     - not read
     - not read
     - 3,817 (via enclosures short to the macro pins)
   * - M5 every 1.08 um, M6 every 1.08 um
     - 2.29%
     - 1.77%
     - 0
   * - M5 every 0.72 um, M6 0.416 um every 1.08 um (kept)
     - 2.24%
     - 1.88%
     - 0

These are estimates. The sign-off figure of the kept grid is in run 10.

Configuration entries
---------------------

The run confirmed the scan, latch and unread-input entries: equiv, rtl and
structure passed, and gate-level simulation passed all 24 items, with
``test=resets`` flushing the 16 chains on the netlist. Crossings failed two
items in mode mbist: the BIST functional reset clears the core-side stages of
the synchronizers, which now stand under ``gated_by``, and chain 2 ends on a
flop of the AHB slave that drives ``scan_out[2]``, a scan-only path now listed
as such.

Passed in this run: lock, rebuilt, placement, size, design, grid, lvs, equiv,
coverage, macros, bench, parasitics, electrical, slack (all modes and
corners), corners, power, routing, gatesim, rtl, drc (107 of 532 windows),
mutants, clocks, constrained and goals; their pending rows had to go.
Exceptions and sdc failed on mode shift, whose constraints were edited while
the run was under way (the functional inputs' budget and its port entry), so
those two items are judged again in run 10. The exception audit of mode shift
took 48 minutes on one core with the D checks disabled instance by instance,
against 20 for func; the constraints now name the library cells instead.
