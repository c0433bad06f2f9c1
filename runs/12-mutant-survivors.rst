Run 12: surviving mutants answered
==================================

The mutants check of run 11 (draw ``default``) caught 28 of 30 mutants over
all modules and 16 of 20 in control logic, above both bars, and left six
survivors. We traced each one to what it changes at the ports. Four showed
gaps in the stimulus and now have tests that fail with them. The other two
change no output under any input that the specification allows, and they are
argued below instead of tested. A second draw (seed 23) then failed the bar
over all modules with six survivors. Four of those have tests now too, and
both draws pass both bars (28 of 30 and 18 of 20 at seed 23).

The RTL and the testbench are unchanged, and the bench keeps its twelve runs.
Every new test is stimulus in the ``hazard``, ``slots`` and ``stall`` cases,
which ``model/gen_cases.py`` generates from the reference model:

- ``slots`` clears a partial batch in every slot, not in slot 0 alone, and then
  sweeps every row of every slot from the patch edges inward. It meets each
  slot's open batch with the scan one unit before its age and exactly at it,
  and it probes each track across every block edge of the placement compare.
  The age decision just after a batch opens is now followed by a second event
  for the slot, so an early or missed close changes the batch count.
- ``hazard`` ends with two tests on a pair of tracks, one in each lane. The
  first fills two rows under a 40-unit window, writes them twice more, widens
  the window to 2,048 and sweeps the rows beside them, so a pixel that the
  scrub left behind would make the y axis valid. The second runs
  back-to-back jobs on adjacent rows at every height, in both directions, so
  that each takes its up or down neighbour by forwarding.
- ``stall`` adds twelve shorter stalls after the long one. A brief stall ahead
  of each leaves a few words in the output ring, so the ring fills with its
  pointers at a different place each time.

Default draw
------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 32 40

   * - Mutant
     - Place
     - Change at the ports
     - Answer
   * - 5
     - ``rtl/eft_lane.sv:650``, empty flag of lane 0 track 14 never set by a
       reset or a clear
     - After a retirement with an open batch, the next track in slot 14 adds
       the old partial sums to its first batch.
     - ``test=slots``, clear of a partial batch in every slot. Patched copy:
       slot 14's first UPDATE counts 33 events instead of 16.
   * - 29
     - ``rtl/eft_trackmgr.sv:239``, lower-block term of the y compare of
       slot 2 stuck at 0
     - A seed whose origin lies 1 to 15 rows above slot 2's, across a block
       edge, is not seen to overlap it and goes to lane 0 instead of lane 1.
     - ``test=slots``, block-edge probes. Patched copy: the probe takes slot
       15, so slot 15's next SEED word carries the probe's position.
   * - 94
     - ``rtl/eft_match.sv:557``, lane 1 queue write enable stuck at 1
     - None (below).
     - Equivalent.
   * - 95
     - ``rtl/eft_solver.sv:662``, solver stage 2 loads from stage 1 during
       reset
     - None under a reset of the specified length (below).
     - Equivalent.
   * - 105
     - ``rtl/eft_match.sv:449``, age decision inverted when the event just
       ahead opened the scanned slot's batch
     - A batch of one event closes at the scan right after it opens, or one
       that has reached its age stays open. The old test saw the same
       one-event batch close a round later, with the same word.
     - ``test=slots``, age close just after a batch opens, once early and once
       just in time. Patched copy: slot 0's UPDATE counts 1 event instead
       of 2.
   * - 107
     - ``rtl/eft_lane.sv:473``, wrap select of lane 0 bank 1 column 15 stuck
       at 1
     - A pixel in column 15 of rows 1, 5, 9 and 13 that has aged past the
       window is not scrubbed while the window's floor does not wrap, and it
       reads as fresh again once the window is widened.
     - ``test=hazard``, scrub under a window change. Patched copy: slot 9's
       batch solves (vx -15,280) where it should be singular.

Mutant 94 writes the current entry into lane 1's dispatch queue at the index
just past the entries that stay, in a cycle without a push. That index is not
valid after the cycle, and the next push writes it before it is ever read. The
lane takes the queue head only with ``lq_valid``, which is low when the queue
is empty, so no port can see the change.

Mutant 95 copies stage 1 of the solver's context pipeline into stage 2 at every
reset edge. The first reset edge clears stage 1's valid flag, so from the
second edge on stage 2 holds an invalid item, as it does without the mutant.
Only the valid flags of the stages are reset. Every record write and divider
start is gated by the valid flag of its own stage, and every update word and
note by the last stage's, so the content of an invalid stage is free in the
RTL too. The functional reset lasts at least three cycles (the specification,
section Clocks, resets and modes, asks for 4 core_clk edges at the pin, and a
BIST run holds it far longer). Only a one-cycle reset, which the specification does not
allow, would expose the mutant.

Each of mutants 5, 29, 105 and 107 was applied by hand to a copy of ``rtl/``
(``build/mutants/rtl-m05``, ``rtl-m29``, ``rtl-m105``, ``rtl-m107``), one
changed line each. Mutant 29 was applied at the call of the y compare for
slot 2, with the lower block forced to the value that no origin matches,
because the function itself is shared by every slot. Each copy was built with
sign-off's Verilator options, and the run in the table failed on it (logs in
``build/mutants/bench-mNN/``). The same runs pass on the unpatched RTL.

Seed 23
-------

