Run 31: where core_clk skew grows, and the clock trim
=====================================================

Release 1.1 met the 60 ps skew limit with 43.5 ps at SS on its final layout,
but the figure rested on one layout: run 20 had read 52 ps and 61 ps on
earlier ones with the same settings. Release 1.2 must keep 10 ps of the limit
(at most 50 ps) per group and across the core domain at SS and FF, on the base
with spares and after an ECO.

Skew at each step
-----------------

``make skew-steps`` reads the register skew of each root at SS and FF, one
corner a session, from the tree builder's own result through the ECO stage.
The flow keeps no database between the tree builder and the repair in the
clock-tree hook, so the target runs the tree step again on the layout's
placement and takes snapshots; the rerun matched the layout to the byte.
On release 1.1's layout (ps, SS / FF):

.. list-table::
   :header-rows: 1

   * - Step
     - G0
     - G1
     - G2
     - H
     - Core domain
   * - Tree builder
     - 45.9 / 38.0
     - 39.6 / 26.3
     - 35.0 / 32.0
     - 18.9 / 9.1
     - 45.9 / 38.0
   * - Macro buffers in, rebalanced, repaired
     - 39.7 / 31.9
     - 31.1 / 22.2
     - 28.6 / 20.5
     - 13.6 / 7.8
     - 40.0 / 32.3
   * - Global route, estimated
     - 51.7 / 40.0
     - 35.9 / 28.4
     - 38.0 / 23.6
     - 14.7 / 8.6
     - 51.7 / 40.0
   * - Routed and extracted
     - 42.4 / 34.1
     - 33.6 / 23.5
     - 32.4 / 20.3
     - 12.0 / 7.6
     - 43.6 / 34.1
   * - ECO stage
     - 42.4 / 34.1
     - 33.6 / 23.5
     - 32.4 / 20.3
     - 12.2 / 7.6
     - 43.5 / 34.1

The tree does not change from the repair to the end: the routed databases
read with the placement estimate give exactly the repaired tree's 40.0 and
32.3 ps. What grows is the gap between the placement estimate that the tree
was balanced on and the extracted wires. The estimate is about 11 ps early on
average, and per sink the error spreads over 17.7 ps at SS, built up through
the levels of the tree and not at one net. Small changes before routing moved
the routed skew by up to 11 ps, so 43.5 ps was one draw from a wide spread.

We tried the obvious causes on release 1.1's placement, from the tree to the
final report, and none helped:

.. list-table::
   :header-rows: 1

   * - Variant
     - Routed SS / FF (ps)
   * - As built
     - 43.6 / 34.1
   * - Clock wire RC of M5 for the estimate removed
     - same arrivals to 0.001 ps
   * - Extraction rules in force during the tree step
     - 52.8 / 36.2
   * - Clock routing from M3 instead of M4
     - 54.5 / 32.5
   * - Harder rebalancing (bound 20 ps, six rounds)
     - 50.6 / 38.6
   * - The tree tool's own repair on the routed tree
     - every round undone: its figure counts the banks, clocked early on
       purpose

Fix
---

The fix is a clock trim on the routed and extracted layout, as the first
step of the ECO stage (``flow/clock_trim.tcl``). The leaf buffer at either end
of the spread takes another flavour of its own footprint (R, L or SL), and a
swap is kept only if it narrows the spread at SS. No wire moves, so the
parasitics stay valid, and the timing and hold repair of the ECO stage run
after it. Swapping flavours changes base layers, so the trim belongs to the
base flow and never to a metal-only ECO.

We also tried a tree bound of 35 ps with no skew to spend on data paths. The
tree's own skew fell from 29.3 to 22.8 ps and setup at SS rose from 20.2 to
35.8 ps, but the routed skew stayed at 50.7 ps, and the tree took 111 um2
more, which broke the cell-area goal (run 30). It was taken out again.

.. list-table:: Base with spares, core domain (ps)
   :header-rows: 1

   * - Layout
     - SS
     - FF
   * - 181 clusters, no trim
     - 50.9
     - 28.8
   * - 181 clusters, tree bound 35 ps, trim (4 swaps)
     - 47.0
     - 27.3
   * - 152 clusters, no trim
     - 56.5
     - not read
   * - 152 clusters, trim (2 swaps), final base
     - 48.6
     - 33.0

On the final base G0 reads 38.0 ps at SS, G1 36.9, G2 29.0 and H 12.2, all
within 50 ps (``make check-clocks``). The qualification ECO leaves the tree as
it is (run 32): 48.6 ps at SS and 32.5 ps at FF on its own extraction.

Skew at each step of the final base (``make skew-steps``, ps, SS / FF):

.. list-table::
   :header-rows: 1

   * - Step
     - G0
     - G1
     - G2
     - H
     - Core domain
   * - Tree builder
     - 36.9 / 28.1
     - 31.9 / 23.5
     - 32.4 / 24.9
     - 23.9 / 13.4
     - 36.9 / 33.4
   * - Macro buffers in, rebalanced, repaired
     - 44.5 / 30.7
     - 31.9 / 24.7
     - 24.1 / 25.9
     - 11.8 / 8.6
     - 47.3 / 35.0
   * - Global route, estimated
     - 49.8 / 31.9
     - 33.1 / 26.3
     - 33.0 / 30.1
     - 11.3 / 10.4
     - 53.3 / 40.8
   * - Routed and extracted
     - 45.9 / 33.0
     - 36.9 / 25.2
     - 30.9 / 28.2
     - 12.2 / 6.9
     - 56.5 / 33.0
   * - After the trim and the ECO stage
     - 38.0 / 33.0
     - 36.9 / 25.2
     - 29.0 / 25.5
     - 12.2 / 7.0
     - 48.6 / 33.0

On this base the rebalancing after the macro clock buffers went in widened the
core domain from 36.9 to 47.3 ps at SS, unlike on release 1.1's, where it
narrowed it; the routed spread then grew to 56.5 ps as before.

What is left
------------

- The trim stops when neither end of the spread has a flavour left; on the
  final base it stopped after two swaps with 1.4 ps to spare under 50 ps. A
  larger gain needs a trim that may resize, which moves wires.
- It judges at SS alone. FF is read after it (33.0 ps).
- The cause, estimate against extraction, stays: a later layout can again
  route wider than its tree, and the trim then decides whether 50 ps holds.
