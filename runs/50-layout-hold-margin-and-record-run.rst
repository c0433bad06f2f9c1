Run 50: the layout of a644a86 and its record run
================================================

A clone of ``a644a86`` (its build folder under ``/var/cache``). ``make
final`` built the layout with the new hold margin of 2 ps, and rebuilt the
same chain order, spare table and power sources
as the committed ones. Then ``signoff run -j 8 --record
signoff/kinneret_eft.toml`` ran with ``patience = 2``, beside ``make
own-checks`` and, later, a CI trial of ``bb72800``.

Layout (flow and own checks):

- Hold repair added 7,643 hold cells, 456.5 um2 (2.59%; 2.15% on scan
  paths): 250.0 um2 at the clock tree, 188.9 at global route and 17.6 in
  the ECO stage. Run 49's layout had 8,776 cells, 524.0 um2 (2.97%).
- Standard-cell area 17,597.3 um2 in 110,654 cells; SLVT 4.0% of logic
  cells.
- ECO stage timing: setup +15.4 ps at slow, hold +3.5 ps in func at fast
  and +3.1 ps in capture after its second round (278 hold cells for 199
  capture endpoints). Nine port buffers.
- Own checks, all passed with their bad cases: core_clk skew 38.9 ps at SS
  and 36.8 ps at FF, groups at most 37.9 ps, stagger 323.9 ps at FF; chain
  flush 16 of 16; memory BIST on the final netlist; capture mask empty;
  hand-off check 37 of 37 with release 1.0's abstract; ``scan_en`` settled
  by 1,259.9 ps at SS; shift IR 0.57% VDD and 0.61% VSS; every register
  within 25 um of a spare of each kind.

Sign-off: SIGNOFF PASS after 7,610 s, 29 checks passed, with frozen,
antenna, levels, faults and record not applicable (record wrote its 16
figures to ``runs/signoff.csv``). Excerpt in ``runs/50-signoff-excerpt.txt``.

- goals 6 of 6: cell area 17,597 um2 (goal at most 17,600), power
  128.84 mW at SS (estimate), die 49,644 um2, 1,000 events and 500 lane
  updates per kilocycle, and 500 as the lowest lane figure over the runs
  (the rate run at one patch among them).
- slack 63 of 63: setup +20.9 ps (func and mbist at SS,
  ``u_solver.second_b[22]`` to ``u_solver.second_part[3][22]``), hold
  +3.9 ps (FF, a scan path in lane 1's track registers).
- coverage 99.65% of lines, 97.15% of branches; mutants 30 of 30, 17 of 20
  in control logic, survivors 94, 101 and 102.
- ir 2.11% VDD and 1.57% VSS (estimates); drc: no judged marker in the
  default draw of 107 of 532 windows; routing 0 violations.
- clocks, sdc, constrained and exceptions passed. The constraint audit of
  the shift mode at SS took about 93 minutes (20:52 to 22:25 by its files),
  against 42 for func and 39 for mbist: within the doubled time-out, and
  over the 60 minutes that stopped run 49.

The synthesized cells (92,711) and the bench figures equal run 49's, since
the RTL and synthesis did not change. The hold margin cost 6.7 ps of
setup against run 49 (+27.6 ps) and 2.5 ps of hold (+6.4 ps).

