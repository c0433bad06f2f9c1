Run 33: DRC draws on the base of release 1.2
============================================

The sign-off command runs the kit's deck on 107 of the die's 532 windows a
run, drawn anew for each ``--seed``. Fourteen draws are needed for 95% of the
die by expectation (run 14). ``make drc-draws`` runs the draws in folders of
their own and ``scripts/drc_draws.py`` tables them; each draw took 26 to 29
minutes of wall time beside the sign-off runs.

The layout changed three times in this release's work (runs 30 and 31), so the
draws started on the first two bases were stopped and thrown away. On the final
base (layout of commit ``88d1f3c``) these draws ran:

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Judged markers
     - Stock markers
     - Stock rules
   * - default
     - release run 34
     - 0
     - 111,325
     - 16
   * - 101
     - ``build/drc-draws/s101``, 1630 s
     - 0
     - 107,902
     - 13
   * - 102
     - ``build/drc-draws/s102``, 1725 s
     - 0
     - 108,514
     - 13
   * - 103
     - ``build/drc-draws/s103``, 1543 s
     - 0
     - 109,631
     - 16
   * - 104
     - ``build/drc-draws/s104``, 1599 s
     - 0
     - 105,868
     - 15

No draw found a marker that the check judges. With 107 of 532 windows a draw, the five draws are expected
to have read 67.4% of the die, 1 - (425/532)^5 (the table script gives 59.3%
for the four seeded draws alone). A sixth draw (seed 105) was stopped when
the work landed. The 95% of the plan
needs nine more draws, about four hours of one stream at this load; they are
open. The default draw of the close-hold ECO's layout ran in its sign-off run
(run 32).
