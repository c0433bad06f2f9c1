Run 42: DRC draws on the close-hold revision
============================================

A clean clone of commit ``303af31`` (run 41's folder), on the revision's
routed layout, whose DEF equals the development build's and the release
run's. ``make drc-draws REVISION=close_hold`` ran the kit's deck through the
sign-off command with the revision's configuration on 13 seeded draws of 107
windows each, in two streams of ``-j 3`` beside the other runs. The default
draw is the one of the whole sign-off run 41 on the same DEF and GDS. The
table is ``make drc-draws-table REVISION=close_hold``.

::

   seed     verdict       windows     judged  stock markers  stock rules  run time
   default  PASS/pass     107 of 532  0       111,342        16           4415 s
   23       PARTIAL/pass  107 of 532  0       112,740        15           1619 s
   101      PARTIAL/pass  107 of 532  0       107,915        13           1641 s
   102      PARTIAL/pass  107 of 532  0       108,530        13           1615 s
   103      PARTIAL/pass  107 of 532  0       109,643        16           1460 s
   104      PARTIAL/pass  107 of 532  0       105,880        15           1642 s
   105      PARTIAL/pass  107 of 532  0       111,152        13           1675 s
   106      PARTIAL/pass  107 of 532  0       106,536        15           1366 s
   107      PARTIAL/pass  107 of 532  0       103,318        13           1554 s
   108      PARTIAL/pass  107 of 532  0       107,540        16           1685 s
   109      PARTIAL/pass  107 of 532  0       108,403        14           1648 s
   110      PARTIAL/pass  107 of 532  0       109,402        16           1518 s
   111      PARTIAL/pass  107 of 532  0       108,068        14           1670 s
   112      PARTIAL/pass  107 of 532  0       110,414        16           1667 s
   
   Expected coverage of the die: 95.7% (about 509 of 532 windows) after 14 draws
   
   PASS drc_draws: no judged marker in 14 draws

No draw found a marker that the check judges. The stock markers follow
release 1.2's draws of the same seeds within 0.03% (run 38), as a change on
M2 to M6 of 118 nets should leave them.

The table first refused run 41's default draw beside the seeded ones,
because it compared the hashes of ``build/flow/final.def`` and ``final.gds``,
which a revision's draw does not read. Every revision draw then compared
equal, as a layout of ``None``. The table now takes the layout's files
(``--layout``, the revision's ``eco.def`` and ``eco.gds`` under
``REVISION``) and fails on a draw that does not name their hashes. The new
bad case of ``make drc-draws-selftest`` renames the DEF's entry and must
fail, and it does on both the base and the revision.
