Run 26: the stuck-at-1 run in the design's own bench
====================================================

Run 21 gave the macro models a stuck-at-1 cell and a run that kills mutant 31
of seed 23 (record macro 2's BIST compare blind to a cell that reads 1), but
the run stood as an extra bench in the sign-off configuration: ``design.json``
already held the twelve runs that the sign-off command allows a bench, and an
extra bench does not count at a release. This run makes room for it.

Which run gives way
-------------------

No run could simply go. The fault runs cannot share a run: the testbench's
``mbist_fault`` test expects exactly one fail bit, and a mutant that blinds one
half of a compare is caught only by a fault that the other half cannot see,
so the stuck-at-0 record run (expect-1 half) and the stuck-at-1 run (expect-0
half) each test something the other does not. The vector runs each carry a
case of their own, and the workload and stream runs give the goals' figures.

So two vector cases now run one after the other in one run of the block.
``model/gen_cases.py`` writes a new case, ``hazard_random``: the hazard case,
a status read, a host retire of every active slot, another status read, then
the random case, without a reset between. The random part draws from its own
generator as before, but starts with the registers, batch counters and newest
time stamp that the hazard part left, so its choices that depend on the
table (configuration sizes, free slots) differ from the standalone random
case: 6,703 events and 596 expected words in all, against 2,703 + 4,000
events and 402 + 165 words for the two cases alone, with 14 residual, 25
inactivity and 35 host retirements and 6 splits. The locked cases regenerate
byte for byte (the generator's change only lets a case body run on a case it
is given). The twelve runs of ``design.json`` are now:

::

   +test=workload  +test=stream  +test=hazard_random  +test=stall  +test=retire  +test=slots
   +test=ahb  +test=resets  +test=mbist
   +test=mbist_fault +mbist_fault=g_lane[1].u_lane.g_bank[1].u_bank.u_macro +mbist_fail_bit=5
   +test=mbist_fault +mbist_fault=u_solver.g_record[2].u_record.u_macro +mbist_fail_bit=12
   +test=mbist_fault +mbist_fault=u_solver.g_record[2].u_record.u_macro +mbist_stuck=1 +mbist_fail_bit=12

The locked testbench and the locked stimulus and expected files are
unchanged; the standalone hazard and random cases stay in ``tests/cases``
and are no longer run on their own. The extra bench entry is gone from the
sign-off configuration.

``make mbist-netlist`` now runs the stuck-at-1 cell in record macro 2 on the
final netlist as a third fault, after the clean run and the two stuck-at-0
faults.

Evidence
--------

Bench (``signoff run -j 4 signoff/kinneret_eft.toml --only
lock,design,bench``, commit ``91a9c32`` content):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        17 of 17 items passed, 56 s

All twelve runs end in BENCH PASS; the RTL simulation takes 10.6 s of the
40 s the bench may use. The figures are unchanged: 500 lane updates and 1,000
events per kilocycle, 19,046 cycles in the workload run.

Mutants of seed 23 (``signoff run -j 4 signoff/kinneret_eft.toml --only
mutants --seed 23``), now with no extra bench, so every catch is the design's
own bench's:

::

   PASS  mutants      2 of 2 items passed, 507 s
           note: survivor 29 (all): rtl/eft_lane.sv:224: bit 1 of the value after 'flags = {stage_set_valid[2], stage_set_recent[2]};' stuck at 1 ...
           note: survivor 100 (control): rtl/eft_solver.sv:206: ...
           note: survivor 102 (control): rtl/eft_match.sv:481: ...

   31,all,caught,test=mbist_fault,mbist_fault=u_solver.g_record_2_.u_record.u_macro,mbist_stuck=1,...

Over all modules 29 of 30 are caught and 2 were replaced as proved
equivalent; in control logic 18 of 20, with 5 replaced. Mutant 29 survives
because its proof was cut at the check's time limit again (record 12 argues
that it changes no output); 100 and 102 are the survivors that record 12
argues.

``make mbist-netlist`` on the 1.1 netlist (the development build of this
content):

::

   record-stuck1:
   fakeregfile_128x64: stuck-at-1 on bit 0 at address 100 in mbist_tb.dut.u_solver.g_record[2].u_record.u_macro
   PASS done after 8 status reads, 1439 core cycles from the request
   mbist-netlist: 15 passed, 0 failed
   mbist-netlist: clean run and the three faults pass

The default draw of mutants and the coverage with the new runs come from the
whole sign-off of run 27.

Not checked
-----------

- The standalone hazard and random cases no longer run from a reset; their
  content runs in ``hazard_random``, and the random part's stimulus differs
  from the standalone case's as said above.
- Stuck-at-1 cells in the banks and the event-buffer macros are still not
  run; the bank model takes the plusarg (run 21).
