Run 23: macro supply rails without a via
========================================

A clean rebuild of release 1.0, with the shift IR run's grid solved in the
layout tool, warned on each rail that 6 macro supply pins had metal that no
wire or via joined to a source, most of all on
``u_solver.g_record[1].u_record.u_macro`` (6.8% of its pin area), and that it
took that metal as joined. The open tool's solver, which the project's shift
IR run uses by default, reads the same grid without a word.

Cause
-----

The register files stand in stacks with abutting outlines: the record macros
meet at y = 35.76, 69.36 and 102.96 um, and the event buffer macros at
y = 91.296 um. Every macro grid had a halo of 1 um on all four sides, and each
grid's halo cut the straps of the macro next to it, so neither macro got M5
or M6 straps within 1 um of the shared edge. A count of the V4 cuts on every
macro supply rectangle of release 1.0's routed layout found 12 M4 rails a net
without a cut, all in that band, on the six register files. The banks had
none.

.. list-table::
   :header-rows: 1

   * - Macro
     - VDD rails without a via
     - VSS rails without a via
   * - ``g_record[1]``, ``g_record[2]``
     - 3 of 44 each
     - 3 of 44 each
   * - ``g_record[0]``
     - 2
     - 1
   * - ``g_record[3]``
     - 1
     - 2
   * - ``u_evbuf.g_macro[0]``
     - 2
     - 1
   * - ``u_evbuf.g_macro[1]``
     - 1
     - 2

The macro LEF puts each supply pin in one port, so by the LEF these rails are
joined inside the macro, but the fake macros draw nothing inside, so that
cannot be shown. The grid was mended instead.

Fix
---

The register-file grids take no halo above and below (``flow/pdn.tcl``), so
the straps run across the shared edges. On release 1.0's layout with the
supply wiring rebuilt:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 grid
     - New grid
   * - Macro supply rails without a via, per net
     - 12
     - 0
   * - Warnings of unjoined macro metal, layout tool's solver
     - one per rail
     - none (every shape of both nets connected)
   * - Shift drop, layout tool's solver, VDD and VSS
     - 0.46%, 0.51%
     - 0.46%, 0.51%
   * - Shift drop, open tool's solver, VDD and VSS
     - 0.45%, 0.49%
     - 0.45%, 0.48%

On the release 1.1 layout the shift IR run with the grid solved in the layout
tool (``GRID_EXE``, see ``tools/README.rst``) reports every
shape of both nets connected and no unjoined macro metal, and reads 0.52% on
VDD and 0.48% on VSS. The project's run with the open tool's solver gives
the figures in ``doc/ir_results.rst``.

Not checked
-----------

- The flow's DRC deck was run on windows round the six register files only,
  on both grids. Every marker of the old grid was still there, and the only
  new ones were 10 of the via rule V5.M6.AUX.2 at three stack tops, a rule
  that the sign-off command does not judge. The whole die is read by the
  release run's DRC check.
