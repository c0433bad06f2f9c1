Kinneret-EFT release notes
==========================

Every release of Kinneret-EFT is the same flat block, ``kinneret_eft``, on
release 1.0's outline, pins, macros and M7 bands, so the abstract that the top
received with release 1.0 is still valid. A release is built by ``make
release`` from a clean checkout of its build commit with an empty build
folder, and is signed off by its release run, which must end in SIGNOFF PASS
under the release bars with every own check and its bad case passing after
it. Figures come from that run unless another run is named. Figures that
rest on the macros' typical-only views and fake layouts are estimates.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Build commit
     - Layout
     - Release run
     - Change
   * - 1.4
     - ``2b595c4``
     - ``a644a86``
     - run 52
     - HOLD in the RTL, one slot's batches every 32 cycles, MBIST_STATUS
       read with its own run's fail bits
   * - 1.3
     - ``54a36e7``
     - base of ``b6479d2``, close-hold revision on V1 to V5 and M2 to M6
     - run 46
     - HOLD status bit (STATUS bit 25) as a metal-only revision of 1.2
   * - 1.2
     - ``61a5105``
     - ``b6479d2``
     - run 36
     - spare cells, metal-only ECO stage, clock trim after routing
   * - 1.1
     - ``ff135ef``
     - ``146241f``
     - run 28
     - clock gating, pins placed from release 1.0's abstract
   * - 1.0
     - ``36a245d``
     - ``69a5b6a``
     - run 18
     - first release


The build commit is the commit to check out. The layout commit is the last
one that changes what the layout build reads, so every later commit up to
the build commit rebuilds the same routed DEF.

.. list-table:: Main figures of each release run
   :header-rows: 1

   * - Figure
     - 1.0 (run 18)
     - 1.1 (run 28)
     - 1.2 (run 36)
     - 1.3 (run 46)
     - 1.4 (run 52)
   * - Worst setup, every mode and corner
     - +35.4 ps
     - +29.0 ps
     - +32.8 ps
     - +32.8 ps
     - +20.9 ps
   * - Worst hold, every mode and corner
     - +3.4 ps
     - +6.0 ps
     - +5.4 ps
     - +5.4 ps
     - +3.9 ps
   * - Power at SS, workload run (estimate)
     - 141.2 mW
     - 128.2 mW
     - 128.6 mW
     - 128.6 mW
     - 128.8 mW
   * - Cell area, placed and routed
     - 18,453.8 um2
     - 17,264.5 um2
     - 17,447.8 um2
     - 17,447.8 um2
     - 17,597.3 um2
   * - Synthesized cells
     - 105,256
     - 92,214
     - 92,214
     - 92,228 (patched RTL)
     - 92,711
   * - Static IR drop, func, VDD and VSS (estimate)
     - 2.25%, 1.92%
     - 2.14%, 1.61%
     - 2.14%, 1.61%
     - 2.14%, 1.61%
     - 2.11%, 1.57%
   * - Static IR drop, shift, VDD and VSS (estimate)
     - 0.45%, 0.49%
     - 0.49%, 0.44%
     - 0.51%, 0.44%
     - 0.51%, 0.44%
     - 0.57%, 0.61%
   * - core_clk skew, SS and FF
     - 32.4 ps, 33.6 ps
     - 43.5 ps, 34.1 ps
     - 48.6 ps, 33.0 ps
     - 48.6 ps, 32.5 ps
     - 38.9 ps, 36.8 ps
   * - Hold-buffer area, func and shift
     - 1.92%, 1.76%
     - 2.35%, 2.20%
     - 2.19%, 2.01%
     - 2.19%, 2.01%
     - 2.59%, 2.15%
   * - SLVT share of logic cells
     - 3.8%
     - 3.4%
     - 3.5%
     - 3.5%
     - 4.0%
   * - Scan chains
     - 16 of 1,541 to 1,542
     - 16 of 1,541 to 1,542
     - 16 of 1,551 to 1,552
     - 16 of 1,551 to 1,552
     - 16 of 1,551 to 1,552
   * - Capture mask
     - nine hold misses (run 15)
     - empty
     - empty
     - empty
     - empty
   * - Hand-off check
     - 31 of 31
     - 32 of 32
     - 37 of 37
     - 38 of 38
     - 37 of 37

