Run 13: worst paths of run 11
=============================

The run records give check lines but no paths. ``scripts/worst_paths.py``
reads a sign-off output folder and lists, for each mode at SS and FF, the five
setup and the five hold endpoints of least slack with the path behind each. It
ranks the endpoints by the timer's slack per endpoint (the ``slack max`` and
``slack min`` rows of ``sta.tsv``), takes the path of each from ``setup.rpt``
or ``hold.rpt``, which hold the five worst paths of every path group, and takes
port delays and bounds from the constraints as the timer read them (the
``sdc`` rows of the same table). We ran it on the reports of run 11, whose
layout (commit ``69a5b6a``) is the final one. All 60 endpoints had their path
in the reports.

Each path is put in the first class that fits, in this order:

- crossing bound: the path is in the timer's ``path delay`` group, under a
  set_max_delay between clocks or from an asynchronous input,
- port budget: it starts or ends at a port, shown with the delay the port
  carries,
- macro access: it starts or ends at an SRAM macro pin,
- lock-up latch: it starts or ends at ``scan_head_latch_*`` or
  ``scan_lockup_latch_*``,
- logic depth: register to register in one clock, with the number of cells
  between the two registers (a full adder whose two outputs lie on the path
  counts once).

A path from ``scan_in`` to a chain-head latch is therefore a port budget. No
crossing bound, macro access or lock-up latch is among the five worst
endpoints of any table. Setup at SS in func and mbist is limited by the
solver's arithmetic (13 to 21 cells, +35.4 ps at worst), at FF by the
``upd_ready`` input on its 420 ps budget, and in shift by ``scan_in`` on its
2 ns budget. Apart from the ``scan_in`` ports below, the worst hold endpoints
at both corners are chain steps, a scan flop's ``QN`` wired straight to the
next one's ``SI``.

Worst hold
----------

The +3.4 ps of run 11 (``hold_slack_ns`` 0.00337) is one path, the same in
func, shift and mbist at FF: ``scan_in[3]`` to ``scan_head_latch_3/D`` in path
group tck. The FF hold report of func reads (shift and mbist give the same
lines):

::

                       0.0081    0.0001    0.2245 ^ u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK (DFFASRHQNx1_ASAP7_75t_R)
                                 0.0000    0.2245 v input external delay
        1    5.2096    0.0182    0.0090    0.2336 v scan_in[3] (in)
        1    0.5275    0.0076    0.0167    0.2503 v hold15973/Y (HB1xp67_ASAP7_75t_R)
                       0.0076    0.0000    0.2503 v scan_head_latch_3/D (DLLx1_ASAP7_75t_R)
                       0.0065    0.0000    0.2378 ^ scan_head_latch_3/CLK (DLLx1_ASAP7_75t_R)
                                 0.0080    0.2458   clock uncertainty
                                 0.0012    0.2470   library hold time
                                           0.0034   slack (MET)

The path holds no logic, only a hold buffer. Its input delay is ``-min 0`` against tck at the mean
arrival, so the data leaves at the early arrival of the reference register
(224.5 ps), while the head latch is clocked at its late arrival of 237.8 ps.
With the 8 ps uncertainty and the 1.2 ps hold time the path must take 22.5 ps
inside the block. It takes 9.0 ps to the port and 16.7 ps in the one hold
buffer that the layout tool put in. The flow settings give hold repair a 5 ps
margin (``HOLD_SLACK_MARGIN``). We did not check at which corner and with
which parasitics that repair worked, so the 1.6 ps between its margin and the
sign-off figure is not explained here.

Hold at the ports
-----------------

The worst hold paths do start at ports. At FF the two worst hold endpoints of
every mode start at ``scan_in`` (``scan_in[3]`` +3.4 ps, ``scan_in[10]``
+4.9 ps), and at SS ``scan_in[3]`` is second (+19.7 ps). Beyond the five, the
FF hold reports show the same assumption on other inputs: ``hresetn`` +9.2 ps
and ``hwdata[13]`` +10.0 ps on hclk in func and mbist, ``tms`` +10.6 ps and
``tdi`` +12.0 ps on tck in every mode.

Every one of these ports carries ``set_input_delay -min 0`` at the mean arrival
of its clock. The outside logic is thus assumed to hold the input until the
clock edge has reached the block's registers on average, that is, for tck
239.9 ps after the edge at the ``tck`` pin at FF and 420.2 ps at SS (reference
registers ``u_tap.idcode_shift[6]`` and ``u_tap.fail_sample[5]``). The
interface note gives only the outside maximum of each port. The integration
notes must also state this minimum, because a faster outside path takes the
few picoseconds of margin that these paths have.

