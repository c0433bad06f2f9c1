Run 17: a second draw of the whole sign-off
===========================================

Run 17 is the full sign-off (``signoff run -j 5 --seed 23``, 85 minutes) at
commit ``30ce8e4``, on the layout of commit ``69a5b6a`` that runs 10 and 11
signed off. The seed draws other mutants, other random starts for the gate
simulations, other random cycles for the compare points that the RTL
comparison does not prove, and other DRC windows. It ends in SIGNOFF PASS and
shows no miss.

::

   PASS  coverage     3 of 3 items passed, 1088 s
   PASS  bench        17 of 17 items passed, 1198 s
   PASS  slack        63 of 63 items passed, 1584 s
   PASS  ir           2 of 2 items passed, 1943 s
   PASS  gatesim      24 of 24 items passed, 2732 s
   PASS  rtl          7 of 7 items passed, 2735 s
   PASS  drc          3 of 3 items passed, 3483 s
   PASS  mutants      2 of 2 items passed, 3877 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kinneret_eft: 30 passed; not applicable: frozen, antenna, levels, faults

What the other draw changed:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 11 (default draw)
     - Run 17 (seed 23)
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30 (survivor 29)
   * - Mutants caught, control logic
     - 16 of 20
     - 18 of 20 (survivors 100 and 102)
   * - Gate simulation starts
     - three random starts and all ones
     - seeds 70, 71 and 72 and all ones, 24 of 24 items
   * - Compare points left to random cycles
     - 455 of 77,586
     - 447 of 77,586 (lane accumulator terms again)
   * - DRC windows
     - 107 of 532, no judged marker, 107,793 stock markers in 16 rules
     - 107 of 532, no judged marker, 107,461 stock markers in 16 rules

Every other figure equals run 11's (setup +35.4 ps, hold +3.4 ps, 141.2 mW,
IR drop 2.25% on VDD), and the new outline goal reads 49,644 um2 against
50,000.

The test cases changed while this run read them. The stimulus of the
``hazard``, ``slots`` and ``stall`` runs was generated again during the run
(record 12), so its bench, gate simulation and mutants figures come from a
mix of old and new cases. The mutants check of seed 23 was therefore run again
on the final cases (record 12): 28 of 30 and 18 of 20, survivors 29 and 31
over all modules and 100 and 102 in control logic, with lines at 99.64% and
branches at 97.20%. Record 12 argues each of these survivors or says why it
stays open. The DRC windows of this draw count towards the die's coverage in
record 14.
