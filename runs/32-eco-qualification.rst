Run 32: the metal-only ECO stage on the close-hold change
=========================================================

The stage (``make eco-metal``) was qualified on a change that is not
released: a sticky STATUS bit 25 (HOLD) that is set when either lane's hazard
unit holds a batch close, carried through the AHB slave's status snapshot
(``eco/close_hold/``, with its reason in the folder's README). The change
needs five new registers, two in the hazard units and three in the AHB slave,
on four clock roots, and changes ``hrdata[25]``. It ran on the final base of
release 1.2 (run 30, layout of commit ``88d1f3c``).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Wall time
   * - Patched copy and its synthesis
     - ``rtl.patch``, ``bench.patch`` and ``model.patch`` on a copy; the base's
       synthesis script on it (92,242 cells against 92,228)
     - 17 s (synthesis reused on the final call)
   * - Patch and mapping
     - 28,053 compare points by simulation signatures: one changed
       (``hrdata[25]``), five new registers; 30 cells of the patched netlist
       between the cut and the points, mapped onto spare masters and
       assigned to free spares by unit and drive; the edit screened on the
       base database over 8,192 patterns, all points equal
     - 82 s
   * - Edit, route, checks, extraction, GDS, masks, M7 bands, timing
     - see below
     - 302 s
   * - Routed netlist against the patched RTL
     - equivalent
     - 36 s
   * - Change's bench on the ECO and base netlists
     - ``hold`` and ``hold_reset`` pass on the ECO netlist; ``hold`` misses
       bit 25, and nothing else, on the base netlist
     - 295 s and 240 s
   * - Whole stage
     -
     - 955 s

Result
------

- Spares used: 63, no cell added, removed, resized or moved (223,722 cells
  in both DEFs). Flops: 5 (``close_held`` of each hazard unit on G0 and G1,
  ``snap_bus[46]`` on G0, ``snap_fields[14]`` and ``status_hold`` on H). Gates:
  NOR2 15, NAND2 11, AOI21 6, OAI21 9, AO22 2, INV 6 and BUFx4 9. By region:
  AHB 18, hazard unit 0 12, hazard unit 1 2, lane 0 22, lane 1 9.
- Nets: 118 touched, 117 routed again (one removed by the edit), 57 of them
  new. Their wire went from 635.2 to 1,754.1 um. No other net changed.
- Masks changed: M2, M3, M4, M5, M6 and V1 to V5. M1 and every cell layer
  compare equal in the GDS; V6 to M9 are unchanged (mask comparison and the
  sign-off frozen check). No signal shape of ours on M7 inside a band (0 of
  17,011).
- Router violations: 0.

.. list-table:: Worst slack after the ECO (ps), base in parentheses
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - 16.72 (15.79)
     - 17.00 (16.93)
     - 200.92 (200.14)
     - 5.68 (5.68)
   * - shift
     - 185.90 (186.98)
     - 17.00 (16.93)
     - 275.38 (275.81)
     - 5.68 (5.68)
   * - mbist
     - 16.72 (15.79)
     - 17.00 (16.93)
     - 200.92 (200.14)
     - 5.68 (5.68)
   * - capture
     - 124.64
     - -5.51, the masked endpoint alone
     - 240.47
     - -2.40, the masked endpoint alone

The worst paths through the patch have 52.8 ps of setup at SS (into
``spare_hazard1_0_flop``) and 19.5 ps of hold at FF.

The clock tree is unchanged. On the ECO layout's own extraction core_clk
spreads over 48.6 ps at SS (G0 38.0, G1 36.6, G2 29.0, H 11.4) and 32.5 ps at
FF, and the stagger stays at 673 ps or more at SS and 314 ps or more at FF
(``scripts/check_clocks.tcl`` on the ECO database, 41 of 41 items).

What failed on the way
----------------------

- The first mapping put each gate at the middle of its pins, which left the
  lane-1 hold logic beside lane 1's close registers and one 54 um wire on an
  AOI21xp5 into the hazard-unit flop. On an earlier base that path missed
  setup by 14.84 ps. The assignment now keeps each gate among the clusters of
  its endpoint's unit and puts a spare BUFx4 behind a weak driver whose load
  passes its break-even load from the Liberty tables.
- On the final base the first route left three M2 end-of-line violations
  between the output of flop ``spare_ahb_4_flop`` and a new net. Three
  reroutes of the nets in the report did not clear them, so the change's
  folder bars that cluster (``eco/close_hold/spares_barred.tsv``) and the
  mapping took other spares.
- The sign-off frozen check counted each new V1 landing inside a cell pin as
  an M1 change (115), although the M1 mask is unchanged, so its table holds
  V6 to M9 and the GDS comparison holds M1.

Sign-off of the ECO
-------------------

``signoff run signoff/kinneret_eft_close_hold.toml --out build/signoff-close_hold``
(``[frozen]`` from the base's final DEF, keeping base layers, placement,
clock tree, pins and outline; equivalence against the patched RTL's
synthesis; the RTL check against the patched RTL; the change's bench on both
netlists in the gate simulation; the release bench on the patched RTL for
coverage and mutants). It passed lock, design, size, placement, structure,
frozen (12 of 12), LVS, grid, equiv, rtl, power, bench, macros, coverage, IR,
gatesim (4 of 4), electrical, parasitics, slack (63 of 63), corners, the
default DRC draw and mutants. It failed crossings: the snapshot bit that the
change adds sits in ``spare_ahb_7_flop``, which the base's crossing entry for
``u_ahb.snap_bus`` does not name. With an entry for it in the change's
configuration, ``--only crossings`` passed in a run of its own. Exceptions,
clocks, sdc, constrained, goals and record had not finished when the work
landed, and the run was stopped, so the ECO has no SIGNOFF verdict.