Tables
------

The tables below are the script's output for the reports of run 11. The
mbist tables equal the func tables row for row.

.. list-table:: func at SS
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start point
     - End point
     - Path group
     - Limited by
   * - setup
     - 35.4
     - ``u_solver.second_b[19]$_DFF_P_/QN``
     - ``u_solver.second_part[3][22]$_DFF_P_/D``
     - core_clk
     - logic depth, 13 cells
   * - setup
     - 37.2
     - ``u_solver.reciprocal[0]$_DFFE_PP_/QN``
     - ``u_solver.centroid_x_low[16]$_DFFE_PP_/D``
     - core_clk
     - logic depth, 17 cells
   * - setup
     - 39.0
     - ``u_solver.second_b[19]$_DFF_P_/QN``
     - ``u_solver.second_part[3][23]$_DFF_P_/D``
     - core_clk
     - logic depth, 13 cells
   * - setup
     - 40.4
     - ``u_solver.second_b[8]$_DFF_P_/QN``
     - ``u_solver.second_part[1][22]$_DFF_P_/D``
     - core_clk
     - logic depth, 19 cells
   * - setup
     - 40.8
     - ``u_solver.second_part[0][6]$_DFF_P_/QN``
     - ``u_solver.second_product[32]$_DFF_P_/D``
     - core_clk
     - logic depth, 21 cells
   * - hold
     - 18.2
     - ``u_solver.difference[15]$_DFF_P_/QN``
     - ``u_solver.difference[16]$_DFF_P_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 19.7
     - ``scan_in[3]``
     - ``scan_head_latch_3/D``
     - tck
     - port budget: ``scan_in[3]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.fail_sample[5]$_DFF_PN0_/CLK``, 420.2 ps)
   * - hold
     - 21.9
     - ``u_solver.u_divide_res.pending[1][11]$_DFFE_PP_/QN``
     - ``u_solver.u_divide_res.den_three[1][0]$_DFFE_PP_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 22.4
     - ``u_match.batch_age[14]$_DFF_P_/QN``
     - ``u_match.batch_age[4]$_DFF_P_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 23.7
     - ``g_lane[1].u_lane.close_wait[7]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.origin_y[4][1]$_DFFE_PP_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI

.. list-table:: func at FF
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start point
     - End point
     - Path group
     - Limited by
   * - setup
     - 196.6
     - ``upd_ready``
     - ``u_updout.ring[0][115]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - setup
     - 198.6
     - ``upd_ready``
     - ``u_updout.ring[0][106]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - setup
     - 199.2
     - ``upd_ready``
     - ``u_updout.upd_data[91]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - setup
     - 199.7
     - ``upd_ready``
     - ``u_updout.ring[0][24]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - setup
     - 199.7
     - ``upd_ready``
     - ``u_updout.ring[0][26]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - hold
     - 3.4
     - ``scan_in[3]``
     - ``scan_head_latch_3/D``
     - tck
     - port budget: ``scan_in[3]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - hold
     - 4.9
     - ``scan_in[10]``
     - ``scan_head_latch_10/D``
     - tck
     - port budget: ``scan_in[10]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - hold
     - 6.9
     - ``g_lane[0].u_lane.stage_ts[1][16]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.stage_ts[0][18]$_DFF_P_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 6.9
     - ``g_lane[0].u_lane.g_track[10].value[40]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.g_track[0].value[40]$_DFF_P_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 7.7
     - ``u_solver.u_divide_res.pending[1][11]$_DFFE_PP_/QN``
     - ``u_solver.u_divide_res.den_three[1][0]$_DFFE_PP_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI

