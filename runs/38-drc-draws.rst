Run 38: DRC draws on the final base
===================================

Development build, layout of commit ``b6479d2`` (run 35, the same DEF as the
release run 36). ``make drc-draws`` ran the kit's deck through the sign-off
command on 13 seeded draws of 107 windows each, in two or three streams of
``-j 3`` beside the other runs; the default draw ran in the release run 36.
The table below is ``build/drc-draws/draws.txt`` from ``make
drc-draws-table``.

::

   seed  verdict       windows     judged  stock markers  stock rules  run time
   23    PARTIAL/pass  107 of 532  0       112,717        15           1446 s
   101   PARTIAL/pass  107 of 532  0       107,902        13           1240 s
   102   PARTIAL/pass  107 of 532  0       108,514        13           1313 s
   103   PARTIAL/pass  107 of 532  0       109,629        16           1339 s
   104   PARTIAL/pass  107 of 532  0       105,868        15           1439 s
   105   PARTIAL/pass  107 of 532  0       111,141        13           1587 s
   106   PARTIAL/pass  107 of 532  0       106,533        15           1364 s
   107   PARTIAL/pass  107 of 532  0       103,303        13           1460 s
   108   PARTIAL/pass  107 of 532  0       107,538        16           1505 s
   109   PARTIAL/pass  107 of 532  0       108,392        14           1533 s
   110   PARTIAL/pass  107 of 532  0       109,380        16           1471 s
   111   PARTIAL/pass  107 of 532  0       108,047        14           1304 s
   112   PARTIAL/pass  107 of 532  0       110,383        16           1485 s
   
   Expected coverage of the die: 94.6% (about 503 of 532 windows) after 13 draws
   14 draws of 107 windows are needed for 95%
   
   PASS drc_draws: no judged marker in 13 draws

With the default draw (no judged marker, 111,327 stock markers in 16 rules)
the 14 draws are expected to have read 95.7% of the die, 1 - (425/532)^14;
the table's 94.6% counts the 13 seeded draws alone. No draw found a marker
that the check judges. The draws of run 33 were on run 34's layout and were
not reused. The close-hold ECO's layout had its default draw in run 37 (no
judged marker).
