Run 28: release 1.1 on its final content
=========================================

Run 25 signed off release 1.1 with a bench whose stuck-at-1 run stood
outside ``design.json``. Run 26 moved that run into the design's own bench,
which changes what the release bars count, so the release run was made
again on the final content.

How it ran
----------

A clean clone of commit ``91a9c32`` (the last commit that changes what the
build or the sign-off reads) with an empty build folder linked under
``/var/cache``:

#. ``make final power-sources chain-order``, from 22:01: synthesis, the
   layout to GDS with the ECO stage, the power sources and the chain-order
   description, about 17 minutes. These are the prerequisites of ``make
   release``; they were built first so that the sign-off would start only
   once run 27's heaviest checks had passed, on a machine with 47 GB.
#. The clone was fast-forwarded to commit ``c0d677d``. The commits between
   change the routed-design check of CI and the IR maps in ``doc/``, which
   the release run redraws; the build saw no input change and rebuilt
   nothing.
#. ``make release SIGNOFF_JOBS=4``, from 22:19: the full sign-off under the
   release bars, then every own check with its bad case, the worst-path
   tables and the IR maps.

The routed DEF and the synthesized netlist equal those of run 27's build
byte for byte, and the chain order and capture mask equal the committed
ones.

Result
------

The sign-off ended in SIGNOFF PASS after 83 minutes
(``runs/28-release-excerpt.txt``):

::

   PASS  gatesim      24 of 24 items passed, 4058 s
   PASS  exceptions   3 of 3 items passed, 4340 s
   PASS  clocks       36 of 36 items passed, 4343 s
   PASS  constrained  26 of 26 items passed, 4343 s
   PASS  sdc          31 of 31 items passed, 4344 s
   PASS  drc          3 of 3 items passed, 4761 s
   PASS  mutants      2 of 2 items passed, 4964 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kinneret_eft: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 27's: power 128.15 mW, cell area 17,264.5 um2,
setup +29.0 ps, hold +6.0 ps, IR drop 2.14% on VDD, coverage 99.64% of
lines and 97.20% of branches, the default draw of mutants 30 of 30 and 18 of
20 (survivors 94 and 95). The bench is the twelve runs of run 26, all of
which passed on the RTL and on both netlists (``bench``, ``gatesim``).

After the sign-off, ``make release`` ran every own check and its bad case
on the same build, all passing with no make error: check-clocks, figures
(SLVT 3.4% of logic cells), shift IR (0.49% on VDD, 0.44% on VSS), chain
flush (16 of 16), memory BIST on the netlist with the clean run and the three
faults (15 of 15 each), four-state reset on the RTL and the netlist, capture
timing with an empty mask, the hand-off views and their check (the abstract
equal to release 1.0's in all 339 items), the worst-path tables, and the IR
maps, which came out byte for byte as those committed from run 27. It ended
at 00:07.

Not run, or resting on less
---------------------------

- The release run was split into ``make final power-sources chain-order``
  and ``make release`` in the same build folder, as said above, and the
  clone was fast-forwarded between them.
- The DRC check reads a part of the die a run (run 14); this run's draw is
  the default one, as in runs 25 and 27.
- Seed 23 of the mutants draw is not part of a release run; run 26 gives
  it.
