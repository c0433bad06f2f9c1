Run 14: DRC over the whole die
==============================

The sign-off command runs the kit's deck on a sample of the die: 107 of its
532 windows in each run, drawn anew for each ``--seed``. Run 11 read one such
sample. To cover the die we ran the check again with twelve more seeds
(``signoff run -j 3 signoff/kinneret_eft.toml --only drc --seed N``, each with
its own ``--out build/drc-sN``) on the layout of commit ``69a5b6a``, which the
ECO stage left unchanged. With the default draw of runs 11 and 18 and the
seed-23 draw of run 17 that makes 14 draws.

The drc reports say how many windows they read, not which ones, so we cannot
give the union of the windows. We ran enough draws instead for 95% expected
coverage. With 107 of 532 windows drawn in each run, a window escapes one draw
with probability 425/532, and all 14 with probability (425/532)^14 = 0.043,
so the 14 draws are expected to have read 95.7% of the die (about 509
windows). Thirteen draws would give 94.6%.

Results
-------

No draw found a marker that the check judges. Every draw read the GDS with
all wires, vias and pins of the database and no cell that differs from it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Judged markers
     - Stock markers
     - Stock rules
   * - default
     - runs 11 and 18
     - 0
     - 107,793
     - 16
   * - 23
     - run 17
     - 0
     - 107,461
     - 16
   * - 101
     - ``build/drc-s101``, 1524 s
     - 0
     - 104,201
     - 15
   * - 102
     - ``build/drc-s102``, 1669 s
     - 0
     - 106,596
     - 14
   * - 103
     - ``build/drc-s103``, 1458 s
     - 0
     - 105,519
     - 16
   * - 104
     - ``build/drc-s104``, 1435 s
     - 0
     - 102,534
     - 15
   * - 105
     - ``build/drc-s105``, 1449 s
     - 0
     - 108,678
     - 14
   * - 106
     - ``build/drc-s106``, 1275 s
     - 0
     - 104,178
     - 14
   * - 107
     - ``build/drc-s107``, 1216 s
     - 0
     - 102,892
     - 16
   * - 108
     - ``build/drc-s108``, 1268 s
     - 0
     - 104,846
     - 13
   * - 109
     - ``build/drc-s109``, 1458 s
     - 0
     - 105,142
     - 16
   * - 110
     - ``build/drc-s110``, 1383 s
     - 0
     - 104,741
     - 14
   * - 111
     - ``build/drc-s111``, 1270 s
     - 0
     - 104,020
     - 14
   * - 112
     - ``build/drc-s112``, 1274 s
     - 0
     - 108,051
     - 14

Every marker that the deck found lies in one of 16 rules that the command
counts as broken by stock blocks too and does not judge. Summed over the
draws above they are:

::

   V7.M8.AUX.2      659,713
   V4.M5.AUX.2      185,021
   V5.M6.AUX.2      157,577
   V6.M7.AUX.2      118,127
   M1.S.2           111,036
   LIG.S.4-5        109,241
   V2.M3.AUX.2       89,502
   M4.S.5            32,868
   M5.S.5             5,202
   LIG.LISD.S.7       5,146
   V0.S.1             1,582
   M4.S.3               543
   V1.S.4               359
   GATE.S.1             319
   M4.S.4               243
   LIG.SDT.S.8          173

Most of these are the auxiliary via rules of the power grid (``V7.M8.AUX.2``,
``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V6.M7.AUX.2`` and ``V2.M3.AUX.2``), the
cell rows' M1 and LIG spacing, and the M4 and M5 spacing at the macros' pins.
No rule outside the stock list appeared in any draw, so nothing called for a
fix in the layout scripts.

Not covered
-----------

- The union of the windows read is unknown, and about 4% of the die (some 23
  windows) is expected to have been read by no draw.
- The macros are black boxes, taken as their LEF pins, in every draw.
- The stock rules are not judged by the command, and we did not look at their
  markers one by one.
