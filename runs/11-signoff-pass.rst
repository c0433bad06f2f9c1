Run 11: full sign-off passes
============================

Run 11 is the full sign-off run (``signoff run -j 5``, 75 minutes) at commit
``c5775a5``, on the same layout as run 10 (commit ``69a5b6a``). The only change
since run 10 is the synchronizer entry of the crossings configuration.

::

   PASS  crossings    12 of 12 items passed, 291 s
   PASS  slack        63 of 63 items passed, 1706 s
   PASS  ir           2 of 2 items passed, 2288 s
   PASS  gatesim      24 of 24 items passed, 2306 s
   PASS  drc          3 of 3 items passed, 3082 s
   PASS  mutants      2 of 2 items passed, 3442 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kinneret_eft: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 10's (``runs/signoff.csv``): setup +35.4 ps and hold
+3.4 ps at worst, 141.2 mW at SS, IR drop 2.25% on VDD and 1.92% on VSS.
``runs/11-signoff-excerpt.txt`` holds the check lines of the report.

What the pass rests on, as the run's notes say: the macros' timing views are
typical only and their power is Liberty's plus the specified figures, so
macro paths, power and IR drop are estimates; the macros are black boxes to
DRC and LVS, and DRC read 107 of the die's 532 windows; 455 of 77,586 compare
points of the RTL comparison rest on random simulation; mode shift is timed
with the scan flops' D checks disabled (record 09), and capture mode is not
timed.
