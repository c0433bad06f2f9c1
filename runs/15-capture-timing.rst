Run 15: capture timing on the routed block
==========================================

In capture (``test_mode`` high, ``scan_en`` low) every group root and the
``hclk`` root pass undelayed ``tck``, so paths between the core roots, the
``hclk`` root, the macros, the TAP and the lock-up latches become paths of one
clock. No sign-off mode times them for hold, since the functional modes treat
``core_clk``, ``hclk`` and ``tck`` as asynchronous. Capture stays out of the
sign-off modes. This run times it with ``make capture-timing`` on the final
database and SPEF of the layout of commit ``69a5b6a`` (the layout of runs 10
and 11), with the new ``constraints/capture.sdc``, SS and FF each in a session
of its own.

Constraints
-----------

- Case analysis puts ``test_mode`` at 1 and ``scan_en`` at 0. Both stagger
  muxes then select ``tck`` ahead of the delay lines, so the generated shift
  clocks of the shift mode are not needed and one clock, ``tck`` at 5 ns,
  reaches every register. The script holds each root against G2's root,
  which takes ``tck`` straight, and passes it only when the lag is shorter
  than G1's delay line at that corner.
- Uncertainty of 100 ps for setup and 8 ps for hold, 5% derates on cells and
  nets, 10% on the macros, and the tester's BUFx2 drivers and 4 fF loads, as
  in the other modes.
- JTAG and scan ports, and the functional inputs, get the 2 ns test-pin budget
  against the mean ``tck`` arrival. The functional outputs are not strobed, so
  they are bounded to one ``tck`` period with no hold check.
- ``core_rst_n`` and ``hresetn`` are ORed with ``test_mode`` in the RTL, so
  they need no constraint. The script sets an input delay on both at the end
  and finds no path from either. ``trst_n`` is held at 1 by case analysis,
  because the tester keeps the TAP out of reset for the whole pattern.
- No false path, multicycle path or disabled arc. The ``core_clk`` and
  ``hclk`` crossings are timed for setup and hold like any other path.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Failing setup
     - Hold WNS
     - Failing hold
     - Hold TNS
   * - SS
     - +193.14 ps
     - 0
     - -3.51 ps
     - 4
     - -7.20 ps
   * - FF
     - +277.03 ps
     - 0
     - -3.64 ps
     - 9
     - -17.80 ps

Every register and macro is on one of the five clock nets, no register is
unclocked and no endpoint is unconstrained. The checks passed 27 of 28 items
at SS and 26 of 28 at FF. The failing endpoints at FF, from the log:

::

   INFO failing_hold -3.64 ps u_ahb.batch_age[5]$_DFFE_PP_/D: hold from hwdata[13] (port) into the hclk domain,
        input at 224.3 ps, data at 265.0 ps, capture clock 253.0 ps
   INFO failing_hold -1.28 ps u_tap.fail_sample[8]$_DFF_PN0_/D: hold from u_mbist.fail[8]$_DFFE_PP_/QN (g1)
        into the tap domain, launch clock 221.5 ps, data at 270.4 ps, capture clock 257.2 ps
   FAIL hold_fast worst slack -3.64 ps, 9 failing endpoints

Seven of the nine are AHB configuration registers fed from ``hwdata[12]`` to
``hwdata[14]`` (``batch_age[4:6]``, ``timeout[12:14]``, ``window_age[14]``),
and two are TAP flops that sample the BIST fail bits of macros 8 and 9. At SS
only four AHB registers miss, by 0.11 to 3.51 ps.

Crossings, worst path of each pair of domains:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Hold SS
     - Hold FF
     - Worst path at FF
   * - core roots to ``hclk`` root
     - 54
     - +80.10 ps
     - +27.68 ps
     - ``u_ahb.snap_bus[43]`` to ``u_ahb.snap_fields[11]``
   * - ``hclk`` root to core roots
     - 146
     - +60.39 ps
     - +25.46 ps
     - ``u_ahb.hclk_xrst_done`` to ``u_ahb.u_sync_hclk_xrst.stage[0]``
   * - core roots to macros
     - 2,564
     - +88.75 ps
     - +17.71 ps
     - ``g_lane[0]...g_bank[3].u_bank.bist[2]`` to the bank's ``addr_in[1]``
   * - macros to core roots
     - 2,600
     - +121.61 ps
     - +134.68 ps
     - record macro 3 ``rdata_out[22]`` to ``u_solver.rec[214]``
   * - core roots to TAP
     - 15
     - +33.02 ps
     - -1.28 ps (2 fail)
     - ``u_mbist.fail[8]`` to ``u_tap.fail_sample[8]``
   * - TAP to core roots
     - 1
     - +54.12 ps
     - +21.77 ps
     - ``u_tap.bist_req`` to ``u_mbist.u_sync_req.stage[0]``
   * - core roots to lock-up latches
     - 3
     - +142.47 ps
     - +63.06 ps
     - ``g_lane[0]...value[145]`` to ``scan_lockup_latch_2_18``
   * - lock-up latches to core and ``hclk`` roots
     - 19
     - +2,443.87 ps
     - +2,452.45 ps
     - head latch 1 to an SI pin of the solver