Coverage (99.64% of lines, 97.20% of branches) and the default draw of
mutants (30 of 30, 18 of 20 in control logic, survivors 94 and 95 argued in
run 12) are the same in releases 1.0 to 1.2, whose RTL has not changed since
commit ``26914cf``. Release 1.3's revision reaches 99.52% and 97.06% with
its design bench alone, and the same 30 of 30 and 18 of 20 (run 46).
Release 1.4 reaches 99.65% and 97.15%, and 30 of 30 and 17 of 20 (survivors
94, 101 and 102).

Release 1.4
-----------

Release 1.4 is laid out afresh from RTL that carries three changes. The
HOLD status bit of release 1.3's metal-only revision is part of the RTL,
the testbench and the model. The solver accepts a lane's next batch of a
slot while the slot's previous batch is in its last two stages, so one slot
takes a batch every 32 cycles, and at one track per lane on one patch at
BATCH.SIZE 16 the block takes one event every two cycles (release 1.3 took
16 in 40). MBIST_STATUS reads ``done`` only with the fail bits of the same
run, also when a core reset clears them while ``done`` crosses into
``tck``.

- The layout is that of ``a644a86``, whose flow repairs hold with a 2 ps
  margin before routing. The first layout of these changes (``9fa63ae``)
  failed the cell-area goal by 63 um2 (run 49). The cell area is now 2.7
  um2 under its goal.
- The outline, pins, macros and M7 bands are release 1.0's, and the
  hand-off check compares the abstract with release 1.0's (37 of 37).
- The design bench runs the locked cases in ``tests/cases`` (run 51).
- The shift mode's constraint audit at SS takes about 90 minutes, so the
  sign-off configuration doubles the command's time-outs.

Power at SS on the workload run is 128.8 mW, of which the macros draw 99.7
(estimate). Release run 52 was ``make release`` from a clean clone of
``2b595c4`` with an empty build folder. It ended in SIGNOFF PASS under the
release bars with 30 checks passed (the lock check among them) and four not
applicable (frozen, antenna, levels, faults). Every figure lay within 2% of
``runs/signoff.csv`` (the record of run 50, whose routed DEF is byte for
byte this one). Every own check with its bad case, the worst-path tables
and the IR maps passed after it in the same build.

What stays open in release 1.4:

- The release run's kit deck read the default draw of windows only (107 of
  532). Four more draws on this layout in the development build found no
  judged marker (run 54), which makes about 67.5% of the die, short of the
  95% that release 1.3's fourteen draws reached.
- Control mutants 94, 101 and 102 survive its design bench. Later commits
  add a test that catches 101 and argue 102 (run 53).
- There is no metal-only revision of this layout.

To rebuild it: ``git checkout 2b595c4 && make release``.

Release 1.3
-----------

Release 1.3 adds the HOLD status bit to release 1.2 as a metal-only
revision. HOLD is STATUS (0x028) bit 25, a sticky bit that is set in any
core clock cycle in which the hazard unit of either lane holds batch closes,
and is cleared by the core functional reset (specification, section
"Configuration and status registers"). The changes to the RTL, the model and
the tests are kept as patches in ``eco/close_hold/`` and applied to a copy,
so the base's RTL, scripts and masks stay those of release 1.2.

- The change takes 63 spare cells: 5 flops for the five new registers and
  58 gates (NOR2 15, NAND2 11, OAI21 9, BUFx4 9, AOI21 6, INV 6, AO22 2).
  They lie in the AHB slave (18), lane 0 (22), lane 1 (9) and the hazard
  units of lane 0 (12) and lane 1 (2).
