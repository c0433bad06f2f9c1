Run 16: ECO stage after routing
===============================

The flow had no scripted step after routing, so a late hold or setup miss,
or a functional or metal-only change, had no way onto the routed database
other than a new run from the netlist. ``make final`` now runs an ECO stage
(``make eco``) between the stock flow's GDS step and the copies of
``final.def`` and ``final.gds``. Every reader of the routed layout (route
check, clock check, chain order, figures, shift IR and the netlist
simulations) takes the stage's outputs in ``eco/`` of the flow's build folder.

The stage
---------

- Each mode (func, shift, mbist) is timed at the slow and at the fast corner
  on the input database with its extracted parasitics, one mode and one
  corner in a layout-tool session of its own. With both corners loaded, the
  shift groups' generated clocks would take slow-corner latency into the
  fast corner.
- An endpoint counts as failing when its slack is under ``ECO_HOLD_MARGIN``
  or ``ECO_SETUP_MARGIN`` (both 0 by default).
- Hold is repaired by delay cells (``HB1xp67_ASAP7_75t_R``) put in front of
  each failing endpoint alone, a round at a time until the endpoint meets the
  margin, in a single-corner session for each mode and corner. An endpoint
  whose setup at the slow corner has less than ``ECO_SETUP_GUARD`` (50 ps) to
  spare in any mode gets no cell and is reported as left.
- Setup is repaired at the slow corner by the resizer, with every cell and
  net off the failing paths held and without cell moves or changes to the
  clock tree.
- Only new and resized cells are legalized (every other placed cell is
  locked meanwhile). Their nets lose their wires and are routed again by an
  incremental global route and a detailed route. Fill is placed again, and
  the layout is extracted, written (database, DEF, netlist, SPEF), timed
  again in every mode and corner, and streamed by the stock flow's GDS step.
- With no failing endpoint the outputs are copies of the input and the log
  says "no change".
- ``ECO_INPUT_DB`` (default the routed ``6_final.odb``) and ``ECO_EDIT_TCL``
  (an edit script, routed and extracted before the timing) let a later change
  use the same stage.
- The stage runs again only when the content of its input database, SPEF,
  DEF, netlist or router report, of the three modes' constraints, of its
  scripts or of its settings changes. The GDS is left out of that stamp,
  because the stock flow streams it again on every call with a new time in
  it. ``final.def`` and ``final.gds`` are replaced only when their content
  differs.

No-change run on the signed-off layout
--------------------------------------

``make final`` on a private copy of the routed layout of run 11. The stage
found no endpoint under a margin of 0 and copied its input.

::

   ECO slack before func slow setup 27.15 hold 18.21 ps, 0 setup and 0 hold endpoints under the margins
   ECO slack before shift fast setup 276.51 hold 3.84 ps, 0 setup and 0 hold endpoints under the margins
   ECO no change: no endpoint under the margins, outputs copied from 6_final
   ECO wall time 58 s

.. list-table:: Worst slack in ps, ECO stage against sign-off run 11 and the route check
   :header-rows: 1

   * - Mode, corner
     - Setup, ECO
     - Setup, run 11
     - Setup, route check
     - Hold, ECO
     - Hold, run 11
     - Hold, route check
   * - func SS
     - 27.15
     - 35.45
     - 27.15
     - 18.21
     - 18.16
     - 18.56
   * - func FF
     - 197.04
     - 196.64
     - 196.05
     - 3.84
     - 3.37
     - 3.84
   * - shift SS
     - 207.43
     - 207.52
     - 206.86
     - 18.21
     - 18.16
     - 18.56
   * - shift FF
     - 276.51
     - 276.81
     - not read
     - 3.84
     - 3.37
     - 3.84
   * - mbist SS
     - 27.15
     - 35.45
     - 27.15
     - 18.21
     - 18.16
     - 18.56
   * - mbist FF
     - 197.04
     - 196.64
     - 196.05
     - 3.84
     - 3.37
     - 3.84

The stage and the route check read the flow's own extraction (one SPEF for
both corners), and sign-off extracts each corner itself, which accounts for
the 8.3 ps of setup at SS and the 0.5 ps of hold at FF. The route check loads
both corners in one session, and its slow-corner hold and fast-corner setup
differ from the single-corner figures by up to 1 ps.

Forced repair
-------------

