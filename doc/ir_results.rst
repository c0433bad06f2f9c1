Kinneret-EFT static IR drop
===========================

The block is fed from bumps over the die. Each bump feeds the M9 straps of its
own net under its pad, and the current reaches the cells through the M8 and M9
mesh (1.8 um straps at a 5.6 um pitch), M7 straps between the reserved bands,
M5 and M6 straps and the M1 and M2 rails. The two-port macros have a denser M5
and M6 grid of their own. The specification's Floorplan section gives the grid.

Static drop is judged on each rail at the slow corner (SS, 0.63 V, 100 C). The
requirement is at most 3% per rail at 1.25 times the heaviest load, in the
functional and the shift mode. A static drop over a resistive grid is
proportional to the load, so 3% at 1.25 times is the same limit as 2.4% at
1.0 times. The sign-off command holds the functional case to 2.4% at 1.0 times
(the locked limits), and our shift IR script scales its load by 1.25 and holds
it to 3%.

Results
-------

The figures are those of release 1.2 (layout of commit ``88d1f3c``). The
functional figures come from the sign-off command's ``ir`` check in the
release run 34, the shift figures from ``make shift-ir`` in the same build.
The column at 1.25 times scales the functional drops by 1.25. Release 1.1's
figures (run 28) stand in the last column. Every figure is an estimate (see
below).

.. list-table::
   :header-rows: 1

   * - Mode and rail
     - Load as solved
     - Drop
     - Limit
     - At 1.25 times the load
     - Release 1.1
   * - Functional, VDD
     - 128.6 mW, 1.0 times
     - 13.5 mV, 2.14%
     - 2.4%
     - 2.68% (limit 3%)
     - 2.14%
   * - Functional, VSS
     - 128.6 mW, 1.0 times
     - 10.1 mV, 1.61%
     - 2.4%
     - 2.01% (limit 3%)
     - 1.61%
   * - Shift, VDD
     - 1.25 times
     - 3.2 mV, 0.51%
     - 3%
     - 0.51%
     - 0.49%
   * - Shift, VSS
     - 1.25 times
     - 2.7 mV, 0.44%
     - 3%
     - 0.44%
     - 0.44%

The percentages are of 0.63 V. Coordinates are in um from the die's lower left
corner (the die is 271.9 x 182.6 um). The spare cells add no drop of their
own: their inputs are tied, and the spare flops shift like the others.

.. list-table:: Worst points
   :header-rows: 1

   * - Mode and rail
     - x, y (um)
     - Instance
   * - Functional, VDD
     - 265.7, 19.1
     - ``u_solver.g_record[0].u_record.u_macro``, record macro 0, the
       southmost two-port macro on the east edge, as in release 1.0
   * - Functional, VSS
     - 265.7, 52.3
     - ``u_solver.g_record[1].u_record.u_macro``, record macro 1 on the east
       edge (release 1.1: the write clock buffer of event buffer macro 0)
   * - Shift, VDD
     - 184.5, 159.0
     - ``_151901_``, logic in the band above the banks
   * - Shift, VSS
     - 258.1, 89.1
     - ``_139487_``, solver logic west of the record macros

In release 1.0 the worst points lay near the east and west edges, under or
beside a bump of the other rail, and the functional ones at two-port macros,
each of which draws 8.1 mW on an 8.4 um width. In shift the macros draw
0.1 mW, and the worst points lie in the logic.

Clock gating changes the loads in two ways. In the functional case the
registers and their tree draw 12.0 mW less (run 20), while the macros, which
set the worst points, draw the same. In shift every gate is open, so every
register still toggles. The 412 gates add 0.08 mW of their own at 1.25 times
the load, and the netlist has some 12,000 fewer cells, so the shift load fell
from 27.3 to 24.7 mW.

Macro supply pins
-----------------

In release 1.0 the register files' macro grids each kept a 1 um halo on all
sides. The register files stand in stacks with abutting outlines, so each
grid's halo cut the straps of its neighbour, and 12 M4 supply rails a net, on
the six register files within 1 um of a shared edge, had no via. The layout
tool's grid solver warned of it and took that metal as joined, while the
open tool's solver, which our shift run and the sign-off check use, read it
without a word. From release 1.1 the register-file grids take no halo above
and below, every macro supply rail has its via, and the layout tool's solver
reports every shape of both nets connected (run 23).

Loads
-----