Setup on every crossing has more than 2.1 ns to spare. Late clock arrivals by
domain (``INFO arrival`` lines of the log):

.. list-table::
   :header-rows: 1

   * - Domain
     - SS
     - FF
   * - G0, G1, G2
     - 435.5 to 480.3 ps
     - 242.1 to 274.4 ps
   * - ``hclk`` root
     - 457.7 to 462.9 ps
     - 247.7 to 253.3 ps
   * - TAP
     - 443.8 to 446.3 ps
     - 253.9 to 257.2 ps
   * - macros
     - 365.2 to 443.5 ps
     - 207.1 to 241.5 ps
   * - chain-head latches
     - 412.2 to 421.7 ps
     - 231.5 to 243.7 ps

Cause
-----

The roots are well aligned in capture. The ``hclk`` root runs from G0's root
through the top of G0's tree, which matches its insertion to G0's, and its
registers fall inside the core roots' spread at both corners. The macros'
clocks lead their registers, as they do in the functional modes, and the paths
into the lock-up latches pass by 63 ps or more. None of these causes a miss.

Both groups of misses come from the derate on clock paths that share almost
nothing. The ``tck`` tree of the TAP and the roots' trees part after the
second clock buffer (``clkbuf_1_0__f_tck``), so about 220 ps of tree at FF is
derated early on one side and late on the other, which opens about 30 ps at
FF and 69 ps at SS between the two arrivals.

- The AHB inputs count their budget from ``u_tap.idcode_shift[0]``, the
  register nearest the mean ``tck`` arrival, which stands on the TAP's tree.
  The input leaves at its early arrival (224.3 ps at FF) and the ``hclk``
  register captures at its late one (253.0 ps). The data path is 41 ps, and
  hold needs 8 ps of uncertainty and 7.6 ps of hold time on top. In mode func
  the same inputs count from an ``hclk`` register on the same tree, where the
  reconvergence credit removes most of the derate.
- ``u_mbist.fail[8]`` and ``[9]`` (G1) reach the TAP's ``fail_sample`` flops
  through 9 ps of wire and no cell. In the functional modes this is a
  ``core_clk`` to ``tck`` crossing without a hold check.

Decision
--------

A fix at the cause would be a hold repair with the capture constraints at FF
on the nine endpoints, about one delay cell on each D pin (the worst miss is
3.64 ps, so about 9 ps each to reach the flow's 5 ps hold margin). It would
change the signed-off layout for a mode that is not signed off, and it would
add an incremental detailed route to every build of the layout, which the
router prices at about 20 minutes for this block. We therefore mask the misses
instead and leave the layout as it is.

- The seven AHB registers are listed in ``handoff/capture_mask.tsv`` with
  their chain and position (chain 2, positions 1081, 1082, 1184, 1189, 1191,
  1192 and 1209), and the test program masks those capture bits. Their data
  come from ``hwdata[12]`` to ``hwdata[14]``, which the tester holds still
  through the capture pulse, so the miss is against the port budget's
  ``-min 0`` and not against data that changes. The mask costs seven of
  24,670 capture bits.
- The two TAP endpoints are listed without a chain position. The TAP is not
  scanned and ``fail_sample`` reaches only the MBIST_STATUS register, so no
  capture bit is lost.

``make capture-timing`` reports each listed miss as ``LISTED`` and passes
while every miss is in the mask and every entry written at FF still misses.
A new miss, or an entry that no longer misses, fails it. ``make capture-mask``
writes the mask again from a run at FF.

Not checked
-----------

- Capture runs on ``tck`` alone, one pulse per pattern. Capture at the
  ``core_clk`` rate is not possible with these clock muxes and was not
  considered.
- ``scan_en`` is held by case analysis in shift and in capture, so its own
  transition at the SE pins and the stagger muxes is timed in no mode.
- The SI pins are timed in capture with the library's unconditioned checks.
  None of them misses, so no arc was disabled.
- The figures rest on the flow's SPEF, not on sign-off's extraction, and the
  macro paths rest on the typical-only views and are estimates.
- The bad case (``make capture-timing-selftest``, ``scan_en`` at 1) fails as
  it must, with 1,972 misses outside the mask: G0's root lags G2's by 654.9 ps against a 338.9 ps delay line, and
  1,979 endpoints miss hold at FF, 1,551 of them from G1 into G0.
