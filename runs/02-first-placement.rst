Run 02: first placement at LANES = 4
====================================

The first netlist (LANES = 4, 174,800 cells, RTL between commits ``d1f6636``
and ``beb815b``) went through floorplan, power grid, scan-flop swap and
global and detailed placement with the plan's floorplan: four lane stripes,
banks stacked four high from the south edge, records at the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 360.8 x 241.9 um
   * - Utilization at the floorplan / after placement
     - 62.1% / 66.7%
   * - Placed instances (taps included)
     - 198,422
   * - Global placement overflow
     - 0.098
   * - core_clk WNS / TNS at SS, ideal clocks
     - -376 ps / -38.96 ns, 942 endpoints
   * - tck WNS
     - -2273 ps

Diagnosis
---------

- The tck and hclk figures were not real paths. Synthesis had mapped the clock
  mux to a cell with a redundant term, so case analysis on ``test_mode`` did
  not cut ``tck`` off and every core flop saw both clocks ("register/latch
  pins with multiple clocks" in the floorplan log). The mux is now built from
  kit cells that synthesis leaves alone (commit ``585748d``).
- The core_clk misses are RTL paths:

  ===========  =====  ===================================================
  Slack (ps)   Cells  Path
  ===========  =====  ===================================================
  -376         23     track manager origin to lane-overlap flags
  -372         25     solver context to retire decision
  -338         18     AHB status snapshot to the active-slot count
  -245         24     lane job track to accumulator read
  -181         19     ``evt_valid`` to the event buffer's ready and count
  -178         --     solver divider digits to context
  -110         25     match stage age table to dispatch queue
  ===========  =====  ===================================================

  Each unit's paths went back to the RTL with a fix each (pipelined overlap
  test, registered decisions, count after the crossing, input register ahead
  of the buffer's ready logic).

- At 174,800 cells the block is past what sign-off can run on one machine,
  which led to LANES = 2 (run 01).

Not checked: hold, since no clock tree was built.
