Run 34: release 1.2
===================

A clean clone of commit ``88d1f3c`` with an empty build folder. The layout
was built first (``make final power-sources chain-order spare-table``), and
the routed DEF, the spare table and the chain order came out equal to the
development build's and to the committed ones. ``make release`` then ran the
whole sign-off under the release bars at ``-j 6``, the own checks and the
report checks. The clone was fast-forwarded to later commits before the own
checks ended; they change the ECO stage, its records, the documents and one
bad case, not an input of the base build or of the sign-off command's checks.

- Sign-off: SIGNOFF PASS, 29 checks passed and five not applicable (lock,
  frozen, antenna, levels, faults), every figure within 2% of
  ``runs/signoff.csv`` (record, 18 of 18). The lock check is not applicable
  in the clone, which stands where the locked targets' folder is not; it
  passed in the development build on the same content.
- Figures: cell area 17,448 um2, power 128.58 mW, setup +32.8 ps, hold
  +5.4 ps, wire 730,900 um (excerpt in ``runs/34-release-excerpt.txt``).
- Own checks: every check and bad case passed but the spare table's bad
  case, whose script the layout tool stopped (it refused to move and remove
  dont_touch spares, ODB-0362 and ODB-0372). With the case mended,
  ``make handoff-check-selftest`` passed in the same build, and then the
  worst-path tables and the IR maps and their bad cases.
- Skew 48.6 ps at SS and 33.0 ps at FF, stagger 314 ps or more at FF; hold
  cells 2.19% of cell area (2.01% in shift); SLVT 3.5%; shift IR 0.51% and
  0.44%; chain flush 16 of 16; memory BIST on the netlist 15 of 15 with its
  faults; four-state reset 6 of 6 on RTL and netlist; capture timing 29 of
  29 with one masked endpoint; test-pin settling within 1,753.1 ps at SS;
  hand-off check 37 of 37; spare reach within 23.8 um.

What was not done: the record run after the release had not finished at landing and was stopped, so the record still holds release 1.1's figures. A whole CI
trial of this content was not made.
