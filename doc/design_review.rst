Kinneret-EFT design review
==========================

The plan was reviewed before design work by reviewers outside the design,
who worked concrete cases through it. A second set of cases came from a later
reading of the plan and the requirements. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``test=retire``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tracks that stop receiving events keep their slots for ever, and host
       seeds wait for good.
     - serious
     - Batches also close on age; an inactivity timeout retires and reports the
       track; the host can retire a track.
     - ``test=retire`` (every slot seeded, events to half of them only, one
       inactivity retire word for each of the others, as many new seeds
       accepted)
   * - R2
     - A batch closed just before a retirement produces an update after the
       retire word; a re-seeded slot keeps the old accumulator.
     - serious
     - Generation bumped at every seed, re-base and retirement; clear tokens
       empty the accumulator and drop a waiting batch.
     - ``test=retire`` and ``test=slots`` (re-seed of every slot after a
       retirement with a partial accumulator, compared with the model); a
       retirement with a closed batch waiting in the hand-off is not directed yet
   * - R3
     - An output stall lets an open batch grow past its widths.
     - serious
     - Batches capped at 64 events; a lane with a full batch and a busy hand-off
       holds, and back-pressure reaches ``evt_ready``.
     - ``test=stall`` (10,000 cycles of stall and twelve shorter ones, every
       lane saturated, model compare after release)
   * - R4
     - A reset of one domain corrupts the seed queue and the handshakes, and
       seeds are accepted while the core is in reset.
     - serious
     - Each reset clears both sides of every crossing; core accesses end in
       ERROR during core reset; minimum reset lengths cover both synchronizers.
     - ``test=resets``, ``test=ahb``
   * - R5
     - The AHB slave loses the first transfers after ``hresetn`` rises.
     - serious
     - ``hresetn`` is the hclk domain's synchronous reset with no synchronizer,
       timed as an AHB input.
     - ``test=ahb`` (transfers at the first three edges, reset in a wait state)
   * - R6
     - Memory BIST can report a pass it never ran, can be stopped by closed
       clock gates, and can start by itself.
     - serious
     - Status is done plus a fail bit per macro, done cleared at start; BIST
       select opens the gates on macro branches; the start is a synchronized
       level request with a rising-edge rule; ``trst_n`` resets the TAP.
     - ``test=mbist``, ``test=mbist_fault`` (stuck-at-0 cells in a bank and in
       a record macro, and a stuck-at-1 cell in the same record macro);
       ``make mbist-netlist`` on the final netlist (the same three faults);
       ``make reset-four-state``
   * - R7
     - In shift the hclk root belongs to no group.
     - serious
     - The hclk root takes G0's branch in test mode.
     - top level clock roots; ``test=resets`` (shift-clock phase needs all
       three groups clocking); ``make check-clocks`` (hclk-root sinks counted
       in G0, both corners); ``make chain-flush`` (zero delay only)
   * - R8
     - Hold buffers exceed 7% of the cell area.
     - serious
     - Bank clocks no later than their registers; HB cells allowed; stagger only
       while ``scan_en`` is high.
     - ``make figures`` (hold-buffer area by source and mode, 1.92% at most);
       ``make check-clocks`` (bank clock lead at FF)
   * - R9
     - The IR limit was checked at the typical corner.
     - serious
     - Power corner at the slow corner.
     - signoff ``ir`` at SS; ``make shift-ir`` at 0.63 V
   * - R10
     - The solver has no spare rate for commands.
     - minor
     - Batches of 16 to 64 events; round-robin between batches and commands.
     - ``test=workload`` (smallest batch with seeding traffic)
   * - R11
     - Rows and columns beyond the patch edge alias a neighbouring track.
     - minor
     - Out-of-patch rows and columns are never read and count as empty.
     - ``test=hazard_random``, hazard part (rows and columns 0 and 15 next to an adjacent track),
       ``test=slots`` (scrub across the 16-bit wrap)
   * - R12
     - Overlapping tracks in one lane halve the throughput.
     - minor
     - Overlapping seeds and splits go to another lane when one has a free
       slot; throughput stated as one event per 2k cycles.
     - ``test=hazard_random``, hazard part (two and three overlapping tracks), ``test=slots``
       (overlap at the patch edges, and across each block edge of every slot),
       ``test=workload``
   * - R13
     - One March count does not fit two macro depths.
     - minor
     - Each wrapper has its own address limit.
     - ``test=mbist``, ``test=mbist_fault`` (register file address 100)
   * - R14
     - The first write after a clear exposes old pixels.
     - minor
     - Row-valid is set at write-back and forwarded with the pixel.
     - ``test=hazard_random``, hazard part (seed then two back-to-back events on one row)
   * - R15
     - Scan ports reach three staggered groups.
     - minor
     - Superseded by S5: scan ports are constrained against ``tck`` at its port.
     - signoff ``clocks`` and port checks in shift (after stitching)
   * - R16
     - The SRAMs are accessed during shift.
     - minor
     - Wrappers hold the enables low while ``test_mode`` is high.
     - wrapper RTL; ``make shift-ir`` counts 0.1 mW a macro, with vectorless
       flop activity of 0.5 rather than the chain flush's activity
   * - R17
     - The planned outline does not give 62%.
     - minor
     - The outline follows the first synthesis.
     - floorplan check script (utilization)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The solver waits for a held lane's dispatch queue to take a re-base, while
       the lane waits for the solver to take its full batch: the block hangs.
     - serious
     - One pending-change entry per slot at the match stage, always writable,
       the newer replacing the older; solver completion never waits for a queue.
     - ``test=stall`` (output stall with re-bases in flight)
   * - S2
     - A TAP reset flips the BIST start toggle and starts March C- in normal
       operation.
     - serious
     - The start is a level request; the core starts only on a rising edge seen
       after its own reset; a TAP reset clears the request.
     - ``test=mbist`` (TAP reset after a run leaves the request high)
   * - S3
     - BIST resets only the core side of the AHB crossings, so old seeds are
       replayed and seeds written during BIST are accepted.
     - serious
     - The BIST functional reset joins the core reset before it is synchronized
       into hclk.
     - ``test=mbist`` (seed write during BIST ends in ERROR, no old seed after)
   * - S4
     - Paths from the BIST select register are constant in both 1.2 GHz modes,
       so their timing is never checked.
     - serious
     - The select is left free in mbist mode and is registered again in each
       wrapper.
     - signoff timing in mode mbist
   * - S5
     - Scan ports constrained against the delayed group clocks hide a hold miss
       against the tester's ``tck``.
     - serious
     - Scan ports are constrained against ``tck`` at its port; a chain-head
       latch on undelayed ``tck`` is added where hold fails.
     - signoff timing in mode shift (after stitching)
   * - S6
     - After a core-only reset the core's configuration differs from the AHB
       registers.
     - serious
     - The hclk side sends every configuration register again when the
       crossing leaves reset; ``evt_ready`` stays low until the copy arrives.
     - ``test=resets``, ``test=ahb``

