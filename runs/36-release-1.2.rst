Run 36: release 1.2 on the final base
=====================================

A clean clone of commit ``b6479d2`` with an empty build folder, standing
beside the development folder so that the locked targets could be compared.
``make release`` built the layout, ran the whole sign-off under the release
bars at ``-j 6``, then every own check with its bad case and the report
checks. The clone's routed DEF is byte for byte the development build's
(run 35), and its capture mask equals the committed one. It replaces run 34,
whose layout still had the capture miss.

- Sign-off: SIGNOFF PASS, 30 checks passed and four not applicable
  (frozen, antenna, levels, faults). The lock check passed (3 of 3), and
  every figure lay within 2% of ``runs/signoff.csv`` (record, 18 of 18,
  still release 1.1's figures). Excerpt in ``runs/36-release-excerpt.txt``.
- Figures: cell area 17,448 um2, power 128.58 mW, setup +32.8 ps, hold
  +5.4 ps, wire 730,900 um, 133,820 timed endpoints. The default DRC draw
  judged no marker (111,327 stock markers in 16 rules).
- Own checks, all passed with their bad cases (``make own-checks``, exit 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clocks``
     - 41 of 41; core_clk skew 48.6 ps at SS and 33.0 ps at FF, 38.0 ps per
       group at most; stagger 673.1 ps at SS and 314.1 ps at FF at least
   * - ``figures``
     - hold cells 2.19% of cell area (func, mbist), 2.01% (shift); SLVT
       3.5% of logic cells
   * - ``shift-ir``
     - 0.51% on VDD, 0.44% on VSS at 1.25 times the shift load
   * - ``chain-flush``
     - 16 of 16 chains
   * - ``mbist-netlist``
     - 15 of 15, clean and with each of the three faults
   * - ``reset-four-state``
     - 6 of 6 on RTL and on the netlist
   * - ``capture-timing``
     - 28 of 28 at SS and at FF, mask empty
   * - ``handoff-check``
     - 37 of 37; abstract equal to release 1.0's in 339 items
   * - ``test-pin-settle``
     - ``scan_en`` by 1,753.1 ps at SS, ``test_mode`` by 477.4 ps
   * - ``spare-reach``
     - every register within 25 um of a spare of each kind
   * - ``eco-selftest``
     - the forced repair (15 ps margin) routed, timed and streamed; it
       took the second round too (89 endpoints after the first, none after
       the second)

The worst-path tables and the IR maps were written after it, with their bad
cases. Only the shift IR picture changed (``doc/ir_shift.png``); the drops are
those of run 34.

What was not done here: the DRC draws beyond the default one ran in the
development folder (run 38), and the record run after the release is run 39.
