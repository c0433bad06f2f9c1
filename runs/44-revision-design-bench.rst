Run 44: the revision's design bench at the release bars
=======================================================

Development build, after run 43. A release run takes no ``--only``, so the
revision's configuration was copied into ``build/probe/`` with its
``[[extra_bench]]`` table taken out, and run with ``--only
lock,design,bench,coverage,mutants``. That counts the design bench alone, as
the release bars do. Excerpt in ``runs/44-revision-design-bench-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Design bench
     - Lines
     - Branches
     - Mutants (control)
     - Verdict
   * - six runs (run 43)
     - not read
     - 89.72%
     - 20 of 30 (11 of 20)
     - coverage and mutants fail
   * - twelve runs, with ``retire`` and ``slots`` (adopted)
     - 99.04%
     - 96.62%
     - 28 of 30 (18 of 20)
     - all five passed
   * - twelve runs, with ``resets`` and ``mbist`` instead
     - 99.52%
     - 97.06%
     - 23 of 30 (16 of 20)
     - mutants fail

The bars are 90% of branches and 26 of 30 mutants (14 of 20). Survivors of
the adopted bench are mutants 12 and 14 (the G1 delay line's tap 3 stuck at
1, the G0 clock input of the G1 stagger mux inverted) and, in control logic,
94 and 95. The base's twelve runs catch 12 and 14 (run 43, 30 of 30), so a
run of the revision's bench that sees the stagger and delay taps is still
wanting. The whole release run of the revision with this bench is open.