Clock gating (release 1.1)
--------------------------

These cases come from the plan to gate the enabled registers (the
specification's Clock gating section), before its first run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate's clock arrives ahead of its registers' by the gate's delay, so
       the enable path into the gate has less than a period at SS.
     - serious
     - Enables that synthesis finds late keep their mux; the layout repairs
       the rest against the gating check.
     - signoff timing (gating checks) in func and mbist at SS; enable paths
       in the worst-path listing
   * - G2
     - Gated and ungated sinks of one root drift apart by the gate's delay and
       the subtree behind it, breaking the 60 ps skew limit.
     - serious
     - The tree builder balances each root with the gates as tree nodes; the
       skew check reads every register, gated or not.
     - ``make check-clocks`` (skew and stagger), signoff clocks
   * - G3
     - Hold at gated registers at FF, where a gated subtree lands late and the
       data from an ungated neighbour comes early.
     - serious
     - Hold repair in the flow and the ECO stage.
     - signoff timing hold at FF in func, shift and mbist; capture timing
   * - G4
     - Shift toggles every register through its gate, and the gates add
       their own clock load, so shift IR drop could exceed release 1.0's.
     - moderate
     - None needed if the drop stays under 3%.
     - shift IR run (``make shift-ir``) and the IR results
   * - G5
     - A gate whose test enable is tied low stops the chains in shift.
     - serious
     - The layout connects every inferred gate's test enable to ``scan_en``.
     - chain flush on the final netlist, signoff timing in shift
   * - G6
     - A gated netlist differs from the RTL where an enable was grouped
       wrongly.
     - serious
     - None needed.
     - equivalence of the synthesized netlist with synthesis's hints
       (``make equiv``) and of the routed netlist (``make equiv-routed``, in CI)
   * - G7
     - A gate drives registers of two shift groups, so one group's stagger
       reaches the other's registers.
     - serious
     - Synthesis groups registers by clock net, and every group has its own
       root.
     - ``make check-clocks`` (every gate's registers under one
       root)

Spare cells and metal-only ECO (release 1.2)
--------------------------------------------

These cases come from the plan for spare cells and the metal-only ECO stage
(the specification's Spare cells and metal-only ECO section), before its
first run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A later step removes, resizes or moves a spare (legalization, timing
       or hold repair, fill, the ECO stage), so the table handed to the ECO
       team is wrong.
     - serious
     - Spares are FIRM from their placement on, gates and ties
       ``dont_touch``.
     - ``make handoff-check`` (spare table against the routed block, with a
       moved and a removed spare as bad case); signoff frozen (base_layers)
       on the ECO layout
   * - E2
     - Spare flops on the tree break the skew limit or the stagger, or
       unbalance the chains beyond 5%.
     - serious
     - Each flop takes the ungated root of the registers around it, and the
       chains are cut equally after the spares join them.
     - ``make check-clocks``, skew at each step (``make skew-steps``), chain
       lengths in the chain-order description, chain flush
   * - E3
     - A spare input floats, or a tie is shared across clusters, so a spare
       draws crowbar current or an ECO cut disturbs a distant cluster.
     - moderate
     - One tie cell per cluster drives every input of that cluster.
     - ``make spare-table`` (every spare free, FIRM, gates ``dont_touch``);
       signoff structure
   * - E4
     - Spares stand too far from the logic that an ECO in the hazard unit or
       a lane would touch, so the ECO route misses timing or does not fit
       on M2 to M6.
     - serious
     - Clusters centred on groups of the region's registers, the most in the
       match stage and the hazard units.
     - ``make spare-reach`` (distance from each region's registers to the
       nearest spare of each kind); the qualification ECO's timing
   * - E5
     - An ECO route breaks the M7 bands, moves a pin or changes a held
       layer.
     - serious
     - The ECO routes only touched nets, on M2 to M6, and stops on a net that
       already uses a held layer.
     - mask comparison of the ECO GDS with the base; ``make m7-bands`` on the
       ECO layout; signoff frozen (pins, outline, held layers)
   * - E6
     - The mapped patch differs from the patched RTL, or an ECO-used flop is
       not tested.
     - serious
     - Equivalence of the ECO netlist with the patched RTL's synthesis and
       with the patched RTL; the bench run of the patched behaviour on the
       ECO netlist; the flop stays in its chain.
     - signoff equiv, rtl and gatesim on the ECO configuration; the
       qualification bench on the base netlist (must fail) and the ECO
       netlist; chain flush on the ECO netlist

Close-hold revision (release 1.3)
---------------------------------

These cases come from the HOLD status bit that release 1.3 adds on metal (the
specification's Configuration and status registers section and its table of
accesses after a reset).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``hresetn`` alone, with HOLD set and traffic running, resets the STATUS
       register but not the lanes' bits. A read just after the reset shows
       HOLD 0 for a hold that is still recorded, and software takes it as
       cleared.
     - moderate
     - HOLD stays in the core and only the core functional reset clears it.
       The specification states what each read shows after ``hresetn``
       alone: ERROR to edge 5, 0 at edges 6 to 8, HOLD again from edge 9.
     - ``test=hold_hreset`` (two resets in traffic, STATUS read at every edge
       from 1 to 9), in the revision's bench and in ``close_hold_tb`` on the
       routed revision netlist
   * - H2
     - An access in the first hclk cycle after ``hresetn``, ``core_rst_n`` or
       the end of a BIST run completes while the crossings are still in
       reset, or reads a stale HOLD from the STATUS register.
     - serious
     - Accesses that need the core end in ERROR until the hclk side has seen
       the core side released, and STATUS reads 0 until the first snapshot;
       configuration registers answer at once.
     - ``test=first_access`` (STATUS, SEED, CTRL and ID from the first edge
       after each reset, with HOLD set before it)
   * - H3
     - A memory BIST run starts while a lane holds a close with a word
       stalled at the output. If HOLD survived the run, software would see a
       hold from before it.
     - moderate
     - The lanes' bits take the lane's registered reset, which the BIST
       functional reset drives; STATUS ends in ERROR while the run lasts.
     - ``test=hold_reset`` (BIST with HOLD set and a word on hold),
       ``test=first_access`` (STATUS and CTRL read back to back through the
       end of the run)
   * - H4
     - HOLD crosses from core_clk to hclk. Sampled outside the snapshot
       handshake it could be metastable, or show a different snapshot than
       the other STATUS fields.
     - serious
     - HOLD is one more bit of the core-side snapshot register, held from the
       request toggle to its acknowledgement and taken after the synchronized
       toggle. Its spare flop, ``spare_ahb_7_flop`` (``u_ahb.snap_bus[46]``),
       is a qualified crossing in the revision's sign-off configuration
       (``kinneret_eft_close_hold``), with its written reason. From release
       1.4 it is ``u_ahb.snap_bus[46]`` in the RTL, inside the qualified
       ``u_ahb.snap_bus`` crossing.
     - signoff ``crossings``; the seven-edge bound in ``test=hold_hreset`` and
       ``test=first_access``

Slot turnaround and BIST status (release 1.4)
---------------------------------------------

These cases were found in release 1.3 at the rates of the specification's
Sizes and rates section and in the memory BIST steps of the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One track per lane on one patch at BATCH.SIZE 16, every event hitting
       it. Each lane closes that slot's batch every 32 cycles, but the solver
       holds a slot from acceptance to its record write, 40 cycles. The
       hand-off registers fill and the input falls to 16 events in 40 cycles
       (0.45 at BATCH.SIZE 18). After an output stall each lane's second word
       comes 40 cycles after its first.
     - serious
     - A lane's batch follows the slot's previous batch into the solver while
       that one is in its last two stages, and takes its flow and residual
       when it finishes, or is dropped when it retired or moved the track.
       A waiting command goes first.
     - ``test=rate`` (BATCH.SIZE 16 to 20 and 64, one and two tracks, output
       stall), ``test=follow`` (words of following batches against the
       model), goal ``bench_min_lane_updates_per_kcycle``
   * - R2
     - A failing BIST run whose MBIST_STATUS capture falls on the first tck
       edge that sees ``done``: the fail bits were sampled behind the
       synchronized ``done``, so the scan shows ``done`` 1 and no fail bit.
     - serious
     - The fail bits are sampled once, at that edge, and ``done`` reads 1
       three edges later.
     - ``test=mbist_capture`` (tck stopped as the run ends, capture at edges
       1 to 4)
   * - R3
     - A core reset after a failing run, or while ``done`` is still in the
       TAP's synchronizer, clears ``done`` and the fail bits. A capture in the
       next edges showed ``done`` 1 with no fail bit.
     - serious
     - ``done`` reads 1 only once the synchronizer has shown it still high an
       edge after the fail bits were sampled, and the fail bits are held
       while it stays high. The crossing's waiver says so.
     - ``test=mbist_capture`` (reset with tck stopped, and one or two edges
       after ``done`` arrived, capture at edges 1 to 5)
