Run 01: first synthesis and the choice of LANES
===============================================

We synthesized the complete RTL at the slow corner (SS, RVT with LVT and SLVT
allowed, registers kept by name) for every allowed value of LANES, with three
threads a run. The RTL is that of commit ``eb7b86d``; only the top's LANES
parameter changed between the runs.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, macros included)
     - Macros
   * - 2
     - 101,086
     - 23,996
     - 28,820
     - 14
   * - 3
     - 137,684
     - 32,751
     - 40,389
     - 18
   * - 4
     - 174,798
     - 41,500
     - 51,970
     - 22
   * - 5
     - 211,801
     - 50,255
     - 63,562
     - 26

Each lane adds about 37,000 cells and 8,750 registers. The registers of a lane
are mostly its 16 track accumulators (163 bits each), the four 256-bit write
registers with their scrub comparators, and 512 row flags; the match stage
adds about 2,500 cells a lane for its per-slot batch counters and timestamps.

Decision
--------

The plan estimated 82,000 placed cells at LANES = 4. No value of LANES comes
near that figure with this RTL: the nearest is LANES = 2 at 101,086
synthesized cells, 23% over, and LANES = 4 is more than twice the estimate.
We set LANES = 2 and correct the planned size to about 101,000 synthesized
cells and 14 macros. Nothing was padded or cut: the units and their widths are
those of the specification.

LANES = 2 is also the only value that stays inside what the sign-off command
can run on one machine of this kind (about 110,000 synthesized cells in one
level on ASAP7). LANES = 3 or 4 would leave the block impossible to sign off
here.

Consequences:

- 32 track slots, 8 time-surface banks, 2 event buffer and 4 record macros.
- The floorplan has two lane stripes; shift group G1 holds lane 1 and the BIST
  controller, and G2 the east strip.
- The test cases and the testbench were moved to 32 slots.

Not checked here
----------------

The worst slack printed by these runs (about -2.9 ns) lies on paths from
``hresetn`` into the AHB registers and comes from the constraints read at
synthesis, not from the logic; it is treated in the constraints run.