The first seed-23 run (``build/mutants/first/seed23``), made while the cases
held only the answers to the default draw, failed the bar over all modules:

::

   FAIL  mutants      1 of 2 items passed, 750 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 6 22 32 40

   * - Mutant
     - Place
     - Change at the ports
     - Answer
   * - 12
     - ``rtl/eft_updout.sv:64``, write of output ring entry 6 inverted
     - While the ring is full with both pointers at entry 6, the oldest
       waiting word is overwritten, and a wrong word leaves after the stall.
     - ``test=stall``, shorter stalls that fill the ring at other pointer
       places.
   * - 18
     - ``rtl/eft_hazard.sv:47``, lane 1 up-row compare tests row 13 instead of
       row 15
     - A job on row 13 right after one on row 14 of the same track reads the
       up pixel from the bank instead of taking it forwarded.
     - ``test=hazard``, back-to-back jobs on adjacent rows.
   * - 19
     - ``rtl/eft_lane.sv:278``, row flags of lane 0 track 11 row 15 held
       clear
     - Row 15 of slot 11 never reads as valid.
     - ``test=slots``, row sweep of every slot.
   * - 22
     - ``rtl/eft_match.sv:280``, bit 21 of slot 4's prefetched first
       timestamp stuck at 0
     - Slot 4's batch closes by age too early once its first timestamp has
       bit 21 set.
     - ``test=slots``, age close from the table in every slot.
   * - 29
     - ``rtl/eft_lane.sv:224``, valid input of the one-step sweep held at 1
       in lane 1
     - None. A row's flags never read valid 0 with recent 1: a write-back sets
       both, a one-step sweep clears recent, and a two-step sweep, a clear and
       a reset clear both.
     - Equivalent.
   * - 31
     - ``rtl/eft_sram_tp128x64.sv:89``, BIST compare of record macro 2 blind
       to a 1 read where 0 is expected
     - A stuck-at-1 cell of that macro would pass BIST.
     - Not answered. The macro models inject stuck-at-0 faults only, which
       this compare never sees, and the models lie outside the testbench.

Mutants 100 (the solver's round-robin pointer loads the wrong requester) and
102 (slot counts not cleared by a core reset) survived in the control draw,
which passed at 18 of 20. Mutant 100 changes only the order in which lanes and
commands reach the solver, and words of different slots may interleave in
any order. After a reset under mutant 102, a stale count can only close an
empty batch of an inactive slot, because the clear token of the slot's next
seed sets the count to 0 first. We did not test either.

Mutants 12, 18, 19 and 22 were applied by hand in the same way
(``build/mutants/rtl-s12``, ``rtl-s18``, ``rtl-s19``, ``rtl-s22``), and the run
in the table failed on each (logs in ``build/mutants/bench-sNN/``). The hazard
unit has no lane parameter, so mutant 18's copy changes both lanes, and the
hazard run fails in lane 0's slot 13 and lane 1's slot 22 alike. On the
unpatched RTL the same runs pass, also from a random start of the RTL's flops
and memories.

Mutants runs
------------

Every run is ``signoff run signoff/kinneret_eft.toml --only
lock,design,bench,coverage,mutants`` on this checkout, with ``--seed 23`` for
the seed-23 draw (``-j 3`` for the first default run, ``-j 4`` for the
others). The ``first`` runs had the answers to the default draw only (the cases
of commit ``b8048a3``), and the other two have every answer in this record.

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - All modules
     - Control logic
     - Survivors
     - Lines, branches
   * - run 11
     - default
     - 28 of 30
     - 16 of 20
     - 5, 29, 94, 95, 105, 107
     - 99.64%, 97.20%
   * - ``build/mutants/first/default``
     - default
     - 30 of 30
     - 18 of 20
     - 94, 95
     - 99.64%, 97.20%
   * - ``build/mutants/first/seed23``
     - seed 23
     - 24 of 30, fails
     - 18 of 20
     - 12, 18, 19, 22, 29, 31; 100, 102
     - 99.64%, 97.20%
   * - ``build/mutants/default``
     - default
     - 30 of 30
     - 18 of 20
     - 94, 95
     - 99.64%, 97.20%
   * - ``build/mutants/seed23``
     - seed 23
     - 28 of 30
     - 18 of 20
     - 29, 31; 100, 102
     - 99.64%, 97.20%

Coverage is the same in every run: 1,648 of 1,654 lines and 659 of 678
branches.

The bench check ``build/mutants/bench`` (``--only lock,design,bench``) passes
17 of 17 items. The twelve runs take 10.3 s together against the 40 s limit
(9.0 s in run 11). The three changed runs grow as follows:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles, run 11
     - Core cycles now
     - Words checked now
   * - ``test=slots``
     - 67,337
     - 110,883
     - 1,107 (430 before)
   * - ``test=stall``
     - 25,751
     - 44,236
     - 1,028 (392 before)
   * - ``test=hazard``
     - 17,771
     - 21,425
     - 402 (372 before)

Not done
--------

- The new cases have not run on the synthesized and routed netlists. That is
  sign-off's gatesim check, which these runs left out, so the next full run is
  the first to run them from random starts on the netlists.
- Mutants 94, 95 and seed 23's 29 rest on the arguments above. The mutants
  check's own proof did not decide them in its time.
- Seed 23's mutant 31 has no test, for the reason in its row.