- No cell is added, removed, resized or moved. The masks that change are M2
  to M6 and V1 to V5. M1, every cell layer, V6 and the layers above compare
  equal to release 1.2's (run 37).
- ``hrdata[25]`` is now the slowest ``hrdata`` bit in the Liberty models,
  788.0 ps from ``hclk`` at SS and 4 fF against 753.6 ps for the slowest
  bit of release 1.2 (integration notes, section "Release 1.3"). The abstract is
  byte for byte release 1.2's.
- The cluster ``spare_ahb_4`` is barred for this change
  (``eco/close_hold/spares_barred.tsv``), after an M2 end-of-line conflict at
  its flop that three reroutes could not clear (run 32).

The build of release 1.3 signs off both layouts. ``make signoff`` and ``make release``
build the base and sign it off with ``signoff/kinneret_eft.toml`` (output in
``build/signoff-full``) followed by its own checks. Beside it they run ``make
eco-metal ECO_NAME=close_hold`` on that base and sign the revision off with
``signoff/kinneret_eft_close_hold.toml`` (output in
``build/signoff-close_hold``), followed by the own checks with
``REVISION=close_hold``, whose results go under ``build/rev-close_hold``.
A run with ``--record`` signs the two off one after the other, because both
rewrite ``runs/signoff.csv``. CI also runs the revision's design bench on
the patched RTL. How a change goes in, and what the revision's configuration
holds, is described in the integration notes, section "Metal-only ECO".

Before this release the change went through the stage on release 1.2's
final base (run 37), after its qualification on an earlier base (run 32). The
stage took 723 s, took the same 63 spares, and routed 117 of 118 touched nets
again with no router violation. The whole
sign-off of the revision ended in SIGNOFF FAIL with 28 checks passed, among
them frozen (12 of 12), crossings, equiv and rtl against the patched design,
gatesim, slack (63 of 63), clocks and the default DRC draw. Two checks
failed:

- goals had no throughput figure, because the design bench was the change's
  own and measures none;
- record had no row for the configuration in ``runs/signoff.csv``.

After that run the change's tests were added to the copy of the release
testbench (``eco/close_hold/release_bench.patch``), which is now the
configuration's design bench with ``workload`` and ``stream``. The design
and bench checks then passed with 1,000 events and 500 lane updates per
kilocycle, and ``hold`` failed on the release RTL. The revision's whole sign-off with that bench
then passed without the release bars (run 41, which also wrote its record).

The first release run, run 43 at commit ``312c2df``, signed the base off,
but the revision failed coverage (89.72% of branches) and mutants (20 of
30) under the release bars, which count its design bench alone, then six
runs. The design bench got twelve runs (run 44), and its ``first_access``
run now goes on with the release testbench's ``resets``, whose shift-clock
count catches the two stagger mutants that survived (run 45).

