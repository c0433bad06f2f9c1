Run 22: capture hold repair in the ECO stage
============================================

Release 1.0 masked nine capture hold misses of at most 3.64 ps at FF in
``handoff/capture_mask.tsv`` rather than change the signed-off layout for a
mode that is not signed off (run 15). For release 1.1 the ECO stage after
routing times capture beside func, shift and mbist and repairs its hold
misses in the same way, so that the test program needs no capture mask. This
run develops the change on a private copy of release 1.0's routed layout (the
layout of ``69a5b6a``, with the constraints of ``36a245d``).

Change
------

- ``capture`` joins the stage's modes. ``constraints/capture.sdc`` is timed
  at SS and FF before and after a repair, one mode and one corner in a
  session of its own, and capture is repaired after mbist, fast corner first,
  with the same margins, delay cell, setup guard and cell limit as the
  sign-off modes. The stage's input stamp includes ``capture.sdc``.
- Capture has no generated clock, but it is timed one corner a session like
  the other modes and like the capture script, so that the stage and the
  check read the same figures. The route step loads both corners, but only
  to drive the router, and judges nothing.
- ``make eco-selftest`` expects two timing lines after the repair for each
  mode, now eight.
- ``make capture-timing-selftest`` gains a second bad case. The committed
  ``tests/cases/capture_mask_stale.tsv`` lists release 1.0's worst miss
  (``u_ahb.batch_age[5]``), which the stage now repairs, and the check must
  fail on it as a stale entry.
- ``make capture-mask`` writes the mask as before. It now holds only its
  header.

Results on release 1.0's layout
-------------------------------

``make eco`` with ``FLOW_BUILD`` and ``FLOW_NETLIST`` pointing at the copy,
once at the stage's present hold margin of 3 ps and once at 0, the margin
before it. The sign-off modes had nothing to repair at either. Capture had
the nine misses of run 15 at FF and four at SS, with the same figures, and 24
more endpoints at FF between +0.55 and +2.97 ps, under the 3 ps margin:

::

   ECO slack before capture fast setup 277.03 hold -3.64 ps, 0 setup and 33 hold endpoints under the margins
   ECO slack before capture slow setup 193.14 hold -3.51 ps, 0 setup and 7 hold endpoints under the margins
   ECO hold capture fast: 33 endpoints, 0 met already, 33 repaired with 33 cells, 0 left
   ECO hold capture slow: 7 endpoints, 7 met already, 0 repaired with 0 cells, 0 left
   ECO route: 33 cells placed, 66 nets routed again
   ECO router violations: 0 in 7_eco_drc.rpt
   ECO slack after capture fast setup 277.03 hold 3.08 ps, 0 setup and 0 hold endpoints under the margins
   ECO slack after capture slow setup 194.56 hold 9.24 ps, 0 setup and 0 hold endpoints under the margins

One ``HB1xp67_ASAP7_75t_R`` in front of each D pin was enough everywhere. It
took the nine misses to between +9.56 and +11.78 ps at FF, timed before the
new nets had wires. The other 24 endpoints are AHB seed and configuration
registers fed from ``hwdata`` and TAP ``fail_sample`` flops fed from the
BIST fail bits, the same two paths as the misses. The legalizer moved the
new cells 0.5 um at most, and the detailed route left no violation. After
extraction the worst capture hold at FF is +3.08 ps at
``u_ahb.seed_store[7][5]``, which stood just over the margin and got no cell.

At a margin of 0 the stage added nine cells, one to each miss, and the worst
capture hold at FF was then +0.55 ps at ``u_tap.fail_sample[6]``, which met
before the repair.

.. list-table:: Worst slack in ps from the stage's own timing (flow SPEF, one corner a session)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after, margin 3 ps
     - Hold after, margin 0
   * - func SS
     - 27.15
     - 27.15
     - 18.21
     - 18.21
     - 18.21
   * - func FF
     - 197.04
     - 197.04
     - 3.84
     - 3.84
     - 3.84
   * - shift SS
     - 207.43
     - 207.43
     - 18.21
     - 18.21
     - 18.21
   * - shift FF
     - 276.51
     - 276.51
     - 3.84
     - 3.84
     - 3.84
   * - mbist SS
     - 27.15
     - 27.15
     - 18.21
     - 18.21
     - 18.21
   * - mbist FF
     - 197.04
     - 197.04
     - 3.84
     - 3.84
     - 3.84
   * - capture SS
     - 193.14
     - 194.56
     - -3.51 (4 misses)
     - +9.24
     - +3.78
   * - capture FF
     - 277.03
     - 277.03
     - -3.64 (9 misses)
     - +3.08
     - +0.55

