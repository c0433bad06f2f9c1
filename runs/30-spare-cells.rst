Run 30: spare cells in the base layout
======================================

Release 1.2 places clusters of spare cells after global placement, on release
1.0's outline, so that a fix after tapeout needs metal masks alone
(specification, section "Spare cells and metal-only ECO"). The spares are
created by ``flow/spares.tcl`` in the global-placement hook, ahead of the
chain stitching, and written out by ``make spare-table`` into
``handoff/spares.tsv``.

First build and the cell-area goal
----------------------------------

The plan had 181 clusters (2,715 cells, 253 um2). On the routed layout they
cost more than their own area: the spare flops are clock sinks and chain
cells, so the tree and the hold repair grew with them.

.. list-table:: Cell area by kind (um2, routed, own count from the DEF)
   :header-rows: 1

   * - Kind
     - Release 1.1
     - 181 clusters
     - 181 clusters, tree bound 35 ps
     - 152 clusters (final)
   * - Flops
     - 8,996.7
     - 8,996.7
     - 8,996.7
     - 8,996.7
   * - Logic
     - 7,122.7
     - 7,116.1
     - 7,122.5
     - 7,127.2
   * - Clock tree
     - 274.8
     - 293.5
     - 404.7
     - 264.9
   * - Hold cells
     - 406.0
     - 463.4
     - 485.5
     - 382.1
   * - Repair buffers
     - 464.3
     - 460.2
     - 468.8
     - 464.2
   * - Spares
     - 0
     - 253.3
     - 253.3
     - 212.8
   * - Total
     - 17,264.5
     - 17,583.3
     - 17,731.5
     - 17,447.8

The whole sign-off run on the third column (the tree bound of run 31) failed
only its goals: cell area 17,732 um2 against 17,600, with power at 129.99 mW
against 130.0. Without the bound the area was 17,583 um2, 17 um2 under the
goal. We took the bound out again and cut the clusters to 152: the match
stage from 40 to 30, each lane from 30 to 26, the solver from 25 to 18, the
track manager from 10 to 8 and the update output from 8 to 6. The hazard
units, the event buffer, the AHB slave and the TAP and BIST kept theirs. The
final base holds 2,280 spares, 212.8 um2, 1.23% of release 1.1's cell area.

Final base
----------

- Spares: 152 clusters, 2,280 cells, all free, FIRM, gates and ties
  ``dont_touch`` (``make spare-table``: 0 faults). Spare flops by group: G0 74,
  G1 38, G2 32, H 8.
- Chains: 24,822 flops in 16 chains of 1,551 to 1,552 with 19 latches
  (``make chain-order``, 66 of 66 items).
- Leakage of the spares from the slow-corner Liberty, averaged over the
  leakage states: about 1.6 uW. Their clock and chain power is part of the
  sign-off power figure.
- The routed netlist is equivalent to the RTL with the spares in it
  (``make equiv-routed``), and the sign-off structure check passed with them
  (run 32 and the release run).

Distance from each region's registers to the nearest spare of each kind
(``make spare-reach``, limit 25 um), a selection:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - NAND2 median / worst (um)
     - Flop median / worst (um)
   * - Hazard unit, lane 0
     - 46
     - 1.3 / 3.0
     - 2.5 / 5.3
   * - Hazard unit, lane 1
     - 46
     - 2.0 / 6.2
     - 2.8 / 7.7
   * - Match stage
     - 5,557
     - 6.0 / 13.4
     - 6.1 / 15.0
   * - Lane 0
     - 5,821
     - 6.9 / 20.6
     - 7.3 / 21.9
   * - Solver
     - 4,132
     - 7.9 / 22.8
     - 8.1 / 23.8
   * - AHB slave
     - 716
     - 3.8 / 8.7
     - 4.4 / 9.3

Every register of the eleven regions has a spare of each of the nine kinds
within 23.8 um. The bad case, a table with the solver's spares alone, fails
at 199 um in the event buffer.

What failed or was left
-----------------------

- The first two builds named each tie cell like its net, which the sign-off
  command's netlist reader refused; the tie cells are now
  ``spare_REGION_N_tielo``.
- The 1.5% of the plan did not fit the goal; 1.23% did.
