Run 25: release 1.1
===================

The release run builds the block from a clean clone with an empty build
folder and runs the full sign-off under the release bars, then every own
check with its bad case, the worst-path tables and the IR maps
(``make release``).

The clone was made from commit ``146241f``, the last commit that changes
what the build reads, and ``make release`` started at 18:55 with an empty
build folder linked under ``/var/cache``. Synthesis and the layout took
about 6 minutes. Run 24, which recorded the figures that the release bars
compare, ended while the sign-off was running, so the clone was
fast-forwarded to commit ``cca3273`` before the sign-off reached its record
check. The commits between change the recorded figures, documents, the
layout picture and the floorplan check, which the release run does not
run. Nothing that the build or the sign-off's other checks read changed.

Result
------

When this record was written the sign-off had run for 68 minutes. These
checks had ended, every one passing or not applicable:

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 381 s
   PASS  crossings    12 of 12 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 617 s
   PASS  macros       11 of 11 items passed, 869 s
   PASS  coverage     3 of 3 items passed, 1300 s
   PASS  parasitics   3 of 3 items passed, 1695 s
   PASS  electrical   19 of 19 items passed, 1695 s
   PASS  slack        63 of 63 items passed, 1703 s
   PASS  corners      14 of 14 items passed, 1703 s
   PASS  routing      6 of 6 items passed, 1734 s
   PASS  rtl          7 of 7 items passed, 1762 s
   PASS  bench        17 of 17 items passed, 1787 s
   PASS  power        5 of 5 items passed, 1823 s
   PASS  ir           2 of 2 items passed, 2114 s
   PASS  gatesim      24 of 24 items passed, 3770 s

``drc``, ``clocks``, ``mutants``, ``constrained``, ``exceptions``, ``sdc``,
``goals`` and ``record`` were still running, and the own checks, the
worst-path tables and the IR maps come after them. No verdict is claimed
for this run. The functional IR figures of ``doc/ir_results.rst`` are those
of its ``ir`` check (2.14% on VDD, 1.61% on VSS). The IR maps committed in
``doc/`` are still release 1.0's, since the run had not drawn new ones.

The same layout, built in the development folder from the same content,
passed every own check with its bad case, the floorplan, route, M7 band,
chain-order and equivalence checks of CI and ``make function``.

Not run, or resting on less
---------------------------

- The stuck-at-1 macro run is an extra bench run, which the release bars do
  not count (run 21).
- The DRC check reads a part of the die a run (run 14).
- Run 24 recorded the figures with a partial sign-off, before this run,
  because the release bars read them. No whole run with ``--record`` was
  made on this layout.