.. list-table:: shift at SS
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start point
     - End point
     - Path group
     - Limited by
   * - latch setup
     - 207.5
     - ``scan_in[8]``
     - ``scan_head_latch_8/D``
     - tck
     - port budget: ``scan_in[8]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.fail_sample[5]$_DFF_PN0_/CLK``, 420.2 ps)
   * - latch setup
     - 217.6
     - ``scan_in[5]``
     - ``scan_head_latch_5/D``
     - tck
     - port budget: ``scan_in[5]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.fail_sample[5]$_DFF_PN0_/CLK``, 420.2 ps)
   * - latch setup
     - 224.6
     - ``scan_in[2]``
     - ``scan_head_latch_2/D``
     - tck
     - port budget: ``scan_in[2]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.fail_sample[5]$_DFF_PN0_/CLK``, 420.2 ps)
   * - latch setup
     - 231.5
     - ``scan_in[15]``
     - ``scan_head_latch_15/D``
     - tck
     - port budget: ``scan_in[15]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.fail_sample[5]$_DFF_PN0_/CLK``, 420.2 ps)
   * - latch setup
     - 241.0
     - ``scan_in[9]``
     - ``scan_head_latch_9/D``
     - tck
     - port budget: ``scan_in[9]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.fail_sample[5]$_DFF_PN0_/CLK``, 420.2 ps)
   * - hold
     - 18.2
     - ``u_solver.difference[15]$_DFF_P_/QN``
     - ``u_solver.difference[16]$_DFF_P_/SI``
     - shift_clk2
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 19.7
     - ``scan_in[3]``
     - ``scan_head_latch_3/D``
     - tck
     - port budget: ``scan_in[3]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.fail_sample[5]$_DFF_PN0_/CLK``, 420.2 ps)
   * - hold
     - 21.9
     - ``u_solver.u_divide_res.pending[1][11]$_DFFE_PP_/QN``
     - ``u_solver.u_divide_res.den_three[1][0]$_DFFE_PP_/SI``
     - shift_clk2
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 22.4
     - ``u_match.batch_age[14]$_DFF_P_/QN``
     - ``u_match.batch_age[4]$_DFF_P_/SI``
     - shift_clk0
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 23.7
     - ``g_lane[1].u_lane.close_wait[7]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.origin_y[4][1]$_DFFE_PP_/SI``
     - shift_clk1
     - logic depth, 0 cells, chain step to SI

.. list-table:: shift at FF
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start point
     - End point
     - Path group
     - Limited by
   * - latch setup
     - 276.8
     - ``scan_in[8]``
     - ``scan_head_latch_8/D``
     - tck
     - port budget: ``scan_in[8]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - latch setup
     - 285.0
     - ``scan_in[5]``
     - ``scan_head_latch_5/D``
     - tck
     - port budget: ``scan_in[5]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - latch setup
     - 293.8
     - ``scan_in[9]``
     - ``scan_head_latch_9/D``
     - tck
     - port budget: ``scan_in[9]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - latch setup
     - 298.0
     - ``scan_in[2]``
     - ``scan_head_latch_2/D``
     - tck
     - port budget: ``scan_in[2]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - latch setup
     - 303.2
     - ``scan_in[1]``
     - ``scan_head_latch_1/D``
     - tck
     - port budget: ``scan_in[1]`` set_input_delay -max 2000 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - hold
     - 3.4
     - ``scan_in[3]``
     - ``scan_head_latch_3/D``
     - tck
     - port budget: ``scan_in[3]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - hold
     - 4.9
     - ``scan_in[10]``
     - ``scan_head_latch_10/D``
     - tck
     - port budget: ``scan_in[10]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - hold
     - 6.9
     - ``g_lane[0].u_lane.stage_ts[1][16]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.stage_ts[0][18]$_DFF_P_/SI``
     - shift_clk0
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 6.9
     - ``g_lane[0].u_lane.g_track[10].value[40]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.g_track[0].value[40]$_DFF_P_/SI``
     - shift_clk0
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 7.7
     - ``u_solver.u_divide_res.pending[1][11]$_DFFE_PP_/QN``
     - ``u_solver.u_divide_res.den_three[1][0]$_DFFE_PP_/SI``
     - shift_clk2
     - logic depth, 0 cells, chain step to SI

.. list-table:: mbist at SS
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start point
     - End point
     - Path group
     - Limited by
   * - setup
     - 35.4
     - ``u_solver.second_b[19]$_DFF_P_/QN``
     - ``u_solver.second_part[3][22]$_DFF_P_/D``
     - core_clk
     - logic depth, 13 cells
   * - setup
     - 37.2
     - ``u_solver.reciprocal[0]$_DFFE_PP_/QN``
     - ``u_solver.centroid_x_low[16]$_DFFE_PP_/D``
     - core_clk
     - logic depth, 17 cells
   * - setup
     - 39.0
     - ``u_solver.second_b[19]$_DFF_P_/QN``
     - ``u_solver.second_part[3][23]$_DFF_P_/D``
     - core_clk
     - logic depth, 13 cells
   * - setup
     - 40.4
     - ``u_solver.second_b[8]$_DFF_P_/QN``
     - ``u_solver.second_part[1][22]$_DFF_P_/D``
     - core_clk
     - logic depth, 19 cells
   * - setup
     - 40.8
     - ``u_solver.second_part[0][6]$_DFF_P_/QN``
     - ``u_solver.second_product[32]$_DFF_P_/D``
     - core_clk
     - logic depth, 21 cells
   * - hold
     - 18.2
     - ``u_solver.difference[15]$_DFF_P_/QN``
     - ``u_solver.difference[16]$_DFF_P_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 19.7
     - ``scan_in[3]``
     - ``scan_head_latch_3/D``
     - tck
     - port budget: ``scan_in[3]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.fail_sample[5]$_DFF_PN0_/CLK``, 420.2 ps)
   * - hold
     - 21.9
     - ``u_solver.u_divide_res.pending[1][11]$_DFFE_PP_/QN``
     - ``u_solver.u_divide_res.den_three[1][0]$_DFFE_PP_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 22.4
     - ``u_match.batch_age[14]$_DFF_P_/QN``
     - ``u_match.batch_age[4]$_DFF_P_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 23.7
     - ``g_lane[1].u_lane.close_wait[7]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.origin_y[4][1]$_DFFE_PP_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI

