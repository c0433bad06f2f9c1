Run 52: release 1.4, signed off
===============================

A clean clone of commit ``2b595c4`` with an empty build folder, beside the
development folder so that the locked targets were compared. ``make
release`` synthesized the design, built the layout to GDS with the timing
ECO, signed it off under the release bars with four jobs, and ran every own
check with its bad case, then the worst-path tables and IR maps with theirs.
It started at 00:47 UTC and ended at 04:11 UTC with exit status 0. A CI
trial and run 53 ran beside it.

- The routed DEF is byte for byte that of the development build, which is
  the layout of ``a644a86`` signed off in run 50.
- SIGNOFF PASS, 30 checks passed and four not applicable (frozen, antenna,
  levels, faults). The lock check passed with the locked cases in
  ``tests/cases`` (run 51). Every figure lay within 2% of
  ``runs/signoff.csv`` (record, 18 of 18) and equals run 50's: setup
  +20.9 ps and hold +3.9 ps over every mode and corner, power 128.84 mW,
  cell area 17,597 um2, 92,711 synthesized cells, static IR 2.11% (VDD)
  and 1.57% (VSS), coverage 99.65% and 97.15%, mutants 30 of 30 and 17 of
  20, gatesim 24 of 24, slack 63 of 63, the default DRC draw with no judged
  marker. Excerpt in ``runs/52-release-1.4-excerpt.txt``.
- The shift mode's constraint audit at SS ran from 02:06 to 03:34 UTC,
  within the doubled time-out.
- Own checks, each with its bad case, all passed: chain flush 16 of 16,
  memory BIST on the final netlist clean and with the three faults,
  four-state reset on the RTL and the netlist, capture timing with an empty
  mask (hold +3.1 ps FF, +14.8 ps SS), clock check 41 of 41 (core_clk skew
  38.9 ps SS and 36.8 ps FF, stagger 323.9 ps FF), hold cells 2.59% (shift
  2.15%), SLVT 4.0%, shift IR 0.57% VDD and 0.61% VSS, ``scan_en`` settled
  by 1,259.9 ps at SS, hand-off check 37 of 37, spare reach, and the ECO
  stage's forced repair.

Release 1.4 is signed off by this run at build commit ``2b595c4``. The
design bench of release 1.4 is that of ``2b595c4``. The tests of run 53
came after it and leave the layout and the figures of this run unchanged.
Four DRC draws beyond the default one ran afterwards in the development
build (run 54).