.. list-table:: Capture before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 15)
     - Margin 3 ps
     - Margin 0
   * - Hold misses at FF, at SS
     - 9, 4
     - 0, 0
     - 0, 0
   * - Worst capture hold at FF
     - -3.64 ps (``u_ahb.batch_age[5]``)
     - +3.08 ps (``u_ahb.seed_store[7][5]``)
     - +0.55 ps (``u_tap.fail_sample[6]``)
   * - Cells added
     - none
     - 33 ``HB1xp67_ASAP7_75t_R``, 1.92 um2
     - 9, 0.52 um2
   * - Capture mask
     - 9 rows, 7 scan bits
     - empty
     - empty
   * - ECO stage wall time
     - 46 s (no change)
     - 229 s
     - 202 s

Checks on the repaired layouts:

- ``make capture-mask`` and then ``make capture-timing`` with the empty mask,
  on each layout: 28 of 28 items at SS and at FF, no failing endpoint and no
  crossing under zero.
- ``make route-check`` in func, shift and mbist, on each layout: every item
  passes, with the same slacks as release 1.0 (func SS setup +27.15 ps, FF
  hold +3.84 ps).
- ``signoff run --only slack`` from a copy of the committed files whose
  ``build/flow`` leads to the private layout, on the repaired ``final.def``
  of margin 0: 63 of 63 items passed, and every setup and hold figure of
  func, shift and mbist at SS, TT and FF equals release 1.0's (run 18). Worst
  setup +35.4 ps (func and mbist at SS), worst hold +3.4 ps (FF), hold at TT
  +6.9 ps.

  ::

     PASS  slack        63 of 63 items passed, 1666 s
     figures: period_ns=0.833 setup_slack_ns=0.035449 hold_slack_ns=0.00337

- The same on the ``final.def`` of margin 3 ps: 63 of 63 items passed, and
  every figure equals release 1.0's but shift setup at SS, +207.521 ps
  against +207.524 ps.

  ::

     PASS  slack        63 of 63 items passed, 941 s
     figures: period_ns=0.833 setup_slack_ns=0.035449 hold_slack_ns=0.00337

- ``make capture-timing-selftest``: the first bad case fails with 1,979 hold
  misses at FF outside the mask and G0's root 654.9 ps behind G2's, and the
  second with ``FAIL capture_mask_fast 1 endpoints listed, 1 of those written
  at this corner no longer miss``.
- ``make eco-selftest`` (hold margin 15 ps): eight timing lines after the
  repair, no router violation, a new GDS. Capture added 343 cells at FF to
  321 of its 1,541 endpoints under the margin, the rest having been mended by
  func's 1,230 cells.

Release 1.1 layout
------------------

On the layout of commit ``146241f`` capture had more misses than release
1.0's, because the gated registers of one group now sit behind subtrees of
their own. The stage repaired them all:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before repair
     - Endpoints under the 3 ps margin
     - Repaired
     - After repair
   * - FF
     - -1.62 ps
     - 74 (2 met once others were mended)
     - 72, one cell each
     - +3.79 ps
   * - SS
     - -6.00 ps
     - 87 (64 met already)
     - 23, one cell each
     - +1.10 ps (6 endpoints under the margin, none missing)

``make capture-mask`` then wrote an empty mask, and ``make capture-timing``
passed 28 of 28 items at each corner. The sign-off modes were unchanged by
the repair (the stage's own timing after repair, and run 24).

Not run
-------

- Capture is timed on the flow's SPEF only, not by sign-off's extraction.
- The stage's capture sessions time the checks that its other sessions time.
  The capture script also turns on recovery, removal and gated-clock checks,
  which found nothing here.
- Equivalence, the netlist simulations, the chain flush, the clock check,
  DRC, LVS and the hold-buffer figures were not run on the repaired layouts.
  The new cells sit in front of D pins, not SI pins, and ``make
  chain-order`` on each repaired layout wrote a description equal to the
  committed one.
- The copy held only the routed results, so one make call rebuilt the
  layout in the private folder from release 1.0's netlist. Its database, DEF,
  netlist and SPEF came out equal byte for byte to the kept ones, and the
  stage's input stamp did not change.
