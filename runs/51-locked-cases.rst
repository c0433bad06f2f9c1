Run 51: the design bench on the locked cases
============================================

Commit ``2b595c4``, development build. The locked stimulus files of the
model's cases (hazard, random, retire, slots, stall, stream and workload)
now carry the STATUS mask 0x011FFF7F, which leaves HOLD (STATUS bit 25) out
of the compared bits, and are copied into ``tests/cases`` under their names.
Until run 50 the design bench read a generated copy of the cases in a folder
of its own, held to the locked files by a model test that allowed that one
word to differ. That folder is gone: the bench's data, the testbench's
default case folder and the model's case generator all name
``tests/cases``, and the ``follow`` case and the generator's current
``hazard_random`` stimulus stand there beside the locked cases.

The model test (``make model-test``, 17 tests, 4.3 s) now regenerates every
case into a scratch folder and compares each ``.stim.hex`` and
``.expect.hex`` file byte for byte with ``tests/cases``, the locked ones
among them: all equal. Its bad case (a STATUS read record of ``hazard``
with the old mask word, then a missing file) shows one and then two
differences, as it must. With the previous locked ``workload`` stimulus put
back by hand, the test failed on that file alone; it was then restored.

``make function`` (the sign-off command with ``--only
lock,design,bench,coverage,mutants`` at four jobs) took 1,102 s. Excerpt in
``runs/51-function-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - 3 of 3 items passed: none of the 15 locked files is missing or
       changed
   * - bench, twelve runs on the RTL
     - 17 of 17 items passed; 1,000 events and 500 lane updates per
       kilocycle
   * - coverage (bars 90%)
     - lines 99.65%, branches 97.15%, as in run 50
   * - mutants, default draw (bars 85% and 70%)
     - 30 of 30, 17 of 20 in control, as in run 50; survivors 94, 101 and
       102 as before

The bench's figures and the coverage and mutant figures equal run 50's, so
the README keeps them.
