Kinneret-EFT integration notes
==============================

Kinneret-EFT is handed to the chip as one flat hard block, ``kinneret_eft``,
in ASAP7. It routes its signals on M2 to M7, carries its own power mesh on M8
and M9, and leaves a third of the M7 tracks over it free for the top. Events
enter on the west edge, track updates leave on the east edge, and the AHB,
JTAG, scan, clock and reset pins stand on the north edge. The south edge has
no pins.

These notes are written for the team that places the block in the chip and
for the test engineers. Unless a line names another run or make target, a
figure comes from the routed layout of commit ``69a5b6a``
(``build/flow/final.def``), which the full sign-off run 11 passed. What each
port does is given in the interface note, and the function in the
specification. Neither is repeated here.

Release 1.3
-----------

Release 1.3 is release 1.2 with one functional change made on metal alone.
The HOLD bit, STATUS (0x028) bit 25, reads 1 once the hazard unit of either
lane has held batch closes. It is cleared by the core functional reset, which
a memory BIST run also applies, and not by ``hresetn`` alone. In release 1.2
the bit is reserved and reads 0. When a STATUS read first shows HOLD is given
in the specification, section "Configuration and status registers". The
change goes in as described under Metal-only ECO below. For the
top, the changes are these:

- No pin and no abstract change. The revision changes M2 to M6 and V1 to V5
  inside the block, adds, removes, resizes and moves no cell, and leaves the
  pins, the M7 bands and the M8 and M9 grid as they are. The revision's
  sign-off holds the pins, their order and the outline against release 1.2's
  final DEF. The revision's abstract is byte for byte that of release 1.2,
  and ``make handoff-check REVISION=close_hold`` compares it with release
  1.0's table: 339 items, none differs (38 of 38, run 43). The top keeps the abstract it has.
- The hand-off views are written again from the revision (``make handoff
  REVISION=close_hold``, in ``build/rev-close_hold/handoff/``). The GDS, the
  routed netlist, the SPEF and the three Liberty models change and are
  handed over again.
- At the ports only ``hrdata[25]`` changes function. Against the patched
  RTL, release 1.2's synthesized netlist was proved equal at every other
  output and macro pin.
- Software that checked STATUS bit 25 as a reserved 0 must now accept HOLD
  there.

The models give ``hrdata[25]`` two arcs from the rising edge of ``hclk``,
like every other ``hrdata`` bit. The table gives both, each as the larger
of rise and fall, read from the model's tables at zero clock transition and
4 fF. In release 1.2 the longest arc of any ``hrdata`` bit is
``hrdata[19]``'s, 753.6 ps at SS, 501.6 ps at TT and 363.1 ps at FF.

.. list-table:: ``hrdata[25]`` from ``hclk`` in the Liberty models (ps)
   :header-rows: 1

   * - Corner
     - Release 1.2, shorter arc
     - Release 1.2, longer arc
     - Release 1.3, shorter arc
     - Release 1.3, longer arc
   * - SS
     - 401.7
     - 743.7
     - 422.4
     - 788.0
   * - TT
     - 268.9
     - 495.3
     - 281.0
     - 524.7
   * - FF
     - 194.8
     - 357.6
     - 201.4
     - 377.9

Release 1.2's figures come from ``make handoff`` on the layout of
``b6479d2``, and release 1.3's from ``make handoff REVISION=close_hold`` on
the revision built on it. The bit now comes from the new status register
through spare gates, so its arcs grew by 3 to 6% (44.3 ps on the longer arc
at SS), and ``hrdata[25]`` is now the slowest ``hrdata`` bit at every
corner. In the revision's sign-off,
``hrdata[25]`` keeps 913.4 ps of setup slack at SS and 87.3 ps of hold slack
at FF against its port budget (run 41, func mode).

The change uses 63 spares: 5 flops and 58 gates (NOR2 15, NAND2 11, OAI21 9,
BUFx4 9, AOI21 6, INV 6, AO22 2). By region, the AHB slave takes 18, lane 0
22, lane 1 9, and the hazard units of lanes 0 and 1 take 12 and 2. The flops
hold the five new registers and keep their spare names, clock groups and
chain positions:

.. list-table:: Spare flops in use
   :header-rows: 1

   * - Register
     - Spare
     - Clock
     - Chain
     - Position
   * - ``g_lane[0].u_lane.u_hazard.close_held``
     - ``spare_hazard0_6_flop``
     - G0
     - 4
     - 530
   * - ``g_lane[1].u_lane.u_hazard.close_held``
     - ``spare_hazard1_0_flop``
     - G1
     - 12
     - 1,545
   * - ``u_ahb.snap_bus[46]``
     - ``spare_ahb_7_flop``
     - G0
     - 6
     - 1,103
   * - ``u_ahb.snap_fields[14]``
     - ``spare_ahb_3_flop``
     - H
     - 2
     - 1,246
   * - ``u_ahb.status_hold``
     - ``spare_ahb_8_flop``
     - H
     - 2
     - 1,233

The revision's chain-order description (``make chain-order
REVISION=close_hold``) lists these flops under their registers, at the
positions above. The revision's spare table (``kinneret_eft_spares.tsv`` in
its hand-off views, kept as ``handoff/close_hold/spares.tsv``) says in its
``holds`` column which register or net each of the 63 takes, and lists the
other 2,217 spares as free for a later change. The hand-off check
fails on a used spare that the table lists as free.

The chains keep their cells, so their lengths are unchanged. Note that a free
spare flop has its D input tied low, so a test pattern of release 1.2
expects 0 after capture at these five positions. In release 1.3 they capture
logic, so capture patterns must be generated again from the revision's
netlist. The revision's capture mask is empty (run 43).

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers and a metal-only ECO stage
(specification, section "Spare cells and metal-only ECO"), on release 1.0's
outline. For the top, the changes are these:

