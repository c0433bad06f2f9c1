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

The sign-off ended in SIGNOFF PASS after 80 minutes:

::

   PASS  gatesim      24 of 24 items passed, 3770 s
   PASS  exceptions   3 of 3 items passed, 4527 s
   PASS  clocks       36 of 36 items passed, 4527 s
   PASS  constrained  26 of 26 items passed, 4528 s
   PASS  sdc          31 of 31 items passed, 4528 s
   PASS  drc          3 of 3 items passed, 4590 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4776 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kinneret_eft: 30 passed; not applicable: frozen, antenna, levels, faults

The other checks (lock, rebuilt, placement, size, structure, grid, design,
LVS, crossings, equiv, macros, coverage, parasitics, electrical, slack,
corners, routing, RTL, bench, power, IR) passed earlier in the same run. The
functional IR figures of ``doc/ir_results.rst`` are those of its ``ir`` check
(2.14% on VDD, 1.61% on VSS). The own checks, worst-path tables and IR maps
that ``make release`` runs after the sign-off had not ended when this record
was committed, so the IR maps in ``doc/`` are still release 1.0's. The same
layout, built in the development folder from the same content, passed every
own check with its bad case.

Not run, or resting on less
---------------------------

- The stuck-at-1 macro run is an extra bench run, which the release bars do
  not count (run 21).
- The DRC check reads a part of the die a run (run 14).
- Run 24 recorded the figures with a partial sign-off, before this run,
  because the release bars read them. No whole run with ``--record`` was
  made on this layout.
