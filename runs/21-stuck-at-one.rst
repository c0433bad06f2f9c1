Run 21: a stuck-at-1 cell in a record macro
===========================================

The mutants check of seed 23 left mutant 31 alive (record 12). It ties the
expect-0 half of record macro 2's BIST read compare to 0
(``rtl/eft_sram_tp128x64.sv:89``, ``|macro_rdata`` stuck at 0 in
``expect_value ? !(&macro_rdata) : |macro_rdata``, in
``u_solver.g_record[2].u_record``). A cell that reads 1 where March C-
expects 0 then never sets fail bit 12. The macro models could inject only a
cell stuck at 0, which fails the r1 reads and is seen by the other half of the
compare, so no run could tell the mutant from the RTL.

Fix
---

- Both macro models take ``+mbist_stuck=1``, which makes the injected cell
  (bit 0 at address 40 of a bank, at address 100 of a register file) read 1.
  Without it, or with 0, the cell reads 0 as before, so the existing fault
  runs and ``make mbist-netlist`` keep their meaning. Any other value stops
  the simulation. The model prints ``stuck-at-0`` or ``stuck-at-1`` in its
  fault line.
- A new run injects a stuck-at-1 cell into record macro 2 and expects fail
  bit 12 alone (record macro ``m`` is bit ``4*LANES + 2 + m``), which is what
  the testbench's ``mbist_fault`` test asks of ``+mbist_fail_bit``:

  ::

     +test=mbist_fault +mbist_fault=u_solver.g_record[2].u_record.u_macro +mbist_stuck=1 +mbist_fail_bit=12

- The bench in ``design.json`` already has the twelve runs that the sign-off
  command allows. With the new run as a thirteenth entry the design check
  fails (``fail bench/runs: 13 runs (at most 12)``), so the run stands as an
  extra bench of the same testbench in ``signoff/kinneret_eft.toml``. An
  extra bench counts for coverage and mutants, but not at a release, and the
  bench and gatesim checks do not run it.

The RTL, the testbench and the test cases are unchanged.

Evidence
--------

The bench group (``signoff run -j 4 signoff/kinneret_eft.toml --only
lock,design,bench``, ``build/h-mut/bench``) passes with the twelve runs:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        17 of 17 items passed, 66 s

With the new run as a thirteenth entry of ``design.json``
(``build/h-mut/bench13``) every run passed, the new one with this line from
the model:

::

   fakeregfile_128x64: stuck-at-1 on bit 0 at address 100 in eft_tb.dut.u_solver.g_record[2].u_record.u_macro
   FAIL  design       13 of 14 items passed, 15 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        18 of 18 items passed, 58 s

Mutant 31 was applied by hand to a copy of ``rtl/``
(``build/h-mut/rtl-m31-tree``). The compare's expect-0 term is replaced by 0
under a parameter that only record macro 2's instance sets, two changed lines
(``build/h-mut/rtl-m31.diff``). The copy's bench with the thirteen runs
(``build/h-mut/bench-m31``) passes the twelve old runs and fails the new one:

::

   FAIL  bench        17 of 18 items passed, 52 s
           fail run/test=mbist_fault,mbist_fault=u_solver.g_record_2_.u_record.u_macro,mbist_stuck=1,mbist_fail_bit=12:
           BENCH FAIL, after: MISMATCH at 1471.070 ns (core cycle 1764): BIST with a fault in macro 12: done 1,
           fails 0000, expected 1000

The mutants check of seed 23 (``signoff run -j 4 signoff/kinneret_eft.toml
--only mutants --seed 23``, ``build/h-mut/mutants-s23``) now lists mutant 31
as caught by the extra bench, with the same mismatch in its own log:

::

   31,all,caught,"eft_tb.test=mbist_fault,mbist_fault=u_solver.g_record_2_.u_record.u_macro,mbist_stuck=1,mbist_fail_bit=12",...
   PASS  mutants      2 of 2 items passed, 490 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release

Mutants and coverage
--------------------

"Before" is commit ``b0c77ee`` (``build/h-mut/mutants-s23-before`` for
seed 23, run 18 for the default draw), "after" is this change
(``build/h-mut/mutants-s23``, ``build/h-mut/mutants-default``, the latter
with coverage). The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Draw
     - Kind
     - Before
     - After
     - Survivors after
   * - seed 23
     - all modules
     - 29 of 30 (survivor 31)
     - 29 of 30 (28 by the design's own bench)
     - 29
   * - seed 23
     - control logic
     - 18 of 20
     - 18 of 20
     - 100, 102
   * - default
     - all modules
     - 30 of 30
     - 30 of 30
     - none
   * - default
     - control logic
     - 18 of 20
     - 18 of 20
     - 94, 95

The count over all modules stays at 29 of 30, because mutant 29 of seed 23
sits at the edge of the check's proof time. Before, its proof ended in 36 s
of the 41 s CPU limit, mutant 29 was replaced as equivalent and mutant 31 was
the survivor. After, the proof was cut at the limit in both seed-23 runs
(``build/h-mut/mutants-s23-first`` and ``build/h-mut/mutants-s23``, on a
machine shared with other runs), so mutant 29 stays a survivor and mutant 31
is caught. Record 12 counted 28 of 30 with both. Mutant 29 changes no output
(record 12). No run has yet shown the draw with both mutants answered.

Coverage is unchanged at 1,648 of 1,654 lines (99.64%) and 659 of 678
branches (97.20%). The other survivors are those that record 12 argues.

Not checked
-----------

- The extra bench is left out of the gatesim check, and ``make
  mbist-netlist`` still injects stuck-at-0 cells only. We ran the netlist
  testbench of that target once by hand on release 1.0's final netlist with
  ``+mbist_stuck=1`` (``build/h-mut/nsim/mbist/record-stuck1.log``): fail bit
  12 alone, ``15 passed, 0 failed``, and with ``+mbist_fail_bit=11`` the same
  run fails on macros 11 and 12. The netlist of the coming layout has not
  run it.
- At a release only the design's own bench counts, and by it seed 23 stays
  at 28 of 30 with mutant 31 alive. Moving the run into ``design.json`` needs
  one of the twelve runs to give way.
- Stuck-at-1 cells in the banks and the event buffer macros are not run.
  The bank model takes the plusarg, and a trial run of lane 1's bank 1 with
  ``+mbist_stuck=1`` set fail bit 5 alone, but no bench entry holds it.