Functional
   The heaviest functional load of the specification is a burst in which
   every event hits a track in every lane while the solver is busy. The
   sign-off power check runs the testbench's workload run on the final
   netlist at SS with the extracted parasitics, which gives 128.2 mW. Of that,
   99.7 mW is in the macros. Each 64x256 bank counts its Liberty power
   (3.4 mW) plus the specified 3 mW, and each two-port macro its Liberty power
   (6.6 mW) plus the specified 1.5 mW. The grid is solved at 1.0 times this
   load.

Shift
   The heaviest shift load is 50% flop toggle at 200 MHz. The shift IR script
   reads the final layout with its parasitics and the shift constraints in the
   layout tool. It sets an activity of 0.5 on every register output and every
   input against ``tck`` (200 MHz), takes cell power from the SS Liberty, and
   counts 0.1 mW for each macro in place of its Liberty power. That is
   18.33 mW of cells and 1.40 mW of macros. Every instance's power is then
   multiplied by 1.25, which gives 24.66 mW, and the grid is solved at that
   load.

Feed points
-----------

Both runs use the same feed points, the power sources of the sign-off
configuration, which ``flow/bumps.tcl`` writes from the placed layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump array
     - 50 um pitch, centred on the die, 6 columns (x = 10.9 + 50k um) by
       4 rows (y = 16.3 + 50k um)
   * - Rails
     - checkerboard, VDD where column plus row is even (the lower left bump
       is VDD), 12 bumps of each rail
   * - Pad
     - 16 um square
   * - Feed
     - every M9 strap of the bump's net that lies wholly under the pad, at
       8 points 1.8 um apart along the strap
   * - Straps a bump
     - 2 or 3
   * - Feed points
     - VDD 240 (30 straps), VSS 256 (32 straps)
   * - Supply
     - 0.63 V in both runs, ideal at every feed point

Maps
----

.. image:: ir_func.png
   :alt: functional static drop on VDD and VSS

.. image:: ir_shift.png
   :alt: shift static drop on VDD and VSS

The pictures are drawn by ``make ir-maps`` in run 50's build from its
``ir`` check and ``make shift-ir``, on the layout of commit ``a644a86``
(2.11% VDD and 1.57% VSS in func, 0.57% and 0.61% in shift); the tables
above this section are release 1.2's. The upper picture is the functional case and the lower one the
shift case of ``make shift-ir``. North is up. Each pixel is about 0.68 um square and
shows the largest drop among the cell supply pins inside it. The grid solver
gives each macro one supply node, so a macro is drawn as its outline filled with
the drop at that node. The white marks are the rail's feed points and the
circle is the worst point. The colour scale is shared by the two rails of a
picture and is given in mV and in percent of 0.63 V.

Both pictures are committed with their generator. ``make ir-maps`` draws them
with ``scripts/ir_map.py`` from the final layout (die and macros), the power
sources, and the voltage files of the two runs (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the sign-off run, ``shift_ir_VDD.csv`` and
``shift_ir_VSS.csv`` of the shift IR run). The sign-off run folder is set by
``IR_SIGNOFF_OUT`` (``build/signoff-full`` by default, as for these
pictures). The script stops without a
picture on a file it cannot read, a line it cannot parse, a file without
nodes, a pin of the other rail or a voltage beyond the rail.
``make ir-maps-selftest`` feeds it a functional VDD file with one line cut
short and a file with only its header, and both must fail.

What the figures rest on
------------------------

- The macros' power is Liberty's plus the specified figures, and their
  Liberty is typical only. The macros draw 70% of the functional load, so
  every figure here is an estimate, the functional ones most of all.
- The functional activity comes from a run without cell delays, so glitch
  power is left out.
- The shift activity is a vectorless 0.5 on every flop, not the activity of
  the chain flush simulation. The wrappers hold the SRAM enables low in shift,
  which is what the 0.1 mW a macro assumes.
- The drop is static, from ideal supplies at the feed points. Bump, package
  and dynamic drop are not included, and current density is not judged.
  The drop in the bumps and the package adds to these figures at chip level.
- The shift case is our own script with the open tool's grid solver and the
  sign-off check's resistances and feed points. It is not a sign-off figure.
- The functional case was solved at 1.0 times only. The 1.25 column is
  scaled, not solved.
- The shift IR run was repeated on a copy of the final layout for these maps.
  It read 0.45% and 0.49% again, and its voltage files are identical to those
  of the earlier run. Memory BIST mode has no IR figure, because the
  requirement names only the functional and shift modes.
