Run 49: record run of the layout of 9fa63ae, which failed the cell-area goal
==========================================================================

The development build of ``066c665`` (its last build change is ``9fa63ae``),
with the routed layout of run 48, unchanged. ``make signoff
SIGNOFF_FLAGS=--record`` ran ``signoff run -j 4 --record
signoff/kinneret_eft.toml``. Beside it ran four DRC draws (seeds 23 and 101
to 103, ``-j 3`` each, two at a time) and, for a while, the own checks in a
clean clone of the same commit.

Verdict: SIGNOFF FAIL after 9,283 s, 24 checks passed, five failed. Excerpt
in ``runs/49-signoff-excerpt.txt``.

- goals: ``cell_area_um2`` 17,663 against the goal of at most 17,600. The
  other five goals passed: 1,000 events and 500 lane updates per kilocycle,
  500 as the lowest lane figure over the runs, die 49,644 um2, power
  128.86 mW at SS.
- clocks, sdc, constrained and exceptions: each ended in "openroad had not
  finished after 60 minutes" on the constraint audit of the shift mode at
  SS. The audits of func and mbist at SS took 40 and 38 minutes beside the
  other runs; the shift audit had written 4.3 MB of its table when it was
  stopped, against 9.6 MB for a finished func audit.

Passed: lock, rebuilt, design, bench (17 of 17), coverage (99.65% of lines,
97.15% of branches), mutants (30 of 30, 17 of 20 in control logic), gatesim
(24 of 24), rtl, equiv, structure, crossings, placement, size, macros, grid,
lvs, power, ir (2.11% VDD, 1.57% VSS), parasitics, corners, slack (63 of 63:
setup +27.6 ps, hold +6.4 ps), electrical, routing (0 violations) and the
default DRC draw (no judged marker). Its three surviving control mutants
are 94 (argued in run 12), 101 (the follower's drop when its predecessor in
the last stage retires or moves the track) and 102 (the loop bound of the
context pipeline); no test drops a follower, as the README lists.

Diagnosis of the cell area
--------------------------

The own check ``figures`` read 17,663.5 um2 of standard cells, the same
figure as sign-off. Hold cells took 524.0 um2 (2.97%): 317.5 um2 added at
the clock tree, 188.6 at global route and 17.9 in the ECO stage; 440.7 um2
of it on scan paths. Release 1.3 had 2.19%. The RTL changes of the new
layout added 483 synthesized cells, and the rest of the growth is hold
cells.

The flow repaired hold with a 5 ps margin on estimated wires at the clock
tree and again at global route, and the ECO stage then repairs hold once
more on the extracted layout with its own margin of 3 ps, so the 5 ps
margin bought nothing that reached sign-off. The global-route repair of
this layout shows it: 79 endpoints missed hold, and the repair went on
adding buffers after the worst hold slack on its table had reached +8.1 ps,
to 3,192.

Fixes
-----

- ``flow/config.mk``: hold margin 2 ps at the clock tree and global route
  (commit ``a644a86``). A trial from placement in a clone gave 17,597.3 um2
  of standard cells with 456.5 um2 of hold cells (2.59%): 250.0 um2 at the
  clock tree, 188.9 at global route, 17.6 in the ECO stage. The ECO stage's
  timing on it: setup +15.4 ps at slow, hold +3.5 ps in func at fast and
  +3.1 ps in capture. That leaves 2.7 um2 under the goal.
- ``signoff/kinneret_eft.toml``: ``patience = 2`` doubles every tool's
  time-out of the sign-off command (commit ``196e865``).

A second trial that also downsized non-critical cells after global route
(the stock flow's power recovery) stopped at that step with STA-0103: the
stock step reports power without naming one of the two corners that the
flow loads. It was not repeated.

The four DRC draws on this layout found no judged marker (59.3% of the die
by expectation); they were stopped with the other runs on it once the
layout was to be replaced.
