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

The floorplan, pins, macros and M7 bands are those of release 1.0. At the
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

Results
-------

The figures are from ``signoff run --only
slack,clocks,electrical,power,placement,goals,routing`` on commit
``8939800`` (``build/so-dev2``) and from the project's own checks on the same
layout. The per-group power split is ``scripts/power_groups.py`` on the power
check's instance table. Release 1.0's split comes from run 18's table.

.. list-table:: Power at SS on the workload run (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Gated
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
     - 8.1
   * - Other logic
     - 7.1
     - 6.2
   * - Hold buffers
     - 0.0
     - 0.1
   * - Total
     - 141.2
     - 129.1

.. list-table:: Layout checks
   :header-rows: 1

   * - Check
     - Release 1.0
     - Gated
   * - Setup slack, func SS (flow's timing)
     - +35.4 ps
     - +13.9 ps
   * - Hold slack, FF (flow's timing)
     - +3.4 ps
     - +6.4 ps
   * - Register skew, core_clk SS
     - 32.4 ps
     - 45.6 ps
   * - Stagger, least (FF)
     - 310.8 ps
     - 310.3 ps
   * - Hold cells, share of cell area
     - 1.92%
     - 2.26%
   * - SLVT share of logic cells
     - 3.8%
     - 4.0%
   * - Gates below exactly one root
     - 32 of 32
     - 412 of 412

Release 1.0's figures are from its own check logs. The skew grew by 13 ps
with the gated branches, and stays 14 ps inside the limit. The registers
draw 9.1 mW less. The clock tree and gates draw 2.3 mW less,
although the tree has twice the buffers, because the leaves behind a closed
gate stand still. The goal of 130 mW is met with 0.9 mW to spare. No RTL
enables were added.

Not checked here
----------------

- Power and the figures above come from partial sign-off runs. The whole
  run on the final layout is run 24.
- The capture hold misses of the new layout are repaired in the ECO stage
  (run 22).