Release run: run 46, commit ``54a36e7``. The base and the revision each
ended in SIGNOFF PASS under the release bars, with every own check and bad
case passing after them; the base's DEF is byte for byte release 1.2's. The
revision's part ran a second time in the same clone after the first attempt
was killed for memory (run record 46). Release 1.3 is rebuilt by ``git
checkout 54a36e7 && make release``.

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers and a metal-only ECO stage
that maps a functional change onto them (specification, section "Spare cells
and metal-only ECO").

- 152 clusters of 15 spare cells (2,280 cells, 212.8 um2, 1.23% of cell
  area), placed among the registers of eleven regions. Every register has a
  spare of each kind within 23.8 um (run 30). The spare flops stand in the
  scan chains.
- The routed clock tree is trimmed after routing, which brings core_clk skew
  from 56.5 to 48.6 ps at SS (run 31).
- A second round of the ECO stage's repair on the routed layout mends what
  the first round leaves, so the capture mask is empty (run 35).
- ``make eco-metal`` takes a change from patches to a timed, streamed and
  checked metal-only layout. It was qualified on the close-hold change, which
  this release does not carry (run 32, on the earlier base of ``88d1f3c``).
  In 955 s it used 63 spares, added no cell and routed M2 to M6 with no
  violation. Every sign-off mode kept positive slack, core_clk skew stayed
  at 48.6 ps at SS (32.5 ps at FF), the routed netlist was proved equal to
  the patched RTL, and the change's bench passed on the ECO netlist and
  failed on the base's.

Power at SS on the workload run is 128.6 mW, of which the macros draw 99.7,
the registers 15.1, the clock tree and gates 7.8 and the other logic 6.0
(estimate). Release run 36 was ``make release`` from a clean clone of
``b6479d2`` with an empty build folder. It ended in SIGNOFF PASS under the
release bars, with 30 checks passed (the lock check among them), four not
applicable (frozen, antenna, levels, faults) and nothing open. Every figure lay within 2% of
``runs/signoff.csv``. Every own check with its bad case, the worst-path
tables and the IR maps passed after it in the same build. Run 34 had signed
off an earlier layout of this release (``88d1f3c``), which left one capture
bit masked. The DRC draws beyond the default one ran in the development build
(run 38: 14 draws, 95.7% of the die by expectation, no judged marker), and
the record run after the release is run 39.

The build commit ``61a5105`` follows ``b6479d2`` with records, documents and
the close-hold change's tests and configuration only. Its ``make release``
signs off the base alone. To rebuild it: ``git checkout 61a5105 && make
release``.

What stayed open in release 1.2:

- The plan's 1.5% of cell area for spares did not fit the cell-area goal
  once the spare flops' tree and hold cells were counted. 1.23% does (run
  30).
- The clock trim leaves 1.4 ps under the 50 ps aim at SS. It only swaps cell
  flavours and stops when the ends of the spread have none left (run 31).
- The ECO stage's mapping is not a proof. The cut rests on simulation
  signatures, and only the equivalence of the routed result decides. It took
  30 patched-netlist cells and 63 spares for a change that a hand edit would
  make smaller, because the base has no net for the hazard unit's close hold
  (run 32).
- The close-hold change was not signed off (run 37, above).

Release 1.1
-----------

Release 1.1 gates the clocks of the registers that hold (412 clock gates,
specification, section "Clock gating"), and is placed and routed again on
release 1.0's outline. Power fell from 141.2 to 128.2 mW and cell area from
18,453.8 to 17,264.5 um2. Every signal pin is placed from release 1.0's
abstract table, so the abstract equals release 1.0's in all 339 items. The
ECO stage after routing repairs capture hold, and the capture mask is empty.
The hazard and random cases of the testbench now share one run, which freed
a run for a stuck-at-1 fault in a record macro (run 26).

Release run 28 built a clean clone of ``91a9c32`` with ``make final
power-sources chain-order``, fast-forwarded the clone to ``c0d677d`` (which
changes nothing the build reads), and ran ``make release``. It ended in
SIGNOFF PASS, 30 checks passed and four not applicable, and every own check
with its bad case passed after it. Its DRC check read the default draw only.
Run 25 had signed off the same layout with the stuck-at-1 run outside the
design's bench. The test-pin settling check was added after run 28 (commit
``0d61845``) and ran on the same layout (run 29).

To rebuild it: ``git checkout ff135ef && make release``.

Release 1.0
-----------

Release 1.0 is the first signed-off block, at LANES = 2 with 14 macros, with
its RTL frozen at commit ``26914cf`` (run 10). Release run 18 was ``make
release`` from a clean clone of ``36a245d`` with an empty build folder. It
ended in SIGNOFF PASS under the release bars, 30 checks passed and four not
applicable (frozen, antenna, levels, faults), and every own check with its
bad case passed. The whole make took 93 minutes. The ECO stage found nothing
to repair, and every sign-off figure equals those of runs 10, 11 and 17.
Capture was timed by our own script with nine hold misses of at most 3.64 ps
at FF masked (run 15). The record was written by run 19.

To rebuild it: ``git checkout 36a245d && make release``.
