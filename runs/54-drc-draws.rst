Run 54: four more DRC draws on the layout of a644a86
====================================================

The sign-off's DRC reads a random draw of 107 of the die's 532 windows.
Runs 50 and 52 read the default draw of this layout, with no judged marker.
``make -j 4 drc-draws DRC_SEEDS="23 101 102 103" DRC_JOBS=3`` ran four more
draws in the development build (layout of ``a644a86``, whose routed DEF is
release 1.4's), about 42 minutes each, side by side. The table adds run 50's
default draw, whose report names the same DEF and GDS hashes. Excerpt in
``runs/54-drc-draws-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Judged markers
     - Stock markers (rules)
   * - default (run 50)
     - 0
     - 107,701 (16)
   * - seed 23
     - 0
     - 109,994 (14)
   * - seed 101
     - 0
     - 104,694 (14)
   * - seed 102
     - 0
     - 106,088 (13)
   * - seed 103
     - 0
     - 107,750 (14)

Five draws cover about 67.5% of the die by expectation (359 of 532
windows), with no judged marker. The target of 95% needs 14 draws, so seeds
104 to 112 are still to run on this layout. They were not run, because the
session's time did not allow the further hour or more that they take on the
whole machine.