.. list-table:: mbist at FF
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start point
     - End point
     - Path group
     - Limited by
   * - setup
     - 196.6
     - ``upd_ready``
     - ``u_updout.ring[0][115]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - setup
     - 198.6
     - ``upd_ready``
     - ``u_updout.ring[0][106]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - setup
     - 199.2
     - ``upd_ready``
     - ``u_updout.upd_data[91]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - setup
     - 199.7
     - ``upd_ready``
     - ``u_updout.ring[0][24]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - setup
     - 199.7
     - ``upd_ready``
     - ``u_updout.ring[0][26]$_DFFE_PP_/D``
     - core_clk
     - port budget: ``upd_ready`` set_input_delay -max 420 ps on core_clk at the mean arrival (``u_solver.second_product[36]$_DFF_P_/CLK``, 193.2 ps)
   * - hold
     - 3.4
     - ``scan_in[3]``
     - ``scan_head_latch_3/D``
     - tck
     - port budget: ``scan_in[3]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - hold
     - 4.9
     - ``scan_in[10]``
     - ``scan_head_latch_10/D``
     - tck
     - port budget: ``scan_in[10]`` set_input_delay -min 0 ps on tck at the mean arrival (``u_tap.idcode_shift[6]$_DFFE_PN0P_/CLK``, 239.9 ps)
   * - hold
     - 6.9
     - ``g_lane[0].u_lane.stage_ts[1][16]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.stage_ts[0][18]$_DFF_P_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 6.9
     - ``g_lane[0].u_lane.g_track[10].value[40]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.g_track[0].value[40]$_DFF_P_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI
   * - hold
     - 7.7
     - ``u_solver.u_divide_res.pending[1][11]$_DFFE_PP_/QN``
     - ``u_solver.u_divide_res.den_three[1][0]$_DFFE_PP_/SI``
     - core_clk
     - logic depth, 0 cells, chain step to SI

Bad cases
---------

The script stops with a message and a non-zero exit on a missing folder or
file, a row or line it cannot parse, a timing table whose last row is not
``end``, and a report whose last path has no slack. The rules in
``flow/paths.mk``, which the root Makefile does not include yet, write the
tables and run four bad cases: the func FF hold report cut inside its first
path (``tests/cases/paths_hold_truncated.rpt``), the func SS table without its
last row, a folder without the shift FF setup report, and a missing folder.

::

   $ make -f flow/paths.mk worst-paths worst-paths-selftest PATHS_SIGNOFF=build/signoff-run11 PATHS_BUILD=build/paths-dev
   python3 scripts/worst_paths.py build/signoff-run11 build/paths-dev/worst_paths.rst
   worst-paths: tables in build/paths-dev/worst_paths.rst
   worst_paths: build/paths-dev/cut/timing/func/FF/hold.rpt:3: the last path has no slack, so the report was cut short
   worst_paths: build/paths-dev/short/timing/func/SS/sta.tsv: the last row is 'macro_pin', not 'end', so the table was cut short
   worst_paths: build/paths-dev/gone/timing/shift/FF/setup.rpt is missing
   worst_paths: build/paths-dev/missing is not a folder
   worst-paths-selftest: the bad cases fail as they must

Not read
--------

- The TT corner, and every part of run 11 other than its timing reports and
  the slack figures of its report.
- ``effective.sdc`` and ``sta.log``. The constraints come from the ``sdc``
  rows of the timer's table.
- Paths other than the worst one of each endpoint. An endpoint outside the
  five worst of its path group would show "no path in the report" and be
  classed from its names alone. None did in run 11.
