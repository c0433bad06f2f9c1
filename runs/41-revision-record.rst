Run 41: record of the close-hold revision
=========================================

A clean clone of commit ``303af31`` beside the development folder, with the
release 1.2 build folder of run 36 (its base files are byte for byte those of
``b6479d2``). ``make eco-metal ECO_NAME=close_hold`` built the revision in
894 s, and its routed DEF equals the development build's. Then ``signoff run
-j 4 --record signoff/kinneret_eft_close_hold.toml`` ran every check once and
wrote the configuration's first row into ``runs/signoff.csv``. Excerpt in
``runs/41-revision-record-excerpt.txt``.

- Verdict: SIGNOFF PASS, 29 checks passed, and antenna, rebuilt, levels,
  faults and record not applicable. Record was not compared because the run
  wrote the figures. Rebuilt had nothing to compare at that commit. The
  revision's chain-order description and spare table were added to the
  configuration afterwards, in ``48ae2b6``.
- Goals passed 10 of 10. These are the locked goals and the revision's own
  metal-only targets, with the figures below.
- The design bench was the one of ``303af31``, with ``hold``,
  ``hold_reset``, ``workload`` and ``stream``. The tests ``hold_hreset``
  and ``first_access`` came later, so this run did not simulate them. The
  figures that the record keeps come from ``workload`` and the layout, and
  do not depend on those tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2 (run 36)
     - Revision (this run)
     - Target
   * - cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
     - 0 each
   * - nets routed again
     - not applicable
     - 118
     - at most 118, the edit's touched nets
   * - setup slack, SS
     - +32.8 ps
     - +32.8 ps
     - not negative
   * - hold slack, FF
     - +5.4 ps
     - +5.4 ps
     - not negative
   * - power at SS, workload
     - 128.58 mW
     - 128.58 mW
     - 130.0 mW
   * - cell area
     - 17,447.8 um2
     - 17,447.8 um2
     - 17,600 um2
   * - wire length
     - 730,902 um
     - 732,021 um
     - none
   * - timed endpoints
     - 133,816
     - 133,826
     - none
   * - synthesized cells
     - 92,214
     - 92,228 (patched RTL)
     - 164,000
   * - events; lane updates per kilocycle
     - 1,000; 500
     - 1,000; 500
     - 1,000; 500
   * - DRC, default draw
     - no judged marker
     - no judged marker, 111,342 stock markers
     - none judged

The 1,119 um of new wire and the ten new timed endpoints are the change's
nets and its five registers. Slack and power are unchanged to the shown
digits. The worst setup path at SS and the worst hold path at FF do not run
through a touched net. The ECO stage's own timing puts the change's nets at
+52.8 ps setup at SS and +19.5 ps hold at FF.
