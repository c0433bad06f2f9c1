Run 20: clock gating of the enabled registers
=============================================

Release 1.0 (run 18) drew 141.2 mW at SS on the workload run, and its registers
and their clock tree drew 34 of the 41.5 mW of logic. Of the 24,769 registers,
15,294 had an enable and held their value almost every cycle (0.018 toggles a
cycle on average, 91% of them less than once in 20 cycles), while their clock
pins toggled at 1.2 GHz and 10,911 of them took D from an AO32x1 feedback mux.
The cause is free-running clocks on registers that hold. The remedy is to gate
them, as the specification's Clock gating section plans.

Synthesis
---------

A trial synthesis with gating on gave 62 gates for 363 bits, all of them in
the hclk domain. The root nets ``clk_g0`` to ``clk_g2`` were held with
``dont_touch`` so that the shift constraints could find the root mux outputs
by net name, and a gate cannot be put into a held net. The shift constraints
now name the mux output pins (``u_root_g0.u_mux/Y``), and the nets are free.
A second trial with no bound on the bits behind a gate split each enable into
gates of 5 or 6 bits (1,787 gates). With at most 64 bits a gate, the build
below has 380 gates. 2,900 bits keep their mux because synthesis judged their
enable late, and 47 sit in sets under 4 bits.

.. list-table:: Synthesized netlist (``build/synth``)
   :header-rows: 1

   * - Item
     - Release 1.0
     - Gated
   * - Cells
     - 105,270
     - 92,228
   * - Area, macros included (um2)
     - 29,318
     - 28,090
   * - Registers
     - 24,750
     - 24,750
   * - AO32x1
     - 18,805
     - 12,666
   * - Inverters
     - 20,556
     - 16,829
   * - Clock gates
     - 32
     - 412
   * - Bits behind a gate
     - 5,216
     - 15,119

What went is 6,139 feedback muxes, 3,727 inverters and some 3,200 other
cells of the enable logic. No register went. The synthesized netlist is
equal to the RTL (``make equiv``, with the gates' hints and
``clock_gates: as_enables``), and so is the routed one (``make
equiv-routed``).

Synthesis ties each inferred gate's SE low. The scan swap joins all 380 to
``scan_en`` (``Scan swap: 380 clock gate test inputs joined to scan_en``).

Layout
------

The floorplan scripts, macro placement and M7 bands are those of release
1.0. At the
clock tree the builder made 1,729 clock buffers (885 in release 1.0) and the
register skew read 52 ps at SS from placement parasitics. Hold repair added
4,995 cells where release 1.0 needed 2,597, mostly on scan paths. Cell area at
the clock tree was 17,335 um2 (18,400 in release 1.0).

Two faults showed in the first sign-off of the routed block (``--only``
slack, electrical, power, placement):

- 134 SE pins were over the 320 ps slew limit at SS (405 ps at worst). The
  timing repair after the tree took buffers out of the scan_en tree, which the
  functional constraints hold at 0, so it saw no transition there, and an
  INVx4 was left driving 84 SE pins. The design rules are now repaired again
  after timing repair with ``test_mode`` and ``scan_en`` free. The first try,
  ahead of timing repair, was undone by it.
- One hold miss of 0.8 ps at FF on ``scan_in[14]``, which the ECO stage had
  read at +0.47 ps. The ECO stage's hold margin is now 3 ps.

The register-file grids were changed at the same time (run 23), so that
every macro supply rail gets its via.

Two more faults showed in the own checks of that layout:

- The outline had shrunk to 266.3 x 178.9 um, because the flow sized the core
  at 62% utilization of the smaller gated netlist. The die and core of
  release 1.0 are now given outright (``DIE_AREA``, ``CORE_AREA``), and the
  floorplan check holds the die to release 1.0's.
- With the new placement the pin placer moved 252 of the 339 abstract items
  against release 1.0's table. Every signal pin is now placed from that table
  before the pin placer runs, and the hand-off check finds the abstract equal
  to release 1.0's.

The layout with release 1.0's die but pins still free read a core_clk skew
of 61.0 ps at SS, 1 ps over the limit. The final layout, with the pins in
place, reads 43.5 ps. Nothing was changed for skew alone, so the margin rests
on this one layout.

Results
-------

The figures are from run 24 (``signoff run --only
placement,power,slack,routing,size,constrained,exceptions,goals --record``)
and the project's own checks on the layout of commit ``146241f``. The
per-group power split is ``scripts/power_groups.py`` on the power check's
instance table, and release 1.0's split comes from run 18's table.

.. list-table:: Power at SS on the workload run (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
   * - Macros, from their views
     - 66.7
     - 66.7
   * - Macros, the limits' figures
     - 33.0
     - 33.0
   * - Registers
     - 24.0
     - 14.9
   * - Clock tree and gates
     - 10.4
     - 7.5
   * - Other logic
     - 7.1
     - 6.0
   * - Hold buffers
     - 0.0
     - 0.1
   * - Total
     - 141.2
     - 128.2

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cell area (sign-off placement figure)
     - 18,453.8 um2
     - 17,264.5 um2
   * - Logic cells
     - 119,539
     - 107,094
   * - Worst setup, every mode and corner
     - +35.4 ps
     - +29.0 ps (``upd_ready`` at SS)
   * - Worst hold, every mode and corner
     - +3.4 ps
     - +6.0 ps (at FF)
   * - Register skew, core_clk SS
     - 32.4 ps
     - 43.5 ps
   * - Stagger, least (FF)
     - 310.8 ps
     - 318.1 ps
   * - Hold cells, share of cell area
     - 1.92%
     - 2.35%
   * - SLVT share of logic cells
     - 3.8%
     - 3.4%
   * - Gates below exactly one root
     - 32 of 32
     - 412 of 412

The skew grew by 11 ps with the gated branches and stays 16 ps inside the
limit. The registers draw 9.1 mW less. The clock tree and gates draw 2.9 mW
less, although the tree has twice the buffers, because the leaves behind a
closed gate stand still. The power goal of 130 mW is met with 1.8 mW to
spare, and the cell-area goal of 17,600 um2 with 336 um2. No RTL enables
were added.

Not checked here
----------------

- The figures above come from a partial sign-off run. The whole run on this
  layout is the release run 25.
- The capture hold misses of the new layout are repaired in the ECO stage
  (run 22).
