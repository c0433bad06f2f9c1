Run 46: release 1.3, signed off
===============================

A clean clone of commit ``54a36e7`` with an empty build folder, beside the
development folder so that the locked targets were compared. ``make
release`` built the base, signed it off under the release bars and, beside
it, built the close-hold revision on it and started its sign-off
(23:25 UTC).

Base
----

- The routed DEF is byte for byte release 1.2's (runs 36 and 43).
- SIGNOFF PASS, 30 checks passed and four not applicable (frozen, antenna,
  levels, faults), every figure within 2% of ``runs/signoff.csv`` (record,
  18 of 18). Every check and figure equals run 43's. Excerpt in
  ``runs/46-release-1.3-base-excerpt.txt``.
- Every own check with its bad case passed after it, then the worst-path
  tables and the IR maps with theirs (01:18 UTC).

Revision
--------

The revision's first sign-off was killed by the kernel's out-of-memory
handler about 35 minutes in: a third sign-off, the revision's record run in
another clone, had been started beside the release, and each sign-off holds
a process of about 10 GB. The record run was stopped, and the revision's
part was run again in the same clone with ``make signoff-revision
SIGNOFF_FLAGS=--release`` (00:06 UTC), beside the base's remaining sign-off
and own checks. ``make eco-metal`` found the stage's results up to date and
repeated only its equivalence step (proved).

- Sign-off under the release bars: SIGNOFF PASS, 31 checks passed and three
  not applicable (antenna, levels, faults). Excerpt in
  ``runs/46-release-1.3-revision-excerpt.txt``.

  - design bench of twelve runs with ``first_access`` followed by
    ``resets``: coverage 99.52% of lines and 97.06% of branches, mutants 30
    of 30 (18 of 20 in control logic), as in run 45;
  - goals 10 of 10: 1,000 events and 500 lane updates per kilocycle, die
    49,644 um2, power 128.58 mW, cell area 17,448 um2, cells added, removed,
    resized and moved 0, nets rerouted 118 of at most 118;
  - gatesim 24 of 24 (the twelve runs on the synthesized and routed
    revision netlists), frozen 12 of 12, equiv, rtl, crossings 13 of 13,
    slack 63 of 63, clocks 36 of 36, the default DRC draw, record 18 of 18
    within 2% of run 41's row, rebuilt 2 of 2 (chain order, spare table).

- Own checks on the revision (``make own-checks REVISION=close_hold``),
  each with its bad case, then the worst-path tables and IR maps on the
  revision's sign-off report: all passed (02:06 UTC). Chain flush 16 of 16,
  memory BIST clean and with the three faults, four-state reset on the
  patched RTL and the netlist, capture timing 28 of 28 with an empty mask
  (hold +4.7 ps SS), clock check 41 of 41 (core_clk skew 48.6 ps SS and
  32.5 ps FF, groups at most 38.0 ps, stagger 314.1 ps FF and 673.1 ps SS),
  hold cells 2.19% (shift 2.01%), SLVT 3.5%, shift IR 0.51% VDD and 0.44%
  VSS, ``scan_en`` settled by 1,753.6 ps at SS, M7 bands, masks changed on V1
  to V5 and M2 to M6 alone, hand-off check 38 of 38. These equal run 43's.

With both parts passing, release 1.3 is signed off by this run at build
commit ``54a36e7``. ``make release`` itself ended in error, because its
revision part had been killed; the part that passed is the same target run
again in the same clone.
