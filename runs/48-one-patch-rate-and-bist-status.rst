Run 48: slot turnaround, BIST status and close hold in the RTL, new layout
==========================================================================

Release 1.3 left two faults in the RTL. A slot was held busy in the solver
from acceptance to its record write 39 cycles later, so a lane whose one
track closed a batch every 32 cycles (BATCH.SIZE 16, one event every two
cycles) filled both hand-off registers, and the input fell to 16 events in
40 cycles. The TAP sampled the MBIST fail bits at every edge behind the
synchronized ``done``, so the first capture that saw ``done``, or one in the
edges after a core reset, could show ``done`` with no fail bit.

Changes
-------

- The close-hold patch of release 1.3 went into ``rtl/``, ``tb/`` and the
  model, whose cases now stand in ``tests/model_cases`` (``b2c675b``).
- The solver takes a lane's batch as a follower while the slot's previous
  batch is in ``ctx[7]`` or ``ctx[8]``, hands it the predecessor's flow and
  residual, or drops it when the predecessor retires or moves the track
  (``a1b3c78``).
- The TAP samples the fail bits once, at the first edge that sees the
  synchronized ``done``, and reads ``done`` three edges later (``a1b3c78``,
  ``a1e0b11``). The first version read ``done`` one edge after the sample;
  the new capture test showed ``done`` 1 with no fail bit when a core reset
  came one or two edges after ``done`` reached the synchronizer.
- New tests ``rate``, ``mbist_capture`` and the model case ``follow``, with
  a goal on the lowest lane figure over the runs (``e21552b``).
- The ECO stage buffers every scan input that reaches a latch directly
  (``9fa63ae``).

.. list-table:: Rate at one patch (design bench, test ``rate``)
   :header-rows: 1

   * - BATCH.SIZE, tracks
     - ``b2c675b``
     - ``a1b3c78`` and later
   * - 16, one
     - 400 events per kilocycle, words 40 cycles apart
     - 500, words 32 cycles apart
   * - 17, 18, 19, two
     - 425, 451, 483
     - 500
   * - 20 and 64, two
     - 500
     - 500
   * - output stall, second word after the FIFO's eight
     - 40 cycles after the first
     - 32 cycles after the first

A probe build at LANES = 5 (testbench and RTL copies outside the tree) gave
500 events per kilocycle at BATCH.SIZE 16, 18, 20 and 64 with one track and
with one track in each of the five lanes.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - ``a1b3c78`` (first TAP change)
     - ``signoff --only slack,electrical,size``: slack 63 of 63 (setup
       +14.8 ps SS, hold +1.6 ps FF), electrical 19 of 19
   * - ``a1e0b11``
     - ECO stage: setup +20.0 ps at slow; sign-off with ``--record`` stopped
       after electrical failed on ``port_buffers`` (``scan_in[2]`` met its
       chain-head latch with no buffer); lock, design, bench, crossings,
       equiv, slack, corners, power, ir, lvs and the rest that had finished
       passed
   * - ``9fa63ae``
     - ECO stage: 8 port buffers, capture hold repaired in two rounds; func
       setup +20.0 ps at slow, capture hold +3.1 ps at fast. Sign-off with
       ``--record``: see below

Sign-off of 9fa63ae
-------------------

``make signoff SIGNOFF_FLAGS=--record`` started at 14:31 UTC. Its make was
stopped once the sign-off command was running, so that the own checks could
run beside it (``make own-checks``, 15:24 UTC); the command went on alone.

When this record was written (16:27 UTC) it had passed 21 checks, with
frozen and antenna not applicable and none failed: lock, design, bench
(17 of 17, the twelve runs), coverage, rtl, equiv (6 of 6, synthesized and
routed), structure, crossings (12 of 12), size, placement, macros, grid, lvs,
power, ir, parasitics, corners, slack (63 of 63), electrical (19 of 19,
``port_buffers`` among them), routing (6 of 6) and rebuilt (3 of 3).
Gatesim, mutants, drc (51 of 107 windows read), clocks, sdc, constrained,
exceptions, levels, faults, goals and record had not ended, and the session
stopped before they could. The layout is therefore not signed off, the
figures of ``runs/signoff.csv`` are still release 1.3's base, and the
worst-path tables and IR maps, which read the finished report, were not
made.

Own checks on this layout, each with its bad case: all
passed (``make own-checks``, exit 0, 16:10 UTC).

.. list-table::
   :header-rows: 1

   * - Check
     - 9fa63ae
     - Release 1.3 (run 46)
   * - ``check-clocks``: core_clk skew SS, FF; worst group; stagger FF
     - 41.7, 39.3 ps; 37.3 ps; 325.1 ps
     - 48.6, 32.5 ps; 38.0 ps; 314.1 ps
   * - ``figures``: hold-cell area; SLVT
     - 2.97%; 4.5%
     - 2.19%; 3.5%
   * - ``shift-ir``: VDD, VSS at 1.25 times the load
     - 0.58%, 0.61%
     - 0.51%, 0.44%
   * - ``chain-flush``
     - 16 of 16 chains
     - 16 of 16
   * - ``mbist-netlist``: clean and with the three faults
     - passed
     - passed
   * - ``reset-four-state``: RTL and netlist
     - passed
     - passed
   * - ``capture-timing``: mask
     - 28 of 28, empty
     - 28 of 28, empty
   * - ``handoff-check``
     - 37 of 37, abstract equal to release 1.0's
     - 38 of 38 (revision)
   * - ``test-pin-settle``: ``scan_en`` at SS
     - 1,253.7 ps
     - 1,753.6 ps
   * - ``spare-reach``
     - passed, 2,280 spares free
     - passed
   * - ``eco-selftest``
     - passed
     - passed

The chain flush and the memory BIST run are the scan-shift and memory BIST
simulations on the final netlist.

CI
--

A CI trial on a clean clone of ``25fbc39`` (the final testbench, layout of
``a1e0b11``) with an empty home folder passed in 2,723 s, and one of
``9fa63ae`` in 2,588 s, each beside a sign-off run. The bench's new runs made
the function checks longer than release 1.3's 1,460 s.
