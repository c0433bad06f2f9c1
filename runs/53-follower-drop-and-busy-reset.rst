Run 53: a dropped follower and a core reset with a busy solver
==============================================================

Run 51's mutant check (default draw) left three survivors in control logic,
94, 101 and 102. Mutant 94 is argued in run 12. This run answers 101 with a
test and argues 102, and adds a test for a reset fault that the bench could
not see. The RTL is unchanged. The first bench run, ``hold`` followed by
``hold_hreset``, now goes on with two more tests:

- ``rebase_follower`` seeds one track in each lane at one centre, at
  BATCH.SIZE 16, and sends 32 events back to back. The first batch lies in
  column 15 of the patch and re-bases both tracks. The second, in column 12,
  closes under the old generation and enters the solver 32 cycles after the
  first, while the first is in its last stages. Exactly one UPDATE word per
  slot must leave (generation 2, 16 events, zero flow and residual at the
  new position), and a host retirement afterwards must report that record
  unchanged in generation 3.
- ``busy_reset`` streams events at one track per lane and drops
  ``core_rst_n`` at eight offsets, 0 to 28 cycles after an UPDATE word.
  After each reset nothing may leave, STATUS and ACTIVE0 must show no track,
  and the next seed of each slot must carry generation 1.

Mutant 101
----------

The mutant holds ``follower_dropped`` at 0, so a follower whose predecessor
re-based or retired is written to the record anyway. After a re-base the
follower then writes the old origin's position into the lower half of the
record, and the next RETIRE word carries it. A scratch bench built from the
sign-off command's own mutated netlist failed ``rebase_follower`` with the
mutant on and passed with none::

  host retire of slot 16 gave 910c...3e803ec000002010, expected the record of UPDATE 0108f...3e803ef000002010

After a retirement by residual the slot is inactive, so a later batch or
host retirement changes nothing, and a seed or split rewrites the whole
record. That case therefore shows nothing at the ports and is not tested.

Mutant 102
----------

The mutant inverts bit 0 of the start of the loop that clears the context
stages' valid bits on a core reset. In the command's mutated netlist the
valid bits are still cleared. What changes is the enable of the follower's
velocity copy into the first stage (``ctx[0].vx`` from ``ctx[8].vx``),
which is on in every cycle of the reset. The argument that no output
changes:

#. During the reset ``ctx[0].valid`` is 0, and after it ``phase`` and the
   request choice restart, so nothing is accepted before the first phase-3
   edge, which loads the whole of ``ctx[0]`` from the prepared item.
#. The changed value moves down the stages with its valid bit at 0.
   Nothing reads ``ctx[0].vx`` itself.
#. The readers of ``vx`` further down are the dot product of the residual,
   whose divider loads only for a valid item in stage 5; the follower's
   copies, which need ``finish`` and so a valid stage 8; and the record and
   update word, which are written only on ``commit``. The next valid item
   overwrites every register that the dot product loads.

The command's proof ran out of time on this mutant, so it stays a survivor.

A lost reset of the first stage's valid bit itself, which the draw does not
hold, would let an item move down the pipeline after a reset. The ``resets``
run never found an item in that stage when the core was reset. A copy of
the solver with that fault, built by hand, fails ``busy_reset`` in 2 of its
8 rounds and passes without it.

Result
------

``signoff run -j 4 signoff/kinneret_eft.toml --only
lock,design,bench,coverage,mutants,gatesim`` at ``67f242c`` (development
build, layout of ``a644a86``) took 2,685 s and ended PARTIAL with all six
checks passed. The first run grew from 8,881 to 15,870 cycles, which
is neither the bench's shortest nor its longest, so no figure moved. Excerpt
in ``runs/53-bench-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 51
     - Run 53
   * - bench
     - 17 of 17
     - 17 of 17
   * - coverage, lines and branches
     - 99.65%, 97.15%
     - 99.65%, 97.15%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20 (survivors 94 and
       102)
   * - gatesim, synthesized and routed netlists
     - not run
     - 24 of 24
   * - figures (events, lane updates per kilocycle)
     - 1,000; 500
     - 1,000; 500
