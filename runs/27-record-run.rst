Run 27: a whole sign-off run with --record on release 1.1
=========================================================

Run 24 recorded the figures of release 1.1 with ``--only --record`` over the
checks whose figures had moved, and no whole run with ``--record`` had been
made on the 1.1 layout. This run is one, on the final content of the bench
(run 26).

How it ran
----------

The development build folder was emptied, and ``make signoff`` built the
block from commit ``c902fef``'s files with the bench change of run 26 in the
working tree (committed unchanged as ``91a9c32``; the layout build reads
none of it). Synthesis and the layout took about 15 minutes. Once the layout
and the power sources stood, the sign-off was started by hand as

::

   signoff run -j 6 signoff/kinneret_eft.toml --record --out build/signoff-full

with the extra bench entry already removed from the configuration, beside
``make own-checks`` on the same build. It took 80 minutes. The routed DEF
and the synthesized netlist equal, byte for byte, those of the release run
28, built from an empty folder, and the chain order and capture mask equal
the committed ones.

Result
------

``runs/27-signoff-excerpt.txt`` holds the console log. The end:

::

   PASS  mutants      2 of 2 items passed, 3206 s
   PASS  exceptions   3 of 3 items passed, 4823 s
   PASS  clocks       36 of 36 items passed, 4824 s
   PASS  constrained  26 of 26 items passed, 4824 s
   PASS  sdc          31 of 31 items passed, 4824 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kinneret_eft: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 16 figures it wrote equal those of run 24, so ``runs/signoff.csv`` is
unchanged: power 128.15 mW, cell area 17,264.5 um2, 92,214 synthesized
cells, setup +29.0 ps, hold +6.0 ps, 133,360 timed endpoints, 726,960 um of
wire.

Figures by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +29.0 ps in func and mbist at SS (``upd_ready`` into
       ``u_updout.ring_count[2]``, port budget), +224.3 ps in shift at SS;
       hold +12.5 / +10.8 / +6.0 ps at SS / TT / FF in every mode
   * - power
     - 128.15 mW: macros 99.69, sequential 14.93, clock 7.46, other logic
       6.08
   * - ir
     - 13.49 mV, 2.14% on VDD (10.1 mV, 1.61% on VSS in the voltage files)
   * - coverage
     - 1,648 of 1,654 lines (99.64%), 659 of 678 branches (97.20%), as
       before the bench change
   * - mutants, default draw
     - 30 of 30 over all modules; 18 of 20 in control logic, survivors 94
       and 95 (record 12)
   * - clocks
     - clock slew 28.9 ps, port skew 12.3 ps

The worst-path tables (``make worst-paths`` on this run's folder) give the
same worst paths as run 24: setup at SS is the ``upd_ready`` input budget
into the update ring (29.0 to 33.7 ps for the five worst), hold at FF is a
chain step into a lane write row's SI pin (+6.0 ps), and hold at SS a chain
step in the match stage (+12.5 ps). Shift-mode hold at FF, +3.4 ps in
release 1.0, is +6.0 ps.

Own checks on the same build (``make own-checks``): check-clocks 41 of 41
(skew 43.5 ps at SS and 34.1 ps at FF across the core domain, stagger 318 ps
and more at FF), figures, shift IR 0.49% and 0.44%, chain flush 16 of 16,
memory BIST on the netlist with the three faults, four-state reset,
capture timing 28 of 28 at each corner with an empty mask, hand-off check
with the abstract equal to release 1.0's in all 339 items, and every bad
case failing as it must. ``make ir-maps`` drew the pictures in ``doc/`` from
this run and the shift IR run.

Not run, or resting on less
---------------------------

- The sign-off was started by hand rather than by ``make signoff``, so as to
  add ``--record``; the build before it was ``make signoff``'s.
- The estimates that the command notes stand: typical-only macro views,
  macro power from Liberty and the specified figures, DRC on 107 of 532
  windows, black-box macros in DRC and LVS.
