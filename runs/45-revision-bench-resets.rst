Run 45: the revision's design bench with the resets test
========================================================

Development build at ``50dc3b5``. Run 44's twelve-run design bench let
mutants 12 and 14 of the default draw survive: the G1 delay line's tap 3
stuck at 1, which stops the G0 and G1 shift clocks, and the G1 stagger mux's
delayed input inverted, which moves G1's shift edge to the falling edge of
``tck``. The base's bench catches both in ``resets``, whose shift-clock part
counts the events that the block takes in shift mode before ``evt_ready``
falls. A bench may have twelve runs, so the revision's ``first_access`` run
now goes on with ``+then=resets``: every reset is asserted as at power-up,
and ``resets`` follows in the same simulation.

Before the change, the same count was tried at the end of ``hold_reset``
and after ``hold``, ``hold_hreset`` and ``hold_reset`` (RTL, seed 1, by a
hand-built bench of the patched copy). The count is a measured value that
depends on what the block did before: it was 716 after ``first_access`` and
after a start from power-up, 537 after ``hold`` and ``hold_hreset``, 522 after
``hold_reset``, and no fall at all directly after memory BIST. With the two
mutants built by hand into copies of the patched RTL, the count after
``first_access`` was none (tap 3) and 713 (mux), against 716.

Both probes copy the revision's configuration into ``build/`` with its
``[[extra_bench]]`` table taken out, as run 44 did, since the release bars
count the design bench alone. Probe b also narrows the bench to the new run,
so that the gate simulation runs it alone on the synthesized and routed
revision netlists of the development build. Excerpt in
``runs/45-revision-bench-resets-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, twelve runs on the patched RTL
     - all pass
   * - coverage (bars 90%)
     - lines 99.52%, branches 97.06% (run 44: 99.04%, 96.62%)
   * - mutants, default draw (bars 26 of 30, 14 of 20)
     - 30 of 30, 18 of 20 in control (run 44: 28 of 30); 12 and 14 caught by
       ``test=first_access,then=resets``
   * - gate simulation of the new run, synthesized and routed netlists
     - passes from three random starts and from all ones on each

Survivors 94 and 95 (control) stay: ``u_match.push[1]`` stuck at 1 in the
queue fill compare, and bit 0 of the loop bound in the solver's context
loop. Run 12 argues that neither changes an output; the proof of the
sign-off command does not decide them, and no test catches them.
