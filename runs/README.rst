Runs
====

One row per run that reached a stage. Slack figures are at the slow corner
(SS) in mode func, with scan flops, 5% OCV and the 25 ps uncertainty; before
the clock tree they use ideal clocks and placement parasitics. Records of the
runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01 sizing
     - ``eb7b86d``
     - synthesis, LANES 2 to 5
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 28,820 at LANES 2
   * - 02 first placement (LANES 4)
     - ``beb815b``
     - detailed placement
     - -376
     - -38.96
     - not timed
     - 0.098
     - not routed
     - 56,568
   * - 03 plan floorplan at LANES 2
     - ``6d33c10``
     - failed in detailed placement (banks outside the die)
     - none
     - none
     - none
     - none
     - none
     - none
   * - 04 two-lane floorplan
     - ``3d46f4d``
     - detailed placement
     - +20.4
     - 0
     - not timed
     - 0.099
     - not routed
     - 31,968
   * - 05 lane and solver timing fixes
     - ``9688a83``
     - detailed placement
     - -27.1
     - -0.128
     - not timed
     - 0.099
     - not routed
     - 32,136

   * - 06 stagger cells kept
     - ``e65ed2f``
     - detailed placement
     - +8.9
     - 0
     - not timed
     - 0.0995
     - not routed
     - 32,128

   * - 07 scan chains stitched
     - ``40232fd`` (placement)
     - detailed placement
     - -0.9
     - -0.001
     - not timed
     - 0.099
     - not routed
     - not read
   * - 08 first routed block
     - ``40232fd``
     - GDS and full sign-off
     - setup met in func and mbist
     - 0
     - shift hold -1,323 ps at SS
     - none at the route gate
     - 0
     - not read yet
   * - 09 shift hold, tree and grid
     - ``7ff206c``
     - GDS and full sign-off
     - +24.0
     - 0
     - +4.0 ps, every mode
     - none at the route gate
     - 0
     - 32,678
   * - 10 two-port macro grid, RTL freeze
     - ``69a5b6a`` (layout), ``862b1b3`` (constraints)
     - GDS and full sign-off
     - +35.4
     - 0
     - +3.4 ps, every mode
     - none at the route gate
     - 0
     - 32,588
   * - 11 full sign-off passes
     - ``c5775a5`` (layout of ``69a5b6a``)
     - full sign-off, SIGNOFF PASS
     - +35.4
     - 0
     - +3.4 ps, every mode
     - none at the route gate
     - 0
     - 32,588
   * - 12 surviving mutants answered
     - ``c3894d3``
     - bench, coverage and mutants, default draw and seed 23
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - 13 worst paths of run 11
     - ``69a5b6a`` (layout)
     - sign-off reports read
     - +35.4
     - 0
     - +3.4 ps, ``scan_in[3]`` at FF
     - none
     - none
     - none
   * - 14 DRC over the die
     - ``69a5b6a`` (layout)
     - DRC, 14 draws of 107 windows
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - none
   * - 15 capture timing
     - ``69a5b6a`` (layout)
     - capture at SS and FF
     - +193.1 (capture, SS)
     - 0
     - -3.64 ps at FF, 9 endpoints masked
     - none
     - none
     - none
   * - 16 ECO stage
     - ``fbe7cf2``
     - ECO after routing, no change
     - +27.2 (flow SPEF)
     - 0
     - +3.8 ps (flow SPEF)
     - none
     - 0
     - 32,588
   * - 17 second draw, seed 23
     - ``30ce8e4`` (layout of ``69a5b6a``)
     - full sign-off, SIGNOFF PASS
     - +35.4
     - 0
     - +3.4 ps, every mode
     - none at the route gate
     - 0
     - 32,588
   * - 18 release 1.0
     - ``36a245d`` (layout of ``69a5b6a``)
     - clean build and full sign-off under the release bars, SIGNOFF PASS
     - +35.4
     - 0
     - +3.4 ps, every mode
     - none at the route gate
     - 0
     - 32,588
   * - 19 figures recorded
     - ``36a245d`` (layout of ``69a5b6a``)
     - full sign-off with --record, SIGNOFF PASS
     - +35.4
     - 0
     - +3.4 ps, every mode
     - none at the route gate
     - 0
     - 32,588
   * - 20 clock gating
     - ``146241f``
     - synthesis with gates, layout to GDS, partial sign-off
     - +29.0
     - 0
     - +6.0 ps, every mode
     - none at the route gate
     - 0
     - 31,399
   * - 21 stuck-at-1 macro fault
     - ``2eac24c``
     - bench and mutants (seed 23 and default)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - 22 capture repair in the ECO stage
     - ``146241f`` (release 1.0's layout for the first trial)
     - ECO on the routed layout
     - +29.0
     - 0
     - capture +3.79 ps at FF, 0 misses
     - none
     - 0
     - 31,399
   * - 23 macro supply rails
     - ``8939800``
     - grid rebuilt on release 1.0's layout, shift IR
     - not timed
     - not timed
     - not timed
     - none
     - windows round the register files
     - none
   * - 24 figures recorded
     - ``146241f``
     - partial sign-off with --record, SIGNOFF PARTIAL
     - +29.0
     - 0
     - +6.0 ps, every mode
     - none at the route gate
     - 0
     - 31,399
   * - 25 release 1.1
     - ``146241f``, fast-forwarded to ``cca3273``
     - clean build and full sign-off under the release bars, SIGNOFF PASS
     - +29.0
     - 0
     - +6.0 ps, every mode
     - none at the route gate
     - 0
     - 31,399
   * - 26 stuck-at-1 run in the bench
     - ``91a9c32``
     - bench and seed-23 mutants only (RTL)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - 27 whole run with --record
     - ``c902fef`` with ``91a9c32``'s bench
     - clean build and full sign-off with --record, SIGNOFF PASS
     - +29.0
     - 0
     - +6.0 ps, every mode
     - none at the route gate
     - 0
     - 31,399
   * - 28 release 1.1, final content
     - ``91a9c32``, fast-forwarded to ``c0d677d``
     - clean build and full sign-off under the release bars, SIGNOFF PASS
     - +29.0
     - 0
     - +6.0 ps, every mode
     - none at the route gate
     - 0
     - 31,399
   * - 29 test-pin settling
     - ``0d61845``, layout of ``146241f``
     - own check on the routed layout, SS and FF
     - not timed
     - not timed
     - not timed
     - none at the route gate
     - 0
     - 31,399
   * - 30 spare cells, first base
     - ``b629752``
     - 181 clusters, routed and ECO stage; own checks
     - +20.2
     - 0
     - +6.8 ps, every mode
     - none at the route gate
     - 0
     - 31,717
   * - 30 spare cells, tree bound 35 ps
     - ``0ea7013``
     - full sign-off with --record: FAIL on goals (cell area 17,732 um2)
     - +34.9
     - 0
     - +3.8 ps
     - none at the route gate
     - 0
     - 31,866
   * - 30 spare cells, final base
     - ``88d1f3c``
     - 152 clusters, routed, clock trim, ECO stage; own checks
     - +15.8
     - 0
     - +5.7 ps, every mode
     - none at the route gate
     - 0
     - 31,582
   * - 32 close-hold ECO
     - ``c0821ab``, base of ``88d1f3c``
     - metal-only ECO stage, routed, timed, streamed; sign-off run
     - +16.7
     - 0
     - +5.7 ps, every sign-off mode
     - none
     - 0
     - 31,582
   * - 33 DRC draws
     - base of ``88d1f3c``
     - deck, seeds 101 to 103 (104 partly)
     - not timed
     - not timed
     - not timed
     - none
     - no judged marker
     - 31,582
   * - 34 release 1.2
     - ``88d1f3c``, fast-forwarded for the own checks
     - clean build and full sign-off under the release bars, SIGNOFF PASS
     - +32.8
     - 0
     - +5.4 ps, every mode
     - none at the route gate
     - 0
     - 31,582
   * - 35 capture second round
     - ``b6479d2``
     - ECO stage with a second repair round; capture mask empty
     - +15.8 (stage timing)
     - 0
     - +5.7 ps, every sign-off mode; capture +4.0 ps FF
     - none
     - 0
     - 31,582
   * - 36 release 1.2
     - ``b6479d2``
     - clean build and full sign-off under the release bars, SIGNOFF PASS
     - +32.8
     - 0
     - +5.4 ps, every mode
     - none at the route gate
     - 0
     - 31,582
   * - 37 close-hold ECO sign-off
     - ``b6479d2``
     - metal-only ECO on the final base and its whole sign-off, SIGNOFF FAIL
       (goals, record)
     - +32.8
     - 0
     - +5.4 ps, every mode
     - none
     - 0
     - 31,582
   * - 38 DRC draws
     - layout of ``b6479d2``
     - deck, seed 23 and seeds 101 to 112
     - not timed
     - not timed
     - not timed
     - none
     - no judged marker in 14 draws
     - 31,582
   * - 39 record
     - layout of ``b6479d2``
     - figure checks with ``--record``, all passed
     - +32.8
     - 0
     - +5.4 ps, every mode
     - none
     - 0
     - 31,582
   * - 40 own checks on the revision
     - ``a64b9b6``, close-hold revision on the layout of ``b6479d2``
     - own checks and bad cases on the revision and the base, all passed
     - not timed
     - not timed
     - capture +4.7 ps SS, +5.0 ps FF
     - none
     - 0
     - 31,582
   * - 41 revision record
     - ``303af31``, close-hold revision on the layout of ``b6479d2``
     - whole sign-off of the revision with ``--record``, SIGNOFF PASS
     - +32.8
     - 0
     - +5.4 ps, every mode
     - none
     - 0
     - 31,582
   * - 42 revision DRC draws
     - ``303af31``, close-hold revision on the layout of ``b6479d2``
     - deck, default draw of run 41, seed 23 and seeds 101 to 112
     - not timed
     - not timed
     - not timed
     - none
     - no judged marker in 14 draws, 95.7% of the die
     - 31,582
   * - 43 release 1.3
     - ``312c2df``, base of ``b6479d2`` and the close-hold revision
     - base SIGNOFF PASS under the release bars; revision SIGNOFF FAIL (coverage,
       mutants of a six-run design bench), its own checks all passed
     - +32.8
     - 0
     - +5.4 ps, every mode
     - none
     - 0
     - 31,582
   * - 44 revision design bench
     - development build, twelve-run design bench
     - lock, design, bench, coverage and mutants without the extra bench, all passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 31,582
   * - 45 revision design bench with resets
     - development build at ``50dc3b5``, ``first_access`` followed by ``resets``
     - lock, design, bench, coverage and mutants without the extra bench, all passed
       (30 of 30 mutants); gate simulation of the new run passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 31,582
   * - 46 release 1.3
     - ``54a36e7``, base of ``b6479d2`` and the close-hold revision
     - base and revision SIGNOFF PASS under the release bars, own checks all
       passed; the revision's part run again after an out-of-memory kill
     - +32.8
     - 0
     - +5.4 ps, every mode
     - none
     - 0
     - 31,582
   * - 47 revision record
     - ``e148319`` (build of ``54a36e7``), close-hold revision
     - SIGNOFF PASS with ``--record``; ``runs/signoff.csv`` unchanged
     - +32.8
     - 0
     - +5.4 ps, every mode
     - none
     - 0
     - 31,582
   * - 48 layout of ``a1b3c78``
     - ``a1b3c78`` (solver followers, first TAP change)
     - routed with the ECO stage; sign-off slack, electrical and size passed
     - +14.8
     - 0
     - +1.6 ps, every mode
     - none
     - 0
     - not read
   * - 48 layout of ``a1e0b11``
     - ``a1e0b11`` (TAP done three edges after the sample)
     - sign-off with ``--record`` stopped on electrical (``scan_in[2]``
       without a port buffer)
     - +20.0 (ECO stage)
     - 0
     - +6.3 ps func, +0.6 ps capture before its second round
     - none
     - 0
     - not read
   * - 48 layout of ``9fa63ae``
     - ``9fa63ae`` (port buffers in the ECO stage)
     - 21 sign-off checks passed, none failed, 11 not ended when the session
       stopped; own checks all passed
     - +20.0 (ECO stage)
     - 0
     - +3.1 ps capture, +6.9 ps func (ECO stage)
     - none
     - 0
     - not read
   * - 49 record run of ``9fa63ae``
     - ``066c665``
     - sign-off with ``--record``: FAIL, cell area 17,663 um2 over the goal
       of 17,600, and the shift audit past its time-out (clocks, sdc,
       constrained, exceptions)
     - +27.6
     - 0
     - +6.4 ps
     - none
     - 0
     - 17,663
   * - 50 layout of ``a644a86``
     - ``a644a86`` (hold margin 2 ps)
     - sign-off with ``--record``: PASS, 29 checks
     - +20.9
     - 0
     - +3.9 ps
     - none
     - 0
     - 17,597
   * - 51 locked cases
     - ``2b595c4``, development build (layout of ``a644a86``)
     - lock, design, bench, coverage and mutants on the locked cases, all
       passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not read
   * - 52 release 1.4
     - ``2b595c4``, layout of ``a644a86``
     - clean build and full sign-off under the release bars, SIGNOFF PASS;
       own checks all passed
     - +20.9
     - 0
     - +3.9 ps, every mode
     - none
     - 0
     - 17,597
   * - 53 follower drop and busy reset
     - ``67f242c``, development build (layout of ``a644a86``)
     - lock, design, bench, coverage, mutants (30 of 30, 18 of 20) and
       gatesim, all passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not read
   * - 54 DRC draws
     - ``e9b9a4a``, development build (layout of ``a644a86``)
     - deck, seeds 23 and 101 to 103 beside run 50's default draw
     - not timed
     - not timed
     - not timed
     - none
     - no judged marker in 5 draws, 67.5% of the die
     - not read

Area is placed cell area plus macro area. Run 04 came before the lane's second
hand-off register (179 more flops a lane), which run 05 adds; its ten failing
endpoints are the solver's partial products (``u_solver.first_part``) and one
lane hand-off valid flag. Run 06 keeps the 16 stagger delay cells that
timing-driven placement had removed in every earlier run (record 06).