``make eco-selftest`` runs the stage into a folder of its own with
``ECO_HOLD_MARGIN = 0.015``, so that every endpoint with less than 15 ps of
hold counts as failing. It failed first on a missing log folder of the GDS
step's variant, and then passed.

::

   ECO slack before func fast setup 197.04 hold 3.84 ps, 0 setup and 1230 hold endpoints under the margins
   ECO hold func fast: 1230 endpoints, 0 met already, 1230 repaired with 1230 cells, 0 left
   ECO hold shift fast: 1221 endpoints, 1221 met already, 0 repaired with 0 cells, 0 left
   ECO route: 1230 cells placed, 2460 nets routed again
   ECO router violations: 0 in 7_eco_drc.rpt
   ECO slack after func fast setup 196.36 hold 14.94 ps, 0 setup and 6 hold endpoints under the margins

.. list-table:: Forced repair, worst slack in ps
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - 27.15
     - 27.15
     - 18.21
     - 27.60
   * - func FF
     - 197.04
     - 196.36
     - 3.84
     - 14.94
   * - shift SS
     - 207.43
     - 207.41
     - 18.21
     - 27.60
   * - shift FF
     - 276.51
     - 276.50
     - 3.84
     - 14.94
   * - mbist SS
     - 27.15
     - 27.15
     - 18.21
     - 27.60
   * - mbist FF
     - 197.04
     - 196.36
     - 3.84
     - 14.94

Nearly all of the 1,230 endpoints are scan inputs, and the func and mbist
lists hold the 1,221 of shift, so the later modes found them mended. One cell
was enough at each endpoint when timed with no wire on the new nets. After
extraction six endpoints stood at 14.94 to 15.00 ps, just under the margin
and well above zero, so a second round would be needed to meet a margin
exactly. The detailed route of the 2,460 nets took 6 s and left no
violation. The new GDS was streamed with the same messages as the flow's own.

Edit and setup repair
---------------------

A scratch edit script (kept outside the repository) resized one input buffer
from ``BUFx2`` to ``BUFx4f``, and ``ECO_SETUP_MARGIN = 0.03`` made the one
func endpoint under 30 ps at SS fail. The edit was routed alone first, and the
resizer then changed one cell on the failing path, in its own folder:

::

   ECO changes edit: 0 cells added, 1 resized, 0 removed, 0 nets with new pins
   ECO route: 1 cells placed, 2 nets routed again
   ECO setup func slow: 1 endpoints, worst slack now 30.84 ps
   ECO changes func_slow: 0 cells added, 1 resized, 0 removed, 0 nets with new pins
   ECO route: 1 cells placed, 5 nets routed again
   ECO router violations: 0 in 7_eco_drc.rpt
   ECO slack after func slow setup 30.84 hold 18.21 ps, 0 setup and 0 hold endpoints under the margins

The failing endpoint (``u_solver.centroid_x_low[16]``, 27.15 ps) gained by a
full adder taken from LVT to SLVT, and the worst setup at SS is now the next
endpoint's. Every other mode and corner read as before. The run took 234 s.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - No change
     - Forced repair
   * - Input stamp and the stock flow's calls
     - 25 s
     - 50 s
   * - Timing, six sessions
     - 53 s
     - 53 s
   * - Repair, six sessions
     - not run
     - 73 s
   * - Placement, route, extraction, outputs
     - not run
     - 35 s
   * - Timing after, six sessions
     - not run
     - 52 s
   * - GDS
     - copied
     - 21 s
   * - Whole make call
     - 83 s
     - 285 s

A repeat of ``make eco-selftest`` took 199 s in the stage (248 s in all) on a
less busy machine. A second ``make final`` with nothing changed skipped the
stage and took 27 s,
most of it in the stock flow's GDS step. On a CI runner the stage should add
about a minute to an unchanged layout.

Not run
-------

- Sign-off, the route check, the clock check, equivalence and the netlist
  simulations were not run on the forced-repair layout. It stays in its own
  folder and is not the final layout.
- No edit script is kept in the repository, and the edit path has seen only
  the one resized buffer above. An edit that adds cells or changes
  connections relies on the same comparison of cells and nets before and
  after, which the hold repair exercised.
- Hold cells added by the stage count in the hold-cell figures (they carry
  the flow's hold-cell names), but they are classed under the stage of the
  figures' database, since they are in none of the stage databases.
