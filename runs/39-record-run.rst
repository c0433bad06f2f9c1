Run 39: the record after release 1.2
====================================

Development build, layout of commit ``b6479d2``, after the release run 36.
``signoff run -j4 signoff/kinneret_eft.toml --record --only
size,placement,routing,power,slack,exceptions,constrained,bench --out
build/signoff-record`` renewed the figures of the checks that give them, and
``runs/signoff.csv`` now holds release 1.2's. The eight checks passed, and
the verdict was PARTIAL, as ``--only`` gives. It took 4,093 s, most of it in
the single-threaded shift audit of the exceptions check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cell area (um2)
     - 17,264.5
     - 17,447.8
   * - Power (mW)
     - 128.154
     - 128.576
   * - Setup slack (ns)
     - 0.028969
     - 0.032768
   * - Hold slack (ns)
     - 0.006024
     - 0.005401
   * - Timed endpoints
     - 133,360
     - 133,816
   * - Wire length (um)
     - 726,960
     - 730,902

Bench figures, synthesized cells, areas of die and core, exceptions and the
longest bounded delay did not move. No row was written for the close-hold
ECO's configuration, so its record check still has nothing to compare (run
37).
