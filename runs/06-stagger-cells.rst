Run 06: stagger delay cells lost in placement
==============================================

Tracing the shift clocks for chain stitching showed that the floorplan database
held the 16 HB4xp67 cells of the two stagger delay lines and the placed one held
none. Timing-driven global placement removes buffers that timing does not need,
and the delay lines look like such buffers in mode func, where the stagger muxes
are held on ``tck`` without delay. The shift groups were therefore not staggered
in any placed design up to commit ``9688a83``.

Fix (commit ``e65ed2f``): the floorplan hook marks the stagger delays, the
stagger muxes and the clock root muxes (28 cells) as untouchable before
placement, and the floorplan check counts the delay cells in the placed design
against the floorplan.

.. list-table::
   :header-rows: 1

   * - Placed database
     - ``stagger_cells`` item
     - core_clk WNS at SS
   * - ``9688a83``
     - FAIL, 0 of 16 stagger delay cells placed
     - -27.1 ps
   * - ``e65ed2f``
     - PASS, 16 of 16
     - +8.9 ps

The slack moved because the placement is a new one; the delay lines lie on no
core_clk path. Not checked: the stagger itself, which needs the clock trees.