- The abstract is unchanged (``make handoff-check``, 339 items against release
  1.0's table). A metal-only ECO of the block changes V1 and M2 to M6 alone,
  so it never changes the abstract, the pins, the M7 bands or the M8 and M9
  grid, and the top needs no new abstract for it. The block's own timing
  views and SPEF change with such an ECO and are handed over again.
- The block holds 152 clusters of spare cells, 2,280 cells in all. Their
  table (``kinneret_eft_spares.tsv`` in the hand-off views) gives each spare's
  master, region, place and, for a flop, its clock group. Spare flops stand in
  the scan chains, so the chain-order description counts them (24,822 flops,
  16 chains of 1,551 to 1,552): a test program of release 1.1 does not fit
  release 1.2's chains.
- A spare flop that an ECO uses keeps its chain position and its name, so the
  chain-order description stays valid after a metal-only ECO; the ECO record
  names the register each used flop now holds.
- The capture mask is empty (``handoff/capture_mask.tsv``). The first
  layout of this release left one capture hold miss after the ECO stage's
  repair (``u_ahb.seed_store[4][8]`` from ``hwdata[8]``, -2.23 ps at FF),
  because the hold cells of its seven neighbours took load off their shared
  net; a second repair round on the routed layout now mends such misses,
  and that endpoint has +4.00 ps at FF and +7.80 ps at SS (run 35).
- Power, IR drop and timing at the ports are given in the README's table for
  release 1.2; the rules below still apply.

Release 1.1
-----------

Release 1.1 gates the clocks of the registers that hold, and is placed and
routed again on release 1.0's outline. For the top, the changes are these:

- The abstract is unchanged. ``make handoff-check`` compares the new LEF with
  a table of release 1.0's (``handoff/abstract_release_1.0.tsv``, written by
  ``scripts/abstract_table.py`` from the 1.0 abstract): outline, origin,
  every pin shape and every obstruction are equal (339 items, 0 differ).
  The signal pins are placed from that table, so they cannot drift.
- Power at SS on the workload run is 128.2 mW, against 141.2 mW (run 24).
  The macros' share is unchanged at 99.7 mW. The logic draws 28.5 mW, of
  which registers 14.9, clock tree and gates 7.5, other logic 6.0 and hold
  buffers 0.1.
- Static IR drop (``doc/ir_results.rst``): functional 2.14% on VDD and 1.61%
  on VSS at 1.0 times the load (release 1.0: 2.25% and 1.92%), at the same
  worst points as before. Shift drops 0.49% on VDD and
  0.44% on VSS at 1.25 times the load. Every gate is open in shift, so
  every register still toggles, and the 412 gates add 0.08 mW of their own.
  The shift load is 24.7 mW against 27.3 mW, because the netlist has some
  12,000 fewer cells (the feedback muxes and inverters that the gates
  replaced).
- The timing at the ports still follows the budgets below. The worst port
  hold is now ``scan_in[15]``, +6.2 ps at FF with the board driver (run 24).
  Timed without the driver, as the Liberty models are, the worst functional
  hold at the inputs is -13.7 ps at SS, -10.4 ps at TT and -5.9 ps at FF
  (release 1.0: -4.7, -7.3 and -6.2 ps), so the rule on input drivers below
  matters more than before.
- The ECO stage repairs capture hold, and the capture mask is empty.
- Every inferred clock gate takes ``scan_en`` as its test enable (see Test
  modes).

The tables below were measured on release 1.0's layout (run 11) unless they
name another run. The outline, pins, bands and supply are the same in
release 1.1.

Outline and pins
----------------

The outline follows the synthesized area at 62% starting utilization with a
3:2 aspect (specification, section "Floorplan"). The core keeps a 2 um margin
to the die, rounded up to the site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Die
     - 271.879 x 182.595 um (49,643.7 um2), origin at the south-west corner
     - final DEF, run 11
   * - Core
     - 267.786 x 178.200 um (47,719.5 um2), from (2.052, 2.160) to
       (269.838, 180.360) um
     - rows of the final DEF, run 11
   * - Utilization at the floorplan
     - 62.2%, cells as synthesized and macros over the core
     - ``make check-floorplan``

Pins are placed by port name. Event pins go on the west edge and update pins
on the east edge, in both cases at least 4 um north of the register-file
macros that stand on those edges and 4 um clear of the north corners. On the
north edge the AHB pins take the western third, above the AHB slave, and the
JTAG pins the eastern third. Clocks, resets, test and scan pins take the
middle third.

Every signal pin is a 0.024 x 0.084 um shape that touches the die edge, on M4
on the west and east edges and on M5 on the north edge. The offsets below are
pin centres along the edge, measured from the south-west die corner (y on the
west and east edges, x on the north edge). Pins of a group stand 0.096 um
apart (two M4 or M5 tracks) or a multiple of that. The order of the bits
along an edge is the pin placer's and is not numeric (``evt_data[0]``,
``evt_data[10]``, ``evt_data[11]`` and so on), so the top should take each
pin's position from the block's LEF rather than from this table.

.. list-table:: Signal pins (final DEF, run 11)
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Layer
     - Offset (um)
     - Pitch (um)
   * - Event input
     - ``evt_data[56:0]``
     - west
     - M4
     - 128.940 to 134.316
     - 0.096
   * -
     - ``evt_ready``, ``evt_valid``
     - west
     - M4
     - 146.124, 146.316
     - 0.192
   * -
     - ``evt_data[63:57]`` (reserved, unread)
     - west
     - M4
     - 177.516 to 178.572
     - 0.096 and up
   * - Track updates
     - ``upd_data[127:0]``, ``upd_valid`` (164.556), ``upd_ready``
       (164.652)
     - east
     - M4
     - 140.652 to 178.572, in 25 groups
     - 0.096 and up
   * - AHB-Lite
     - ``hresetn`` (71.340), ``hsel``, ``haddr``, ``htrans[1]``,
       ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``,
       ``hreadyout``, ``hresp``
     - north
     - M5
     - 53.676 to 82.284
     - 0.096 and up
   * -
     - ``hclk``
     - north
     - M5
     - 89.580
     -
   * -
     - ``htrans[0]`` (unread)
     - north
     - M5
     - 0.780
     -
   * - Scan outputs
     - ``scan_out[15:0]``
     - north
     - M5
     - 90.636 to 92.076
     - 0.096
   * - Test control
     - ``test_mode``, ``scan_en``
     - north
     - M5
     - 103.500, 103.596
     - 0.096
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - north
     - M5
     - 103.788, 106.860
     -
   * - Scan inputs
     - ``scan_in[15:0]``
     - north
     - M5
     - 178.188 to 179.628
     - 0.096
   * - JTAG
     - ``tck``, ``tdi``, ``tdo``, ``tdo_en``, ``tms``, ``trst_n``, in that
       order
     - north
     - M5
     - 181.260 to 181.740
     - 0.096

The inputs ``evt_data[63:57]`` and ``htrans[0]`` are read by no logic (the
sign-off configuration lists them as unread), so the top may tie them.
``make check-floorplan`` holds every pin to its side.

Reserved M7 bands
-----------------

