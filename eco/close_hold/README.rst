Close hold status
=================

The change adds a sticky status bit, HOLD, at STATUS (0x028) bit 25. It is
set in any core clock cycle in which the hazard unit of a lane holds batch
closes and is cleared by the core functional reset. It is released as
release 1.3, a metal-only revision of release 1.2. The specification gives
its rules (sections "Configuration and status registers" and "Clocks, resets
and modes"), and ``rtl.patch`` changes the RTL alone.

Release 1.4 and later carry the change in ``rtl/``, with these tests in
``tb/eft_tb.sv`` and the model's mask in ``model/eft_model.py``, and are laid
out from it. This folder, the metal-only stage (``flow/eco_patch.mk``,
``flow/eco_map.mk``, ``flow/eco_metal.mk``, ``flow/eco_stage.mk``) and the
revision's sign-off configuration stay in the tree outside the build and CI.
They run at release 1.3's build commit, ``54a36e7``, where the targets below
exist.

Each lane's hazard unit keeps one register, set when its close hold is
asserted (``close_go`` low) and cleared by the lane's registered reset. The
lanes' bits are ORed into the core-side status snapshot of the AHB slave and
cross to hclk like the other snapshot fields.

.. list-table:: New registers
   :header-rows: 1

   * - Register
     - Unit
     - Clock
   * - ``g_lane[0].u_lane.u_hazard.close_held``
     - hazard unit, lane 0
     - G0
   * - ``g_lane[1].u_lane.u_hazard.close_held``
     - hazard unit, lane 1
     - G1
   * - ``u_ahb.snap_bus[46]``
     - AHB slave, core side
     - G0
   * - ``u_ahb.snap_fields[14]``
     - AHB slave, hclk side
     - H
   * - ``u_ahb.status_hold``
     - AHB slave, hclk side
     - H

Why it exists
-------------

The change first qualified the metal-only ECO stage on a change shaped like a
real fix: it needs spare flops in both hazard regions and in the AHB region,
on three clock groups, and spare gates of several kinds, and its result is
seen at the AHB port, where a testbench can check it. It is now released as
release 1.3.

Test cases
----------

The release cases compare STATUS under the model's mask of defined fields,
which held bit 25 as a reserved bit that reads 0. HOLD is set in six of the
twelve release runs, so with the release cases those runs fail on bit 25
alone (31 reads, no other difference). The model cannot say when HOLD rises,
because it keeps no pipeline timing. ``model.patch`` therefore takes bit 25
out of the model's STATUS mask (``0x011FFF7F``) and carries the cases that
``model/gen_cases.py`` writes with it, in which only the 53 STATUS mask words
change. The release cases in ``tests/cases`` stay as they are. HOLD itself is
checked by the change's own tests, ``hold``, ``hold_reset``, ``hold_hreset``
and ``first_access``.

Applying it
-----------

The release RTL in ``rtl/`` stays as it is. ``make eco-patch-src`` copies
``rtl/``, ``tb/``, ``tests/``, ``doc/``, ``model/`` and ``design.json`` into
``build/eco-close_hold/src`` and applies ``rtl.patch`` with ``patch -p1``
and no fuzz, then every other patch of this folder in name order. The
design description of the copy points into it, with the testbench named in
``bench.json``. ``ECO_NAME`` selects another folder.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-patch-src``
     - the patched copy and its ``design.json``
   * - ``eco-patch-synth``
     - the patched RTL synthesized with the base's script, constraints and
       settings (``synth/kinneret_eft.v``)
   * - ``eco-patch-equiv``
     - that netlist proved equal to the patched RTL
   * - ``eco-patch-equiv-routed``
     - the routed ECO netlist (``ECO_ROUTED_V``, default ``route/eco.v``)
       proved equal to the patched RTL, as for the base layout
   * - ``eco-patch-release-bench``
     - the release testbench on the patched RTL, with the copy's cases
       (``+case_dir``)
   * - ``*-selftest``
     - each equivalence check on a netlist with STATUS bits 24 and 25
       traded, which must fail on ``hrdata[25]``

The copy and the synthesis are redone only when the content of their inputs
changes.

Testbenches
-----------

The four tests exist twice, with the same steps:

- ``close_hold_tb`` (``bench.patch``) is the ECO stage's own testbench. The
  stage applies ``bench.patch`` alone and runs the tests on the routed ECO
  netlist, and ``hold`` on the base netlist, where it must fail.
- ``release_bench.patch`` adds them to the copy's ``tb/eft_tb.sv``, where
  they use the release testbench's AHB, event, stall, reset and TAP tasks.

``hold`` seeds a track in lane 0 and sends four batches at light load, which
must leave HOLD clear. The output is then stalled until ``evt_ready`` stays
low for 200 core cycles, and HOLD must read 1 within 40 hclk cycles. After
the output drains it must still read 1. ``hold_reset`` does the same on lane
1, expects every STATUS read after a core reset to show HOLD clear, then
holds lane 0 without draining and expects a memory BIST run to clear it and
to end done with no failure. The BIST run resets the core while lane 0 has
a word on hold, so the release testbench's check of held words is off until
the run has ended.

``hold_hreset`` and ``first_access`` first set HOLD at a known cycle: with the
output stalled from an idle block, nine batches of the lane 0 track must leave
HOLD clear, and the tenth is held. STATUS is read back to back from there and
must show 0 up to the third hclk edge after the hold and 1 from the seventh.
``hold_hreset`` then drains the output and, with events running, pulses
``hresetn`` alone twice at its shortest length. STATUS is read from the first
edge after each reset, shifted by one edge the second time, and every read
must follow the specification's rule (ERROR to edge 5, 0 at edges 6 to 8, HOLD
1 from edge 9). HOLD must still read 1 at the end. ``first_access`` makes an
access in the first hclk cycle after each reset ends, with HOLD set before
it: STATUS, SEED, CTRL and ID after ``hresetn`` alone, and STATUS, CTRL and ID
after a core reset. The end of a memory BIST run is not seen at the ports, so
STATUS and CTRL are read back to back through it. CTRL is set to 3 (both
polarities, like 0), so that a read shows whether it kept its value.

