Run 29: how late scan_en and test_mode reach their loads
========================================================

``scan_en`` and ``test_mode`` are held by case analysis in every sign-off
mode and in capture, so a change of either was timed nowhere, and the
integration notes gave the tester only a rule on clock phases. ``scan_en``
drives the SE pin of every scan flop and inferred clock gate, 25,050 loads
across the die through a tree that repair built, so the time it takes is a
figure the test program needs.

Change
------

- Specification, section "Scan": the test program changes ``scan_en`` only
  with ``tck`` stopped low (and G0's delayed copy low), ``test_mode`` only
  with every clock stopped low, and the clocks then stay low for at least
  2.5 ns before their next rising edge. The new value must reach every load
  within that quiet time less 100 ps of SE setup and the 100 ps uncertainty
  of ``tck``: 2.3 ns.
- ``make test-pin-settle`` (``scripts/test_pin_settle.tcl``,
  ``constraints/test_pins.sdc``, ``flow/test_pins.mk``) reads the final
  layout with its parasitics at SS and at FF, each corner in a session of its
  own, with no clock defined, the tester's ``BUFx2_ASAP7_75t_R`` at the port
  and the late derates of the other modes. With ``test_mode`` held high it
  follows ``scan_en`` to every endpoint, with ``scan_en`` held low it follows
  ``test_mode``, and it adds the arrival at each select pin of the root and
  stagger muxes (pins whose only sources are the two ports). It judges the
  latest arrival against 2.3 ns, and checks that the SE pin of every scan
  flop and clock gate is reached from one of the two ports.
- The bad case (``make test-pin-settle-selftest``) doubles every late cell
  delay, which stands for a tree too slow for the quiet time; the check must
  fail on ``scan_en`` at SS. Both targets are in CI and in ``make
  own-checks``.

Result
------

On release 1.1's layout (the development build of run 27; the release run
28's build, checked out at commit ``f2cd110``, gave the same six lines):

::

   PASS scan_en_settle_slow 1743.6 ps at g_lane[0].u_lane.g_bank[2].u_bank.bist[11]$_DFF_P_/SE, 25050 endpoints and 6 mux selects, limit 2300 ps
   PASS test_mode_settle_slow 514.4 ps at u_solver.g_record[3].u_record.u_macro/ren_in, 184 endpoints and 12 mux selects, limit 2300 ps
   PASS test_enable_pins_slow 25082 SE pins, 25050 from scan_en, 32 from test_mode, 0 from neither
   PASS scan_en_settle_fast 839.2 ps at g_lane[0].u_lane.g_bank[2].u_bank.bist[11]$_DFF_P_/SE, 25050 endpoints and 6 mux selects, limit 2300 ps
   PASS test_mode_settle_fast 255.8 ps at u_solver.g_record[1].u_record.u_macro/ren_in, 184 endpoints and 12 mux selects, limit 2300 ps
   PASS test_enable_pins_fast 25082 SE pins, 25050 from scan_en, 32 from test_mode, 0 from neither

``scan_en`` reaches 24,670 scan-flop SE pins and 380 clock-gate SE pins;
``test_mode`` reaches the SE pins of the 32 RTL clock gates, the chip and
write enables of the 14 macros, the D pins of 124 registers and the root mux
selects. The stagger mux selects see ``scan_en`` within 55 ps, so the
latest arrival is at the far end of the SE tree, 14 buffers and inverters
from the port. The bad case failed as it must:

::

   FAIL scan_en_settle_slow 3192.5 ps at g_lane[0].u_lane.g_bank[2].u_bank.bist[11]$_DFF_P_/SE, 25050 endpoints and 6 mux selects, limit 2300 ps

Not checked
-----------

- The quiet time is a rule of the test protocol, not a timed path: the check
  holds the arrival to it but does not model the tester.
- With ``tck`` running, a change of ``scan_en`` after G0's delayed copy falls
  leaves about 1.1 ns at SS before the next rising edge, less than the
  1.74 ns the tree takes, so the protocol stops ``tck`` for the change.
- The SE setup allowance of 100 ps is a round figure over the Liberty setup
  of the SE pins at SS (about 40 ps at low slew), not read per pin.