The top owns a third of the M7 tracks over the block for its sensor-to-host
wiring. We reserve vertical bands of 64 M7 tracks at a pitch of 192 tracks,
counted from the first M7 track, over the whole die height (specification,
section "Floorplan"). The floorplan script and ``scripts/m7_bands.py`` build
the bands by the same rule.

.. list-table:: M7 bands (final DEF, run 11)
   :header-rows: 1

   * - Item
     - Figure
   * - M7 track grid
     - vertical, 0.064 um pitch, first track at x = 0.016 um
   * - Band width
     - 64 tracks, 4.096 um
   * - Band pitch
     - 192 tracks, 12.288 um
   * - Band k (k = 0 to 22)
     - x from 12.288 k - 0.016 to 12.288 k + 4.080 um, from y = 0 to the
       north edge
   * - First band
     - 0 to 4.080 um, cut by the west die edge
   * - Last band
     - 270.320 to 271.856 um, 24 tracks, cut by the east die edge
   * - Tracks in the bands
     - 1,432 of 4,248

The top may run its own M7 wires north to south inside the bands, on the
block's M7 track grid, across the whole block. M6 below and M8 above carry the
block's own signals and power mesh over every band, so the top must make its
layer changes outside the outline. Outside the bands, M7 over the block holds
our signal wires and, in the middle of every gap between two bands, one VDD
and one VSS strap 0.544 um wide (``flow/pdn.tcl``). The top runs nothing of
its own there.

``make m7-bands`` reads every M7 wire, via landing and patch of our signal
nets in the routed DEF, and finds none inside a band:

::

   PASS m7_signal_bands 0 of 15576 signal shapes on M7 inside the 23 reserved bands of final.def

Our supply straps are held out of the bands by ``make check-floorplan``,
which reads the grid before routing. The routed DEF carries no blockage for
the bands, so the coordinates above are their only definition outside the
floorplan.

Supply
------

``VDD`` and ``VSS`` are pins on the block's M9 straps. Each net has 48 straps,
1.8 um wide, running the full core height from y = 2.151 to 180.369 um. The
straps of one net stand 5.6 um apart and the two nets alternate every 2.8 um,
with VSS centres from x = 3.052 to 266.252 um and VDD centres from 5.852 to
269.052 um (final DEF, run 11). ``flow/pdn.tcl`` draws them as M9 straps of
1.8 um with 1.0 um spacing at a 5.6 um pitch, and M8 carries the same mesh
east to west.

The IR results assume bumps at a 50 um pitch with 16 um pads, centred on the
die, VDD and VSS alternating in a checkerboard (``flow/bumps.tcl``). In block
coordinates that puts 24 bumps at x = 10.939 + 50 i and y = 16.297 + 50 j
(i = 0 to 5, j = 0 to 3):

