Run 40: own checks on the close-hold revision
=============================================

Release 1.3 is the close-hold change carried onto release 1.2's layout on
metal alone. We ran the own checks with their bad cases on the revision's
routed files (``build/eco-close_hold/route/eco.*``, written by the ECO stage
at 15:20 and found up to date by the stage's last call) and, for comparison,
on the base layout of commit ``b6479d2``. The own checks were those of
``a64b9b6``. The commands were:

- ``make own-checks`` on the base, 1,461 s including the forced repair.
- ``make m7-bands m7-bands-selftest`` on the base, 45 s. The base's own
  checks do not include the bands, which CI runs.
- ``make own-checks REVISION=close_hold``, 1,142 s. With REVISION set the
  set gains the M7 bands and the mask comparison against the base, and loses
  the forced repair of the base's timing ECO.

Every check passed on both layouts, and every bad case failed as it must.
The revision's chain flush read its own chain-order description, written from
its routed DEF with the five used spare flops under their registers (the
chain-order rule of ``170c6a4``, in the working tree when the run started).
The revision's results are under ``build/rev-close_hold`` and the base's
stayed where they were, none of them rewritten by the revision's run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision
   * - Skew per group at SS (G0, G1, G2, H)
     - 38.0, 36.9, 29.0, 12.2 ps
     - 38.0, 36.6, 29.0, 11.4 ps
   * - Skew per group at FF (G0, G1, G2, H)
     - 33.0, 25.2, 25.5, 7.0 ps
     - 32.5, 25.2, 25.5, 6.9 ps
   * - Core-clock skew, SS and FF
     - 48.6 and 33.0 ps
     - 48.6 and 32.5 ps
   * - Stagger at SS (G2 to G1, G1 to G0)
     - 683.6 and 673.1 ps
     - 683.9 and 673.1 ps
   * - Stagger at FF (G2 to G1, G1 to G0)
     - 314.1 and 325.6 ps
     - 314.1 and 326.0 ps
   * - Registers on G0, G1, G2 and H
     - 11,998, 5,954, 6,346 and 527
     - the same
   * - Hold cells (func and mbist, shift)
     - 2.19% and 2.01% of cell area, 6,450 cells
     - the same
   * - SLVT share of logic cells
     - 3.5% (3,777 of 108,948)
     - the same
   * - Shift IR at 1.25 times the load (VDD, VSS)
     - 0.51% and 0.44% of 24.78 mW
     - the same
   * - Test-pin settling at SS (scan_en, test_mode)
     - 1,753.1 and 477.4 ps
     - 1,753.6 and 477.5 ps
   * - Test-pin settling at FF (scan_en, test_mode)
     - 841.9 and 245.0 ps
     - 842.1 and 245.1 ps
   * - Chain flush
     - 16 of 16 chains, 1,551 to 1,552 cells each
     - the same
   * - Memory BIST on the netlist
     - 15 of 15 clean and with each of the three faults
     - the same
   * - Four-state reset
     - 6 of 6 on RTL and netlist
     - 6 of 6 on the patched RTL and the revision's netlist
   * - Capture endpoints that miss, SS and FF
     - none (worst hold +7.80 and +4.00 ps)
     - none (worst hold +4.74 and +5.03 ps)
   * - Capture mask written at FF
     - empty
     - empty
   * - M7 bands
     - 0 of 17,011 signal shapes inside the 23 bands
     - the same
   * - Masks against the base
     - not applicable
     - 42 layers compared, only V1 to V5 and M2 to M6 changed

The hand-off check (37 items on the base, 38 on the revision with its spare
use) and the spare reach passed on both. The base's figures are those of
release run 36. The logs that were in
``build/flow`` before this run came from the layout of ``88d1f3c`` and
differ from both, so they were not used for the comparison.

Clock trees
-----------

The five spare flops that now hold registers were already leaves of their
roots, so every root has the same register count as in the base
(``spare_hazard0_6_flop`` and ``spare_ahb_7_flop`` on G0,
``spare_hazard1_0_flop`` on G1, ``spare_ahb_3_flop`` and ``spare_ahb_8_flop``
on H). No clock net is among the touched nets. The small changes in skew come
from the earliest registers of G0, G1 and H arriving 0.1 to 0.7 ps later,
with the latest within 0.03 ps of the base. They are the same registers as in
the base::

    base      INFO earliest_h_slow {u_ahb.status_mask[24]$_DFFE_PP_/CLK} 224.445
    revision  INFO earliest_h_slow {u_ahb.status_mask[24]$_DFFE_PP_/CLK} 225.174

We take this to come from the revision's new extraction, which sees the new
wires beside those branches, but we did not trace it net by net.

Capture
-------

The revision's capture timing lists no failing endpoint, so the committed
mask (empty) still holds. One crossing is new: the snapshot bit that the
change adds runs from ``spare_ahb_7_flop`` (``u_ahb.snap_bus[46]``) into
``spare_ahb_3_flop`` (``u_ahb.snap_fields[14]``), which makes 55 core to
hclk endpoints against 54, none failing.

Masks
-----

The comparison was run again from the revision's GDS and the base's
``final.gds``::

    INFO M1 (19/0): shapes moved, mask equal
    INFO layer changed: M6 (60/0) 6.0117 um2 in 27 pieces
    PASS mask_compare 42 layers compared, changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6

Its bad cases are the ECO stage's own, a box added on M7 and an inverter
moved by a site. Both failed and named the held layer (M7 and M1).

What was not checked
--------------------

- The worst-path tables and IR maps of the revision need its full sign-off
  run, whose last folder (``build/signoff-close_hold``, run 37) is older than
  the current routed files. ``make worst-paths ir-maps`` with their bad cases
  and REVISION set ran on that folder only to show that they read it and
  write under ``build/rev-close_hold``, and their tables and maps were not
  judged.
- The mask bad cases write their GDS copies into the ECO stage's folder
  (``build/eco-close_hold/route/mask-selftest``), not under
  ``build/rev-close_hold``, and the stage's GDS is kept from being streamed
  again by that call.
- During the revision's run the patched copy of the sources was written
  again by another make call (after a bench patch changed). The four-state
  RTL run had read it before, and ``rtl.patch`` did not change, so the RTL
  it simulated is the one the revision was built from.
