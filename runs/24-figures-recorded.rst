Run 24: figures of release 1.1 recorded
=======================================

The sign-off command holds a release's main figures to within 2% of
``runs/signoff.csv``, and clock gating moved several of them well past that
(power, cell area, synthesized cells, setup slack, wire length). The figures
were written with ``--record`` before the release run, so that the release
reads its own layout's figures.

The command records, with ``--only``, the figures of the checks that ran. A
whole run takes well over an hour here, so this run took only the checks
whose figures feed the record:

::

   signoff run -j 8 signoff/kinneret_eft.toml \
     --only placement,power,slack,routing,size,constrained,exceptions,goals \
     --record --out build/so-record

It read the layout of commit ``146241f`` in the development build.

Every check it ran passed but ``goals``: the two throughput goals read
figures of the bench, which was not run, so the run ended in SIGNOFF FAIL
with those two items in error, as a partial run must. The cell-area and
power goals passed. The record check wrote 13 figures and compared none.

::

   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  slack        63 of 63 items passed, 758 s
   PASS  routing      6 of 6 items passed, 906 s
   PASS  power        5 of 5 items passed, 1124 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared

.. list-table:: Recorded figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 19)
     - Release 1.1
   * - Synthesized cells
     - 105,256
     - 92,214
   * - Cell area
     - 18,453.8 um2
     - 17,264.5 um2
   * - Die area
     - 49,643.7 um2
     - 49,643.7 um2
   * - Power at SS, workload run
     - 141.209 mW
     - 128.154 mW
   * - Setup slack
     - +35.4 ps
     - +29.0 ps
   * - Hold slack
     - +3.4 ps
     - +6.0 ps
   * - Wire length
     - 793,047 um
     - 726,960 um
   * - Timed endpoints
     - 132,268
     - 133,360
   * - Exceptions, excepted endpoints
     - 25, 1,742
     - 25, 1,742

Not run here
------------

- Every check outside the list above (bench, coverage, mutants, gatesim,
  equivalence, structure, crossings, grid, IR, DRC, LVS, clocks, electrical
  and the rest) is left to the release run 25, which runs them all on a clean
  build of the same content.