The sign-off configuration (``signoff/kinneret_eft_close_hold.toml``) takes
its design bench from ``bench.json``, and its goals read the throughput
figures only from that bench. The figures come from the release testbench's
``workload`` and ``stream`` runs. The release bars count the design bench
alone, so it must also reach the coverage and mutant bars by itself. It is
the copy's ``eft_tb`` with twelve runs: the four tests above, ``workload``,
``stream``, ``hazard_random``, ``stall``, ``retire``, ``slots`` and ``ahb``
with the copy's cases, and the stuck-at-1 fault run of a record macro. The
gate simulation runs all of them on the synthesized and routed ECO
netlists. The twelve release runs stay in the configuration as an extra
bench, which counts for coverage and mutants outside a release.

The ``first_access`` run goes on with ``+then=resets``: every reset is
asserted as at power-up, and the release testbench's ``resets`` test follows
in the same simulation (twelve runs is the most a bench may have). Its last
part runs the block in shift mode with the output stalled and counts the
events taken before ``evt_ready`` falls. That count sees the clock edge of
each stagger group, which no other run of this bench does: without it, the
mutants that stop the G1 delay line (tap 3 stuck at 1) or invert the G1
stagger mux's delayed input survived. On the RTL the count is 716 after
``first_access`` and after a start from power-up, and the mutants give none
and 713. It is a measured value that depends on what the block did before:
after ``hold``, ``hold_hreset`` or ``hold_reset`` it was 537, 537 and 522, so
the check holds only after the runs where it was measured.

.. list-table:: Ported tests, RTL simulation
   :header-rows: 1

   * - Run
     - Patched RTL
     - Release RTL
   * - ``hold``
     - pass, 5,283 cycles
     - fails: HOLD still 0 40 hclk cycles after the input was held back,
       and 0 after the drain
   * - ``hold_reset``
     - pass, 10,907 cycles
     - fails on HOLD in both lanes and before memory BIST
   * - ``hold_hreset``
     - pass, 3,732 cycles
     - fails: HOLD still 0 seven hclk edges after the held close, after the
       drain and from edge 9 after ``hresetn``
   * - ``first_access``
     - pass, 6,290 cycles
     - fails: the same, and HOLD 0 before memory BIST

What it must show
-----------------

- The patched RTL passes every run of the release testbench with the
  copy's cases, in the same number of cycles as the release RTL, so the
  rest of the block behaves as before.
- The change's own testbench passes on the patched RTL, the synthesized
  netlist and the routed ECO netlist.
- The patched synthesis has exactly the five registers above more than the
  base, and against the release netlist only ``hrdata[25]`` differs.
- The routed ECO netlist is equal to the patched RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Patched
   * - Synthesized cells (ICGx1 among them)
     - 92,228 (412)
     - 92,242 (412)
   * - Registers
     - 24,750
     - 24,755, the five above
   * - Equivalence of the synthesized netlist with its RTL
     - proved
     - proved (``eco-patch-equiv``)
   * - Release testbench, 12 runs
     - 12 pass
     - 12 pass with the copy's cases, cycle counts equal; 6 fail on bit 25
       with the release cases
   * - Change's own testbench, four tests
     - each fails on HOLD on the base's routed netlist, ``hold`` on bit 25
       alone
     - 4 pass on the RTL, the synthesized netlist and the routed ECO
       netlist
   * - Equivalence of the routed ECO netlist with the patched RTL
     -
     - proved (``eco-patch-equiv-routed``, 36 s)

The whole patched synthesis is mapped anew, so its gates differ from the
base's throughout. Only its registers are compared with the base here.

Against the patched RTL, the release synthesis differs on ``hrdata[25]``
alone, every other output and macro pin being proved equal, and the five new
registers have no partner in it. The checker leaves ``hrdata[25]`` undecided
there (exit 2 after about 14 minutes) rather than showing a trace, so the
bad case of both equivalence targets is the patched netlist with STATUS bits
24 and 25 traded, which fails in under three minutes.

The routed ECO netlist keeps the spare names of the five flops that hold the
new registers, so the checker reads a copy in which they carry the names of
the patched synthesis. Under the spare names it paired none of them and ended
undecided. On the routed netlist the bad case with the traded bits ends
undecided as well (exit 2) rather than with a trace, which fails the check all
the same.

On the final base of release 1.2 (layout of commit ``88d1f3c``), ``make
eco-metal`` takes the change from this folder to a timed and checked
metal-only layout and through both checks above in 955 s. The edit uses 63
spares (5 flops, 58 gates, 9 of them BUFx4 spares placed as buffers on long
nets), adds no cell, routes 117 nets again on M2 to M6 and leaves every
sign-off mode and corner with positive slack (run 32). The cluster
``spare_ahb_4`` is barred (``spares_barred.tsv``) after an M2 end-of-line
conflict at its flop that three reroutes could not clear.