.. list-table:: Bump nets by position (um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 10.939
     - 60.939
     - 110.939
     - 160.939
     - 210.939
     - 260.939
   * - 166.297
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 116.297
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 66.297
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 16.297
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Each bump feeds every M9 strap of its own net that lies wholly under its pad,
at one point every 1.8 um along the pad's height. That gives 8 points on each
of two or three straps per bump, and 240 feed points on VDD and 256 on VSS
from 12 bumps each (``signoff/power_sources.toml``, written by
``make power-sources``). Run 11's ``ir`` check solved the grid with ideal
supplies at exactly these points, and its ``rebuilt`` check found the committed
file equal to one rebuilt from the layout.

The block must therefore sit on the chip's bump grid so that its bumps land
at these positions with these nets. Elsewhere the IR results do not hold, and
the feed points and the ``ir`` check must be rerun. The drop from the chip's
supply to the bumps adds to the block's own, so the chip's IR limit is shared
between the two levels. The figures themselves, in functional and shift mode,
are given in ``doc/ir_results.rst``.

Clocks and port budgets
-----------------------

The three clocks enter at their own pins, and the block assumes no phase
relation between them.

.. list-table:: Clocks (``constraints/common.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Modes
   * - ``core_clk``
     - port
     - 0.833 ns (1.2 GHz)
     - 25 ps
     - 8 ps
     - func, mbist
   * - ``hclk``
     - port
     - 3.333 ns (300 MHz)
     - 25 ps
     - 8 ps
     - func, mbist
   * - ``tck``
     - port
     - 5.0 ns (200 MHz)
     - 100 ps
     - 8 ps
     - every mode
   * - ``shift_clk0`` to ``shift_clk2``
     - generated from ``tck`` at the group roots
     - 5.0 ns
     - 100 ps
     - 8 ps
     - shift

Timing is signed off at SS, TT and FF with 5% OCV on cells and wires, and 10%
on the SRAM macros, whose views are typical only.

Reference point of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget is counted from the mean arrival of the clock at the block's
own registers, not from the clock pin. The constraints hang each port's
delays on the register whose clock latency is nearest the mean over all
registers of that clock, so the 330 ps of the event input begin when
``core_clk`` reaches the average register inside the block. Run 11's clocks
check gives that mean arrival, measured from the ideal edge at the clock pin
and including the driver that the constraints put on the pin:

.. list-table:: Mean clock arrival at the registers (run 11, ps)
   :header-rows: 1

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - ``core_clk``
     - func, mbist
     - 353.6
     - 250.6
     - 193.2
   * - ``hclk``
     - func, mbist
     - 136.8
     - 98.9
     - 77.7
   * - ``tck`` (TAP and chain-head latches)
     - every mode
     - 420.3
     - 305.5
     - 239.9
   * - ``shift_clk2`` (G2)
     - shift
     - 411.5
     - 303.7
     - 244.6
   * - ``shift_clk1`` (G1)
     - shift
     - 1,071.1
     - 740.1
     - 556.9
   * - ``shift_clk0`` (G0 and the hclk root)
     - shift
     - 1,697.9
     - 1,156.3
     - 859.0

The registers on the ports stay close to that mean. In run 11 the 1,117
``core_clk`` port registers lie within 14.6 ps (SS) and 16.2 ps (FF) of it, the
372 ``hclk`` port registers within 3.0 ps and the 27 ``tck`` port registers
within 12.1 ps. Core-domain skew is 32.4 ps at SS and 33.6 ps at FF
(``make check-clocks``).

For the top this means that its registers on an interface should be clocked
at the block's mean arrival, that is about 354 ps after ``core_clk`` at the
block's pin at SS and 193 ps at FF. Balanced that way, the top gets the whole
budget. A top register clocked earlier than the block's mean arrival gains the
difference for setup and must add it as delay for hold, and one clocked later
loses it from setup.

Budgets
~~~~~~~

The maximum delay is the part of the period that the top may use outside the
block. The minimum is the external delay that the block's hold checks assume,
0 ns at the mean arrival in every case. For an input, the top's data must not
change at the pin before the block's mean clock arrival. For an output, the
block only guarantees that the pin holds its value until that same instant, so
the top's capturing register must meet its own hold time by then. The last two
columns give what run 11 left inside the block: the worst slack of any path
from or to the ports, setup at SS and hold at FF. Mode mbist reads the same
figures as mode func.

.. list-table:: Port budgets (``constraints/common.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - ``evt_valid``, ``evt_data``
     - in
     - ``core_clk``
     - 330 ps
     - 0
     - +223.0
     - +20.5
   * - ``evt_ready``
     - out
     - ``core_clk``
     - 330 ps
     - 0
     - +241.3
     - +76.3
   * - ``upd_ready``
     - in
     - ``core_clk``
     - 420 ps
     - 0
     - +43.5
     - +17.7
   * - ``upd_valid``, ``upd_data``
     - out
     - ``core_clk``
     - 420 ps
     - 0
     - +146.4
     - +61.3
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - in
     - ``hclk``
     - 1.8 ns
     - 0
     - +520.0
     - +9.2
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - 1.8 ns
     - 0
     - +924.7
     - +69.6
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - 2.0 ns
     - 0
     - +2,459.0
     - +10.6
   * - ``tdo``, ``tdo_en``
     - out
     - ``tck``, launched on the falling edge
     - 2.0 ns
     - 0
     - +259.0
     - +2,544.1
   * - ``scan_in``
     - in
     - ``tck``
     - 2.0 ns
     - 0
     - +207.5
     - +3.4
   * - ``scan_out``, mode shift
     - out
     - ``tck``
     - 2.0 ns
     - 0
     - +1,224.1
     - +84.3
   * - ``scan_out``, modes func and mbist
     - out
     - ``core_clk``
     - 420 ps
     - 0
     - +109.7
     - +66.4

Note that ``scan_in`` has 3.4 ps of hold margin at FF, the smallest of the
whole block, so the tester must hold each scan bit until the mean ``tck``
arrival. In the functional modes nothing samples ``scan_out``, which is timed
there against ``core_clk`` only so that the chain tails have a budget.

The other inputs have no budget against a clock:

- ``core_rst_n`` is asserted at any time. Its path to the first synchronizer
  stage is bounded to 833 ps, with no hold check (slack +694.3 ps at SS).
- ``trst_n`` clears the TAP asynchronously. Its path is bounded to 3.0 ns with
  no removal check, so it must rise while ``tck`` is idle.
- ``test_mode`` and ``scan_en`` are held by case analysis in every mode, and a
  change of either is not timed (see Test control).

Note that ``hresetn`` is timed as an AHB input and must be synchronous to
``hclk``, because the block uses it without a synchronizer in the ``hclk``
domain.

Every budget assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on
each output. A heavier load on an output comes out of the top's share. The
hold slacks above include that driver's own delay. Timed without it, as the
Liberty models of the hand-off views are, the worst functional hold at the
inputs is -4.7 ps at SS, -6.2 ps at FF and -7.3 ps at TT (``make handoff``),
so the top must drive every input through a cell at least as slow as
``BUFx2_ASAP7_75t_R``, or add the same delay in front of the pin. In mode
shift the tester holds the functional inputs still and does not strobe the
functional outputs.

Resets
------

Each reset must be held for its minimum length with the named clocks running,
because the functional resets act synchronously.

.. list-table:: Resets (specification, section "Clocks, resets and modes")
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum length
     - Release
   * - ``core_rst_n``
     - asserted asynchronously, then a two-flop synchronizer on ``core_clk``
       and a synchronous reset of the core domain
     - 4 ``core_clk`` and 4 ``hclk`` rising edges
     - at any time
   * - ``hresetn``
     - synchronous to ``hclk``, as AMBA releases it
     - 1 ``hclk`` rising edge, and 4 ``core_clk`` rising edges for the
       crossings
     - within the AHB input budget
   * - ``trst_n``
     - asynchronous reset of the TAP (five ``tck`` edges with ``tms`` high
       also reset it)
     - any
     - while ``tck`` is idle

At power-up we expect the following sequence:

#. Hold ``core_rst_n``, ``hresetn`` and ``trst_n`` low, with ``test_mode``
   and ``scan_en`` low.
#. Start ``core_clk`` and ``hclk``, and keep the resets low for their minimum
   lengths. ``tck`` may stay stopped.
#. Release ``trst_n`` with ``tck`` idle, then ``core_rst_n`` and ``hresetn``
   in either order.
#. ID and the configuration registers answer from the first ``hclk`` cycle
   after ``hresetn`` rises. Word accesses of SEED, RETIRE, STATUS and ACTIVE*
   end in ERROR until the crossings have left reset, a few ``hclk`` cycles
   after the later of the two releases (interface note, section "AHB-Lite
   slave").
#. ``evt_ready`` rises once the configuration copy has reached the core
   (STATUS bit 24). The host then configures the block and writes seeds.

A reset of one domain alone clears both sides of every crossing between
``core_clk`` and ``hclk``, so the seed queue empties, pending handshakes are
dropped and the configuration is sent to the core again.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Core domain
     - AHB slave
     - At the ports
   * - ``core_rst_n``
     - every track, buffered event, open batch and waiting update word is
       lost
     - the register file keeps its values and sends them again
     - ``evt_ready`` and ``upd_valid`` fall a few ``core_clk`` edges after
       ``core_rst_n`` (interface note, sections "Event input" and "Track
       updates"). Word accesses of SEED, RETIRE, STATUS and ACTIVE* end in
       ERROR during the reset and for about 4 ``hclk`` cycles after.
   * - ``hresetn``
     - keeps its tracks, and takes the register file's reset values when
       they arrive
     - the register file returns to its reset values
     - ``evt_ready`` is low until the values arrive. Accesses that need the
       core end in ERROR for about 7 ``hclk`` cycles after a one-cycle reset.
   * - ``trst_n``
     - unaffected, and a memory BIST run in progress continues to its end
     - unaffected
     - ``tdo_en`` is low. The BIST request is cleared and no run starts.

While ``test_mode`` is high both functional resets are held inactive. The
testbench run ``test=resets`` applies each reset alone and both together at
their minimum lengths, at random phases and in mid-traffic, with an access in
the first ``hclk`` cycle after release, on the RTL and the netlists (run 11,
``bench`` and ``gatesim``).

Test control
------------

Test modes
~~~~~~~~~~

Two static pins select the mode. ``test_mode`` switches every scan flop's
clock root from ``core_clk`` or ``hclk`` to ``tck``, holds the functional
resets inactive and holds the macros' chip and write enables low. ``scan_en``
shifts the chains and staggers the group clocks.

Synthesis puts a clock gate on every register enable of 4 bits or more (380
gates) and the RTL places 32 more on the track accumulators. The inferred
gates take ``scan_en`` as their test enable, so they are open while the
chains shift and follow their enables in capture and in the functional
modes. The RTL's 32 gates take ``test_mode``, so in capture their registers
load on every pulse. The test program must therefore expect a capture into a
gated register only where its enable was true in the loaded pattern.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Needs
     - Signed off
   * - func
     - 0
     - 0
     - ``core_clk`` at up to 1.2 GHz, ``hclk`` at up to 300 MHz, ``tck`` at
       up to 200 MHz when the TAP is used
     - yes
   * - shift
     - 1
     - 1
     - ``tck`` at up to 200 MHz. ``core_clk`` and ``hclk`` reach no register
       and may be stopped. Functional inputs held still.
     - yes
   * - mbist
     - 0
     - 0
     - ``core_clk`` at up to 1.2 GHz, ``hclk`` running, ``core_rst_n`` and
       ``hresetn`` high, the TAP on ``tck``
     - yes
   * - capture
     - 1
     - 0
     - every group on undelayed ``tck``
     - no (see Capture)

The clock root muxes are plain AND-OR cells, not glitch-free switches, so
``test_mode`` may change only while ``core_clk``, ``hclk`` and ``tck`` are
low. The stagger muxes are built the same way, so ``scan_en`` may change only
while ``tck`` and both of its delayed copies are low. G0's registers see each
``tck`` edge about 1.29 ns after G2's at SS (run 11's mean arrivals), so
``scan_en`` changes with ``tck`` stopped low. Neither switch is timed in any
sign-off mode, since each pin is held by case analysis there.

After a change of either pin the clocks stay low for at least 2.5 ns before
their next rising edge (specification, section "Scan"). ``make
test-pin-settle`` measures on the final layout how late the new value reaches
its loads, from the port with a ``BUFx2_ASAP7_75t_R`` driver and the late
derate of the other modes, and holds it to 2.3 ns (the quiet time less
100 ps of SE setup and the 100 ps uncertainty of ``tck``). On release 1.1's
layout (run 29):

.. list-table::
   :header-rows: 1

   * - Pin
     - Loads
     - Latest at SS
     - Latest at FF
   * - ``scan_en``
     - SE of 24,670 scan flops and 380 inferred clock gates, the selects of
       the two stagger muxes
     - 1,743.6 ps (a lane 0 bank's BIST register, at the end of the
       ``scan_en`` tree)
     - 839.2 ps
   * - ``test_mode``
     - SE of the 32 RTL clock gates, the chip and write enables of the 14
       macros, the D pins of 124 registers, and the selects of the four root
       muxes
     - 514.4 ps (a record macro's read enable)
     - 255.8 ps

So the tester leaves at least 1.75 ns at SS between a change of ``scan_en``
and the next rising edge of ``tck`` at the port, which the 2.5 ns quiet time
covers. A running ``tck`` does not leave that time: after its falling edge,
G0's delayed copy stays high for about 1.4 ns at SS, and the next rising edge
comes 2.5 ns after the fall, so ``tck`` is stopped low for the change.

Shift groups and stagger
~~~~~~~~~~~~~~~~~~~~~~~~

The scan flops are split into three shift groups by floorplan region, each on
a root of its own, so that their shift current is spread in time. In shift G2
takes ``tck`` directly, G1 takes it through one stagger delay, and G0 through
two. The ``hclk`` root (H) runs from G0's branch in test mode.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Scan flops
   * - G2
     - solver, track manager, update output
     - 6,313
   * - G1
     - lane 1, memory BIST controller
     - 5,915
   * - G0
     - event buffer, match stage, reset synchronizers, lane 0
     - 11,923
   * - H
     - AHB slave, clocked with G0 in shift
     - 519

The flop counts come from the chain-order description (``make chain-order``).
``make check-clocks`` measures the stagger from the last register of one group
to the first register of the next, against a limit of 200 ps at every corner:

.. list-table:: Stagger (``make check-clocks``)
   :header-rows: 1

   * - Step
     - SS
     - FF
   * - G2 to G1
     - 702.5 ps
     - 312.8 ps
   * - G1 to G0
     - 660.8 ps
     - 310.8 ps

Skew within each group is 28.2 ps at most in shift, against the 60 ps limit.

Scan chains
~~~~~~~~~~~

There are 16 chains. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and
every chain starts with a lock-up latch on undelayed ``tck``. The chains are
ordered by placement and cross a group only through a further lock-up latch
clocked like the launching flop, which happens three times. That makes 19
latches (run 07, and the sign-off ``structure`` check of run 11). The latches
hold no bit of their own, so a chain shifts in exactly as many ``tck`` cycles
as it has flops: 1,542, or 1,541 on chains 3 and 8. A full load or unload at
200 MHz therefore takes 1,542 cycles, 7.71 us.

.. list-table:: Chains (chain-order description, ``make chain-order``)
   :header-rows: 1

   * - Chain
     - Flops
     - Head group
     - Tail group
     - Group change
     - ``scan_in`` to ``scan_out``
   * - 0
     - 1,542
     - G2
     - G2
     -
     - same
   * - 1
     - 1,542
     - G2
     - G1
     - G1 from position 146
     - same
   * - 2
     - 1,542
     - G0
     - H
     - H from position 1,023
     - same
   * - 3
     - 1,541
     - G2
     - G2
     -
     - inverted
   * - 4 to 7
     - 1,542
     - G0
     - G0
     -
     - same
   * - 8
     - 1,541
     - G0
     - G0
     -
     - inverted
   * - 9
     - 1,542
     - G0
     - G0
     -
     - same
   * - 10
     - 1,542
     - G2
     - G2
     -
     - same
   * - 11
     - 1,542
     - G1
     - G0
     - G0 from position 1,435
     - same
   * - 12
     - 1,542
     - G2
     - G2
     -
     - same
   * - 13
     - 1,542
     - G1
     - G1
     -
     - same
   * - 14
     - 1,542
     - G0
     - G0
     -
     - same
   * - 15
     - 1,542
     - G1
     - G1
     -
     - same

``make chain-flush`` shifts every chain of the final netlist end to end and
compares all 24,670 cells in place against the description over 8 cycles,
with no mismatch. The simulation runs without delays, and shift timing rests
on run 11's slack check in mode shift.

Reading a scan dump
~~~~~~~~~~~~~~~~~~~

The chain-order description (``handoff/chain_order.tsv``) has one row per
scan cell, written from the final layout. Run 11's ``rebuilt`` check found
the committed file equal to one rebuilt from the layout.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``chain``
     - chain number N, the index of ``scan_in`` and ``scan_out``
   * - ``position``
     - 0 for the cell next to ``scan_in``, up to the chain length less one
   * - ``group``
     - shift group of the cell's clock (G0, G1, G2, or H for the ``hclk``
       root)
   * - ``load``
     - register value = bit applied at ``scan_in`` xor ``load``
   * - ``unload``
     - register value = bit seen at ``scan_out`` xor ``unload``
   * - ``instance``
     - the flop's instance in the netlist and the layout
   * - ``register``
     - the RTL register bit it holds

The ASAP7 scan flop (SDFH) has only a QN output, so the chain runs through
every flop's QN and the data inverts at every cell. ``load`` is therefore the
parity of the position, and ``unload`` the parity of the cells from that
position to the tail. No register is stored inverted, so these are the only
inversions, and a chain of odd length passes a bit inverted from ``scan_in``
to ``scan_out``.

The tail comes out first. Before the first shift edge ``scan_out[N]`` already
shows the last position (L - 1 for a chain of L flops), and after k shift
edges it shows position L - 1 - k, so position 0 comes out last. On a load,
the first bit applied ends at position L - 1. On chains 3 and 8 a 1,542-cycle
unload ends with one bit that is not a register (the first bit shifted in),
and it is dropped.

A dump of a functional state follows the usual steps (reference "Scan-based
silicon debug", sections "The capture-and-shift mechanism" and "From
bitstream to root cause"). The block has no stop logic of its own, so the
chip's clock control must stop ``core_clk`` and ``hclk`` low at the cycle of
interest. Then ``test_mode`` rises while every clock is low, ``scan_en``
rises while ``tck`` and its delayed copies are low, and 1,542 ``tck`` cycles
shift the state out on all 16 chains at once, with ``scan_out`` strobed before
each rising edge. Each bit is mapped to its register by the description and
compared with the same stimulus run on the final netlist.

The limits in the same reference (section "Practical limits and pitfalls")
apply here too:

- Shifting overwrites the state, so the block is brought back through
  ``core_rst_n`` and ``hresetn`` after ``test_mode`` falls, and each snapshot
  is a new run from reset.
- The SRAM contents and the TAP's flops are not in the chains. Memory BIST
  tests the macros instead.
- The AHB slave (group H) runs on ``hclk``, which is asynchronous to
  ``core_clk``, so state near the crossings must be judged against the stop
  cycle of each clock.

The move from functional operation into shift runs in the testbench
(``test=resets``, which then flushes the chains), but no dump of a functional
state has been compared with a simulation, and capture is not timed.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. It
runs on ``tck`` in every mode and is not scanned. Data shifts in at ``tdi``
and out at ``tdo`` with the least significant bit first. ``tdo`` changes on
the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and Shift-DR,
so the chip's TDO pad can be enabled from it.

.. list-table:: Instructions (specification, section "Memory BIST")
   :header-rows: 1

   * - IR code
     - Name
     - Data register
     - Captures
   * - 0001
     - IDCODE
     - 32 bits
     - 0x0EF7_0001 (version 0, part 0xEF70, manufacturer code 0)
   * - 1000
     - MBIST_RUN
     - 1 bit, the BIST request, loaded at Update-DR
     - the current request
   * - 1001
     - MBIST_STATUS
     - 15 bits, read only
     - bit 0 done, bits 14 to 1 the fail bits of macros 13 to 0
   * - 1111
     - BYPASS
     - 1 bit
     - 0

Every other code selects BYPASS. The instruction register captures 0001, and
a TAP reset loads IDCODE. The manufacturer field of the IDCODE (bits 11 to 1)
is left at 0 for chip integration to fill.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all 14 macros at once at the ``core_clk`` rate.
Each wrapper compares its own addresses, 64 words for a bank and 128 for a
register file. To run it through the TAP:

#. Put the block in mode mbist: ``test_mode`` and ``scan_en`` low,
   ``core_clk`` and ``hclk`` running, ``core_rst_n`` and ``hresetn`` high.
   With the core held in reset the run never starts and ``done`` stays 0.
#. Reset the TAP (``trst_n``, or five ``tck`` edges with ``tms`` high). This
   clears the request.
#. Load MBIST_RUN and shift a 1 into its data register. At Update-DR the
   request rises, is synchronized into ``core_clk``, and the run starts. Only
   a rising request starts a run, so a second run needs a 0 (or a TAP reset)
   before the next 1.
#. Wait for the run. The March sequence takes 1,280 ``core_clk`` cycles and
   drains in 6 more (from the controller's RTL). ``make mbist-netlist`` saw
   ``done`` at its eighth status read, 1,439 ``core_clk`` cycles after the
   request, with the clocks at 1.2 GHz, 300 MHz and 200 MHz.
#. Load MBIST_STATUS and shift out 15 bits. The first bit out is ``done``,
   and the next 14 are the fail bits of macros 0 to 13. Repeat until ``done``
   reads 1.
#. The macros pass when ``done`` is 1 and every fail bit is 0. The TAP
   samples the fail bits at the first ``tck`` edge that sees ``done`` through
   its synchronizer and reads ``done`` as 1 three edges later, once the
   synchronizer has shown ``done`` still high an edge after the sample. A scan
   that shows ``done`` therefore always shows the run's fail bits, even when a
   core reset clears the status meanwhile. The fail bits read 0 while ``done``
   reads 0, and each stays set until the next run starts or a core reset.

.. list-table:: Macro numbers (specification, section "Memory BIST")
   :header-rows: 1

   * - Macro
     - Status bit
     - Memory
     - Instance
   * - 0 to 3
     - 1 to 4
     - lane 0, banks 0 to 3
     - ``g_lane[0].u_lane.g_bank[b].u_bank.u_macro``
   * - 4 to 7
     - 5 to 8
     - lane 1, banks 0 to 3
     - ``g_lane[1].u_lane.g_bank[b].u_bank.u_macro``
   * - 8
     - 9
     - event buffer, entries 0 to 127
     - ``u_evbuf.g_macro[0].u_rf.u_macro``
   * - 9
     - 10
     - event buffer, entries 128 to 255
     - ``u_evbuf.g_macro[1].u_rf.u_macro``
   * - 10 to 13
     - 11 to 14
     - track records, record bits 64 m + 63 to 64 m
     - ``u_solver.g_record[m].u_record.u_macro``

While the run lasts the functional logic is held in reset. ``evt_ready`` is
low, every track is lost, and AHB accesses that need the core end in ERROR.
After the run the core leaves reset through the crossing handshake, which
needs ``hclk``, and ``evt_ready`` rises once the configuration copy has
arrived. A core reset during a run ends it with ``done`` low, and a TAP reset
leaves a run in progress to finish.

On the final netlist ``make mbist-netlist`` passes a clean run, and a stuck-at
fault injected in lane 1's bank 1 or in track record macro 2 sets that
macro's fail bit alone. The testbench runs ``test=mbist`` and
``test=mbist_fault`` check the same on the RTL and the netlists (run 11).

Capture
~~~~~~~

In capture every scan flop takes its D input on one ``tck`` pulse. With
``test_mode`` high and ``scan_en`` low, the stagger muxes pass ``tck`` ahead
of the delay lines, so G0, G1, G2 and the ``hclk`` root all see the pulse at
once. Their registers' clock arrivals then lie within 45 ps of each other at
SS and 32 ps at FF (run 15). Capture is not a sign-off mode. The ECO stage
after routing times it at SS and FF with ``constraints/capture.sdc``, beside
the sign-off modes, and repairs its hold misses with the same margins and
delay cells (run 22). ``make capture-timing`` then checks it on the final
layout at both corners.

A pattern runs as follows:

#. ``test_mode`` stays high for the whole scan session. ``core_rst_n`` and
   ``hresetn`` are held inactive inside the block while it is high, and are
   best kept high.
#. Shift the load with ``scan_en`` high, as described under shift.
#. With ``tck`` stopped low, lower ``scan_en``. As for any change of
   ``scan_en``, G0's delayed copy of ``tck`` must be low too. It passes both
   delay lines, about 1.4 ns at SS, so the change comes at least that long
   after the last falling edge of ``tck``.
#. Apply the functional input values for the pattern within the 2 ns
   test-pin budget, and hold them until the capture pulse has passed.
#. Give one ``tck`` pulse of the 5 ns cycle. Nothing is staggered.
#. With ``tck`` low again, raise ``scan_en`` under the same rule, and unload
   while loading the next pattern. ``scan_out`` already shows the captured
   tail bit before the first shift edge.

``trst_n`` stays high through shift and capture, which the capture
constraints assume. The TAP is not scanned, and it moves on every ``tck``
pulse, so ``tms`` is held high to keep it in Test-Logic-Reset. The BIST
request then stays low and the request synchronizer captures a known 0. The
functional outputs are not strobed in a scan pattern. After the scan session,
reset the TAP before any JTAG access, and bring the core back through
``core_rst_n`` and ``hresetn`` after ``test_mode`` falls.

Capture mask
^^^^^^^^^^^^

``handoff/capture_mask.tsv`` lists every endpoint that still misses its setup
or hold check in capture at FF after the ECO stage. ``make capture-mask``
writes it from the FF session of the capture timing run, and ``make
capture-timing`` fails on a miss that the file does not list and on an entry
written at FF that no longer misses. The file is empty when the ECO stage has
repaired every miss, and it then holds only its header.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``endpoint``
     - the pin that misses, a D pin of the capturing cell
   * - ``mode``, ``corner``
     - always ``capture`` and ``fast``
   * - ``slack_ps``
     - worst slack of the endpoint in ps
   * - ``chain``, ``position``
     - the capturing cell's place in the chain-order description, or ``none``
       for a cell that is not scanned
   * - ``reason``
     - the check, the start point and its domain, the launch clock or input
       time, the data arrival and the capture clock

The captured bit of each row with a chain is unreliable in every pattern, so
the test program masks it at unload. A chain of L cells shows position p at
``scan_out`` after L - 1 - p shift edges, with the inversion given as
``unload`` in the chain-order description. A row with ``none`` needs no mask.

Release 1.0 masked nine hold misses of at most 3.64 ps at FF (run 15): seven
AHB configuration registers fed from ``hwdata[12]`` to ``hwdata[14]``, and
two TAP flops (``u_tap.fail_sample[8]`` and ``[9]``), which are not scanned.
From release 1.1 the ECO stage repairs them. On release 1.0's layout, at the
stage's hold margin of 3 ps, one delay cell in front of each of 33 endpoints
(the nine misses and 24 more under the margin) left the worst capture hold at
+3.08 ps at FF and +9.24 ps at SS, with the sign-off modes unchanged, and the
mask came out empty (run 22).

An endpoint that the ECO stage cannot repair is named in its log on a line
``ECO hold left capture``, with the reason. The stage leaves an endpoint when
it is a port, when its setup at SS has less than the stage's 50 ps guard in
any mode, or when four delay cells do not bring it to the margin. Such an
endpoint stays in the mask and is listed here with its slack at FF and that
reason. None was left on the layout of run 22, nor on release 1.2's after
the second repair round (run 35).

Estimates
---------

The two SRAM macros come with timing views at the typical corner only and
with fake layouts (LEF abstracts, no drawn cells). Every figure that rests on
them is an estimate:

- Timing of every path to or from the 14 macros. They carry a 10% derate in
  place of 5%, and the views' read takes 218 ps from clock to output (240 ps
  with derate). Run 11's slack check marks these paths as estimates. The port
  paths start and end at flops (run 11's timing reports), so the port budgets
  and slacks above do not rest on the macros.
- Power, 141.2 mW at SS in the workload run (run 11). Macro power is what
  Liberty gives plus 3 mW for each active bank and 1.5 mW for each two-port
  macro.
- Static IR drop in functional and shift mode, which rests on that power. The
  figures are in ``doc/ir_results.rst``.
- DRC and LVS. Both treat the macros as black boxes taken as their LEF pins,
  and DRC read 107 of the die's 532 windows (run 11). The GDS holds no layout
  inside the macros, so the chip's DRC and LVS with the real memories remain
  to be run.
- Memory BIST results. The simulations use the project's own behavioural
  macro models with injected stuck-at faults, which cannot show a real
  memory's failure modes.

Hand-off views
--------------

``make handoff`` writes the views for chip integration to ``build/handoff/``
from the final layout (the output of the ECO stage after routing), and
``make handoff-check`` holds them against the routed block. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kinneret_eft.gds``
     - The final GDS, as sign-off reads it. The macros are black boxes in it.
   * - ``kinneret_eft.lef``
     - Abstract, CLASS BLOCK at the die size. Signal pins on their edge and
       layer as routed, VDD and VSS as pins on the 48 M9 straps each. M1 to M6
       and M8 are blocked over the die. M7 is blocked except in the 23
       reserved bands, and M9 except over the supply straps.
   * - ``kinneret_eft_func_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - Timing models of mode func, each written in a session with its corner
       alone, from the functional constraints without the board drivers.
       They carry the 5% derates in their port checks and leave the clock
       uncertainty to the top.
   * - ``kinneret_eft.v``, ``kinneret_eft.spef``
     - The routed netlist and its parasitics. ASAP7 has one set of RC rules,
       so the three corners share the SPEF.
   * - ``kinneret_eft_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - The constraints of each sign-off mode as the timer writes them back,
       with every number resolved. They read in a plain timer with the
       Liberty, the netlist and the SPEF, and give the same worst slack as
       the committed constraints.

The check compares the abstract's 326 signal pins with the routed DEF (name,
layer, shape and edge), its supply pins with the M9 straps, and its M7
obstruction with the bands: the obstruction covers exactly the die less the
bands (32,912.2 of 49,643.7 um2) and none of it lies inside a band. Each
model's port checks and clock-to-output delays are compared with flat timing
of the handed-off netlist and SPEF at that corner. The largest difference was
1.06 ps against a tolerance of 2 ps. Arcs that the flat timing cannot give
(transition tables, ports under a ``set_max_delay`` bound and the setup of
the chain-head latches, which borrow time) are listed and not compared.

Later releases keep the outline of release 1.0, so that the abstract the top
already holds stays valid. ``make handoff-check`` therefore also compares the
new abstract with a table of release 1.0's, ``handoff/abstract_release_1.0.tsv``.
The table holds the outline and origin, every pin with its direction, use,
layer and rectangles, and the obstructions of each layer, the M7 bands
included. It was written by ``scripts/abstract_table.py`` from the release
1.0 abstract (``make abstract-table ABSTRACT_LEF=PATH``), which is not kept in
the repository. Every difference is printed, and the check fails unless the
pin, obstruction layer or outline is listed with a reason in
``handoff/abstract_changes.tsv``. A listed item that no longer differs fails
too.

Metal-only ECO
--------------

From release 1.2 a functional change can be made on the base layout with the
spare cells alone, so that only metal and via masks are new. The frozen
design's RTL and scripts stay as they are, and make still rebuilds the base.
The spare table (``handoff/spares.tsv``) is the ECO team's view of what is
free, and ``make handoff-check`` holds the routed block to it.

A change named NAME is kept in ``eco/NAME/``:

- ``rtl.patch`` with the RTL change, and further patches for the model, the
  tests and the testbench;
- ``bench.json``, which names the testbench of the revision's sign-off;
- ``spares_barred.tsv``, the spares that the change may not use, each with
  its reason;
- a README with the change's reason, its tests and its results.

``make eco-metal ECO_NAME=NAME`` takes the change from these patches to a
timed, streamed and checked metal-only layout in ``build/eco-NAME/route/``.
The steps run one after another, and each step's wall time and the total
are written to ``build/eco-NAME/stage.log``:

#. ``rtl.patch`` and then every other patch in name order are applied to a
   copy of ``rtl/``, ``tb/``, ``tests/``, ``doc/``, ``model/`` and
   ``design.json``, with no fuzz, and the copy is synthesized as the base
   is.
#. The changed compare points are found by simulation signatures. The patch
   is cut at nets that the base already has, mapped onto the spare masters
   and assigned to free spares of the endpoints' units, and the edit is
   screened on the base database.
#. The edit is applied to the base's final database, where a moved, added or
   resized cell stops the stage. Only the touched nets are routed again, on
   M2 to M6, with every other net held. A router violation sends the nets
   that it names through a new global and detailed route, up to three times.
#. Connections and every other net are checked, and the layout is
   extracted, streamed to GDS as a variant of its own, compared with the
   base GDS layer by layer, checked against the M7 bands and timed in every
   mode and in capture at SS and FF. Each of these stops the stage on a
   fault.
#. The routed netlist is proved equal to the patched RTL, and the change's
   own testbench runs on the ECO netlist and on the base netlist.

The revision is signed off with its own configuration,
``signoff/kinneret_eft_NAME.toml``, and its own ``--out``. It includes the
same locked limits as the base and adds the following:

- The design is the patched copy. Its design bench is the copy's release
  testbench with the change's tests, run with ``workload`` and ``stream`` so
  that the throughput goals get their figures. The twelve release runs stand
  as an extra bench for coverage and mutants.
- A ``[frozen]`` table against the base's final DEF holds the base layers,
  placement, clock tree, pins, pin order and outline, and the layers V6 to
  M9.
- Goals of a metal-only change: no cell added, removed, resized or moved,
  and at most the touched nets of the change's plan routed again (118 for
  close_hold).
- A crossing entry for each spare flop that becomes a crossing register,
  because the flop keeps its spare name (``spare_ahb_7_flop`` for
  close_hold).

.. list-table:: What holds the base in a revision
   :header-rows: 1

   * - Item
     - Held by
   * - Cell layers and M1
     - the ECO stage's GDS comparison with the base
   * - V6 to M9, placement, clock tree, pins, pin order, outline
     - the sign-off frozen check against the base's final DEF
   * - No cell added, removed, resized or moved
     - the ECO stage's edit, and the goals of the revision's sign-off
   * - No signal of ours on M7 inside a band
     - the ECO stage's M7 band check

M1 is not in the frozen table. A new V1 via lands on M1 inside the cell's
own pin, and the frozen check counts each such landing as an M1 change (115
on the first run of close_hold) although the M1 mask does not change. M1 is
therefore held by the stage's GDS comparison rather than by the sign-off
command, and this stays a known gap of the sign-off's frozen check.

With ``REVISION=NAME`` the own checks, the chain-order description, the
spare table and the hand-off views read the revision's routed files and
write their results under ``build/rev-NAME/``. On a revision the own checks
also take the M7 band check and the comparison of its masks with the base's,
each with its bad case. ``make signoff`` and ``make
release`` do all of this for close_hold beside the base (the release notes,
section "Release 1.3").
