Kinneret-EFT specification
==========================

Kinneret-EFT tracks features in the event stream of a stacked event sensor.
Events enter on the west edge at up to one 64-bit word per core clock and wait
in a 256-entry elastic buffer. The match stage compares each event with the
patch of every active track and dispatches it to the lanes that own a matching
track. A lane reads the three time-surface rows around the event, writes the
new timestamp back and accumulates the weighted normal-equation terms of the
local plane fit. When a track has collected a batch, the shared solver runs one
fixed-point Gauss-Newton step on it, updates flow and position in the track
record and sends a 128-bit track update out on the east edge. The track manager
retires, re-seeds and splits tracks.

The block is one flat sign-off level, ``kinneret_eft``, which is also the top
module. Its sizing parameter is ``LANES`` (2 to 5), set to 2 after the first
synthesis (see the run record of the sizing decision). Each lane owns 16 track
slots, so the block has ``16 * LANES`` slots, numbered lane by lane
(slot ``t`` is local track ``t mod 16`` of lane ``t div 16``).

This specification describes release 1.3, a metal-only revision of release
1.2 that adds one status bit, HOLD (STATUS bit 25). HOLD records that a lane
has held batch closes. In release 1.2 the bit is reserved and reads 0, and
the two releases behave alike in every other respect. The revision's RTL is
release 1.2's with the change applied as a patch (notes "Close hold status",
section "Applying it"), and its layout keeps release 1.2's base layers
(section "Spare cells and metal-only ECO").

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Every rule here is exact: the model and the RTL
must agree bit for bit on every update word.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - LANES = 2
     - Rule
   * - Track slots
     - 32
     - 16 per lane
   * - Time-surface banks (fakeram7_64x256)
     - 8
     - 4 per lane, 16 tracks x 16 rows of 16 pixels x 16 bits
   * - Event buffer macros (fakeregfile_128x64)
     - 2
     - 256 entries x 64 bits
   * - Track record macros (fakeregfile_128x64)
     - 4
     - 128 records x 256 bits, record ``t`` for slot ``t``
   * - Event input rate
     - 1 per cycle
     - event buffer and match stage never add a bubble
   * - Lane rate
     - 1 job per 2 cycles
     - an event that hits k tracks of one lane holds that lane for 2k cycles
   * - Solver rate
     - 1 item per 5 cycles
     - batches and commands, round-robin; one acceptance slot every 4 cycles,
       8 output credits over a 40-cycle round trip

At the heaviest load every event hits one track in every lane, so the input
settles at one event every two cycles. An event that hits k tracks of one lane
costs that lane 2k cycles, so the sustained input rate is one event per 2k
cycles while that lane is the busiest.

Event and time formats
----------------------

.. list-table:: Event word (``evt_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``ts``, timestamp in sensor time units, modulo 2^32
   * - 43:32
     - ``x``, column, 0 to 4095
   * - 55:44
     - ``y``, row, 0 to 4095
   * - 56
     - ``pol``, polarity (1 = brightness increase)
   * - 63:57
     - reserved, not read

Events are expected in non-decreasing timestamp order modulo 2^32. The
``newest`` timestamp is that of the last event accepted by the match stage.
All time differences are taken modulo 2^32 as unsigned numbers.

Events are filtered by polarity at the match stage (``CTRL.POL``): 0 or 3
keep both, 1 keeps ``pol = 1`` only, 2 keeps ``pol = 0`` only. A filtered
event still counts as accepted: it moves ``newest``, the sweep and the scan.

Time surfaces
-------------

Each pixel holds ``ts[15:0]`` of the last event written to it. The age of a
pixel ``p`` is ``(ts[15:0] - p) mod 2^16`` against the event being processed.
A pixel is *fresh* when it lies inside the patch (row and column 0 to 15), its
row-valid bit is set and its age is below the window ``W`` (``WINDOW.AGE``,
1 to 32767; 0 acts as 1 and reads back 0).

Row ``r`` of local track ``k`` is held in bank ``r mod 4`` at address
``4k + r div 4``. Word bits ``16c+15:16c`` hold column ``c``.

Each row has two flags in flops: ``valid`` and ``recent``. A write-back sets
both. A clear token resets both for all 16 rows of its track.

Wrap rule. A 16-bit pixel can alias as fresh once it is 65,536 units old.
Two measures keep every readable pixel younger than 49,152 units:

- *Sweep.* When ``newest[31:13]`` advances by exactly one, every row with
  ``recent = 0`` loses ``valid`` and then every ``recent`` is cleared. When
  it advances by two or more (modulo 2^19), every ``valid`` and ``recent`` is
  cleared. A row is therefore invalid at most 16,384 units after its last
  write. The sweep is ordered before the event that triggers it.
- *Scrub.* A write-back replaces every pixel of the row whose age is ``W`` or
  more (and every pixel of a row that was not valid) with
  ``(ts[15:0] - 32768) mod 2^16``, which is stale for every window.

A row read as not valid holds no fresh pixel. A write-back of such a row
writes the new pixel and the scrub value everywhere else.

Lane job
--------

The match stage gives each lane, in event order, entries that hold an event,
a 16-bit hit mask, a 16-bit close mask and a 2-bit sweep code, or a clear
token. For each set bit of the hit mask, lowest first, the lane runs one job
for that local track ``k`` with ``u = x - ox[k]`` and ``v = y - oy[k]`` (0 to
15). After the jobs of an entry, the tracks in its close mask close their
batches, after the terms of every earlier job have been added.

Neighbours: ``L = (u-1, v)``, ``R = (u+1, v)``, ``D = (u, v-1)``,
``U = (u, v+1)``, each with its age ``aL, aR, aD, aU`` and freshness
``fL, fR, fD, fU``. The pixel ``(u, v)`` itself is overwritten and not read.
A job sees every write-back of earlier jobs.

Raw gradient, as signed numbers (``>>>`` is an arithmetic shift, flooring):

.. list-table::
   :header-rows: 1

   * - Fresh
     - ``gx_raw``
     - x axis
   * - L and R
     - ``(aL - aR) >>> 1``
     - central
   * - R only
     - ``-aR``
     - one-sided
   * - L only
     - ``aL``
     - one-sided
   * - neither
     - 0
     - invalid

``gy_raw`` follows the same table with ``D`` in place of ``L`` and ``U`` in
place of ``R``. Then ``gx = sat127(gx_raw >>> WINDOW.SHIFT)``, where ``sat127``
clamps to -127 to 127, and likewise ``gy``.

Weight ``w``: 0 when either axis is invalid, 2 when both axes are central,
1 otherwise.

Terms added to the track's open batch:

.. list-table:: Batch sums (widths hold 64 events)
   :header-rows: 1

   * - Sum
     - Term
     - Width
   * - ``Sxx``, ``Syy``
     - ``w*gx*gx``, ``w*gy*gy``
     - 21 unsigned
   * - ``Sxy``
     - ``w*gx*gy``
     - 22 signed
   * - ``Sx``, ``Sy``
     - ``w*gx``, ``w*gy``
     - 16 signed
   * - ``Sw``
     - ``w``
     - 8 unsigned
   * - ``N``
     - 1
     - 7 unsigned, 1 to 64
   * - ``Su``, ``Sv``
     - ``u``, ``v``
     - 10 unsigned
   * - ``Tlast``
     - ``ts`` (replaced, not added)
     - 32

The write-back stores ``ts[15:0]`` at ``(u, v)``, scrubs the rest of row
``v`` and sets the row's ``valid`` and ``recent`` flags.

Batches
-------

The match stage decides where every batch ends. Per slot it keeps ``cnt``
(events in the open batch), ``first`` (timestamp of its first event) and
``last`` (timestamp of the slot's last event, or of its activation).

For each accepted event, in this order:

1. If ``newest[31:13]`` moved, the sweep code goes to every lane.
2. For each active slot ``t`` hit by the event (patch test
   ``0 <= x - ox[t] <= 15`` and ``0 <= y - oy[t] <= 15``): if ``cnt[t] = 0``
   then ``first[t] = ts``; ``cnt[t]`` increments and ``last[t] = ts``. When
   ``cnt[t]`` reaches ``BATCH.SIZE`` the batch closes and ``cnt[t] = 0``.
3. Scan: slot ``s = i mod (16*LANES)``, where ``i`` counts accepted events
   since reset. If ``cnt[s] > 0``, ``BATCH.AGE`` is not 0 and
   ``newest - first[s] >= BATCH.AGE``, its batch closes and ``cnt[s] = 0``.
   If slot ``s`` is active, not already reported, ``TIMEOUT`` is not 0 and
   ``newest - last[s] >= TIMEOUT``, it is reported to the track manager for
   retirement by inactivity.

``BATCH.SIZE`` is clamped to 16 to 64 in use and reads back as written. A
batch is capped at 64 events. After reset ``newest``, the previous ``newest``
and the scan index ``i`` are 0, so the first event after reset scans slot 0.

A lane hands closed batches to the solver through two hand-off registers.
When a batch closes while both are full, the lane holds until the solver takes
one; its dispatch queue fills and back-pressure reaches
``evt_ready``. Batch boundaries are set by the match stage alone, so an output
stall never changes them. With the output stalled, ``evt_ready`` falls once the
update FIFO (8 words), the solver pipeline, every lane's hand-off register and
dispatch queue and the event buffer are full. That takes at least 256 events
after the stall starts.

Track records and the solver
----------------------------

.. list-table:: Track record (256 bits, four macros of 64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - ``Sxx`` merged, unsigned
   * - 43:22
     - ``Syy`` merged, unsigned
   * - 66:44
     - ``Sxy`` merged, signed
   * - 83:67
     - ``Sx`` merged, signed
   * - 100:84
     - ``Sy`` merged, signed
   * - 109:101
     - ``Sw`` merged, unsigned
   * - 125:110
     - ``px``, unsigned 12.4 pixels
   * - 141:126
     - ``py``, unsigned 12.4 pixels
   * - 157:142
     - ``vx``, signed Q2.14 pixels per (time unit x 2^SHIFT)
   * - 173:158
     - ``vy``, signed Q2.14
   * - 185:174
     - ``res``, residual, unsigned Q0.12
   * - 187:186
     - ``gen``, generation
   * - 199:188
     - ``ox``, patch origin column
   * - 211:200
     - ``oy``, patch origin row
   * - 243:212
     - ``Tlast``
   * - 244
     - ``active``
   * - 255:245
     - zero

After reset every record reads as inactive with generation 0, whatever the
macros hold, so the first SEED word of a slot carries generation 1. A re-base
recomputes both ``ox`` and ``oy``, even when only one axis drifted.

Batch step, for a batch ``B`` of slot ``t`` with record ``R``:

1. If ``B.gen != R.gen`` or ``R.active = 0`` the batch is dropped: no word,
   no record change.
2. Merge: each of ``Sxx, Syy, Sxy, Sx, Sy, Sw`` becomes
   ``(R.S >>> 1) + B.S`` (arithmetic shift for signed sums).
3. Solve on the merged sums:
   ``det = Sxx*Syy - Sxy*Sxy``, ``nx = Syy*Sx - Sxy*Sy``,
   ``ny = Sxx*Sy - Sxy*Sx``.
   If ``det <= 0`` the step is singular: ``vx``, ``vy`` and ``res`` keep the
   record's values and no retire or split is decided.
   Otherwise let ``s = max(0, bitlen(det) - 24)``, ``d = det >> s``,
   ``vx = sat(trunc((nx >>> s) * 2^14 / d))`` and likewise ``vy``, where
   ``trunc`` rounds toward zero and ``sat`` clamps to -32767 to 32767. Then
   ``dot = vx*Sx + vy*Sy`` and
   ``res = min(4095, floor(max(0, Sw*2^14 - dot) / (4*Sw)))``; with ``Sw = 0``,
   ``res = 4095``.
4. Position from the batch's own centroid:
   ``px = 16*R.ox + ((B.Su * Q[B.N]) >> 12)``, where
   ``Q[n] = floor(65536 / n)``, and likewise ``py`` with ``Sv`` and ``oy``.
5. Decision (not when singular): ``res >= RESID.RETIRE`` retires the track
   (reason residual). Otherwise ``res >= RESID.SPLIT`` asks the track manager
   for a split. A threshold of 0 disables its decision.
6. Re-base (not on retirement): when ``|px - (16*ox + 128)| > 32`` or
   ``|py - (16*oy + 128)| > 32``, the origin moves to
   ``ox = clamp(((px + 8) >> 4) - 8, 0, 4080)`` and
   ``oy = clamp(((py + 8) >> 4) - 8, 0, 4080)``, and ``gen`` increments.
7. The record is written with the merged sums, ``px, py, vx, vy, res``,
   ``Tlast = B.Tlast`` and any new origin and generation, and one word goes
   out: UPDATE, or RETIRE on retirement (then ``active = 0`` and ``gen``
   increments).

Commands from the track manager:

- SEED and SPLIT (slot, ``ox``, ``oy``, parent): the record becomes zero sums,
  ``px = 16*ox + 128``, ``py = 16*oy + 128``, zero flow and residual,
  ``gen = R.gen + 1``, ``Tlast = 0``, ``active = 1``. The word is SEED, or
  SPLIT with the parent slot in the residual field.
- RETIRE (slot, reason inactivity or host): if ``R.active``, the record gets
  ``active = 0`` and ``gen = R.gen + 1`` and a RETIRE word goes out with the
  record's position, flow, residual and ``Tlast``. A retire of an inactive
  slot changes nothing and sends nothing.

Every record change that moves ``active``, ``gen`` or the origin is also
written to the slot's *pending change* at the match stage: one entry per slot,
always writable, a newer change replacing an older one. The match stage
applies pending changes between two events (lowest slot first, ahead of the
next event) and puts a clear token for the slot into the owning lane's
dispatch queue. The solver therefore never waits for a dispatch queue. A
clear token empties the slot's accumulator, drops its batch if it waits in
the hand-off register, clears its row flags and loads its origin and
generation in the lane. At the match stage it also sets ``cnt = 0`` and
``last = newest``.

The solver holds back an item whose slot is still inside its pipeline and
accepts an item only when the update FIFO has room for every word that the
items in flight may send, so its pipeline never stalls. A lane's batch is the
exception: it may follow the slot's previous batch 32 or 36 cycles after that
one was accepted, while it is in the last two stages. The follower reads the
sums and position that its predecessor wrote at the start of its step. When
the predecessor finishes, the follower takes its flow and residual, or is
dropped when the predecessor retired the track or moved its origin, as the
generation check would have dropped it. A command waiting for the slot is
accepted ahead of a follower.

Because pending changes follow solver completion, the event at which a
re-base, seed or retirement takes effect depends on the solver's latency.
Events dispatched with the old generation are dropped by the generation
check.

Track update word
-----------------

.. list-table:: ``upd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``Tlast`` (0 for SEED and SPLIT)
   * - 47:32
     - ``px``
   * - 63:48
     - ``py``
   * - 79:64
     - ``vx``
   * - 95:80
     - ``vy``
   * - 107:96
     - ``res``; parent slot for SPLIT
   * - 113:108
     - batch ``N - 1`` for UPDATE and RETIRE by residual, else 0
   * - 115:114
     - ``gen`` after the step
   * - 122:116
     - slot
   * - 124:123
     - retire reason: 0 residual, 1 inactivity, 2 host; 0 for other kinds
   * - 125
     - zero
   * - 127:126
     - kind: 0 UPDATE, 1 SEED, 2 RETIRE, 3 SPLIT

For one slot, words leave in the order of the solver's steps. Words of
different slots may interleave in any order.

Track manager
-------------

The track manager keeps a state per slot (free or active), takes seeds from
the seed queue, and sends SEED, SPLIT and RETIRE commands to the solver.

- Seed: the head of the seed queue gives a centre ``(cx, cy)``; the origin is
  ``(clamp(cx - 8, 0, 4080), clamp(cy - 8, 0, 4080))``. The slot is the lowest
  free slot of the lowest lane that has a free slot and no active track whose
  patch overlaps the new one (both ``|dox| < 16`` and ``|doy| < 16``); if
  every lane with a free slot holds an overlapping track, the lowest free slot
  of the lowest lane with one. With no free slot the seed waits at the head
  of the queue.
- Split: the child gets the parent's origin after the re-base of the batch
  step that asked for the split (or of a later step, when the parent moves
  again before the split is placed) and the same slot choice, with the
  parent's own lane excluded unless it is the only one with a free slot. With
  no free slot the split is dropped.
- Retire: requests by inactivity (from the match stage), by the host (the
  ``RETIRE`` register) and the end of the solver's RETIRE set the slot free.
  A slot is free again only once the solver has executed its retirement.

Commands leave in this priority: host retire, inactivity retire, split, seed.
Waiting splits are placed lowest parent slot first.

Configuration and status registers
----------------------------------

AHB-Lite, 32-bit, word addresses in ``haddr[11:0]``. Other sizes than a word
and unmapped addresses read 0 and ignore writes with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0x4546_5400 + LANES
   * - 0x004
     - CTRL
     - RW
     - [1:0] POL (0)
   * - 0x008
     - BATCH
     - RW
     - [6:0] SIZE (16); [31:8] AGE (0, off)
   * - 0x00C
     - WINDOW
     - RW
     - [14:0] AGE (4096); [18:16] SHIFT (4)
   * - 0x010
     - TIMEOUT
     - RW
     - [31:0] inactivity time (0, off)
   * - 0x014
     - RESID
     - RW
     - [11:0] SPLIT (0, off); [27:16] RETIRE (0, off)
   * - 0x020
     - SEED
     - WO
     - [11:0] cx; [27:16] cy; pushes the seed queue (8 entries); reads 0
   * - 0x024
     - RETIRE
     - WO
     - [6:0] slot; asks for a host retirement; a slot of 16*LANES or more is
       ignored; reads 0
   * - 0x028
     - STATUS
     - RO
     - [6:0] active slots; [16:8] event buffer level, 0 to 259 (256 in the
       macros, 3 in the output register); [20:17] seed queue level;
       [24] configuration loaded; [25] HOLD, closes held since the core reset
       (0, sticky)
   * - 0x02C
     - ACTIVE0
     - RO
     - active mask, slots 31:0
   * - 0x030
     - ACTIVE1
     - RO
     - active mask, slots 63:32 (mapped only when LANES is 3 or more)
   * - 0x034
     - ACTIVE2
     - RO
     - active mask, slots 79:64 (mapped only when LANES = 5)

Configuration registers live in the hclk domain and are copied to the core
through a handshake. The copy is sent after every write and again every time
the crossing leaves reset. ``evt_ready`` stays low after a core reset until
the first copy has arrived (STATUS bit 24).

Status registers read snapshots that the core sends to the hclk domain
through a second handshake, one snapshot after another. A snapshot is at most
about 13 hclk cycles old.

HOLD (STATUS bit 25) is set when a lane holds batch closes, which it does
while two closes are in flight in its pipeline, while one close is in flight
and a hand-off register is used, or while both hand-off registers are used. A
close is in flight for the seven core clock cycles after it issues. HOLD is
set at the core_clk edge that ends the first held cycle of either lane, and
only the core functional reset clears it: ``core_rst_n`` through its
synchronizer, or a memory BIST run, which holds the core in reset. ``hresetn``
alone does not clear it.

At the ports a lane holds when the solver cannot take its closed batches in
time:

- With ``upd_ready`` low from an idle block and one track in a lane, the
  update FIFO takes the words of eight batches and the ninth waits in the
  lane's hand-off register, so the close of the tenth batch is held. When the
  lane has no other job waiting, HOLD is set at the eleventh or twelfth
  core_clk edge after the edge that takes that batch's last event, because
  the lane issues closes on every other edge.
- Two closes in one lane within seven core clock cycles set it with
  ``upd_ready`` high as well, for example an event that fills the batches of
  two tracks of the lane.
- Batches that close one at a time, each taken by the solver before the
  lane's next close, leave it clear. One track per lane with an event every
  eight core clock cycles, ``upd_ready`` high and ``BATCH.AGE`` 0 is such a
  case.

HOLD reaches STATUS in the status snapshot. A STATUS read whose address phase
is at the seventh hclk rising edge after the core_clk edge that sets HOLD, or
later, reads 1, and no read before the fourth edge does. The bound follows
from the crossing. The snapshot sent just before HOLD was set is taken by hclk
at the third edge at the latest. Its acknowledgement takes three core_clk
edges, which end before the fourth hclk edge because three core_clk periods
(2.5 ns) are shorter than one hclk period. The next snapshot, which carries
HOLD, is taken at the sixth edge and reaches the STATUS register at the
seventh. In silicon a synchronizer that resolves late adds one edge of its
own clock.

``hresetn`` alone resets the hclk side of the status crossing, STATUS
included, but not the lanes' bits, which are in the core. Edges are counted
from the first hclk rising edge at which ``hresetn`` is high:

- A STATUS read whose address phase is at edge 1 to 5 ends in ERROR.
- At edges 6 to 8 it completes and reads 0 in every field, HOLD included.
- From edge 9 it shows the core's first snapshot after the reset, with HOLD
  as it was before the reset. Bit 24 follows from edge 12, when the
  configuration copy has arrived.

The reference model keeps no pipeline timing, so it leaves HOLD to the
testbench. Its STATUS mask (0x011FFF7F) leaves bit 25 out, and the testbench
checks HOLD against the rules above and the table of accesses after a reset
(section "Clocks, resets and modes").

ERROR responses (two cycles, as AHB-Lite requires) are given to any word
access of SEED, RETIRE, STATUS and ACTIVE* while the core is in reset
(``core_rst_n`` low, its synchronizer, or memory BIST running), and to a SEED
write while the queue is full. A RETIRE write waits (``hreadyout`` low) while
the previous host retirement has not yet reached the core. Configuration
writes always complete with OKAY.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 0.833 ns
     - event path, lanes, solver, track manager, update output, BIST
   * - hclk
     - 3.333 ns, asynchronous
     - AHB slave and its register file
   * - tck
     - 5.0 ns, asynchronous
     - TAP in every mode; every scan flop in shift

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - core_rst_n
     - asynchronous at the pin, two-flop synchronizer, then synchronous reset
       of every core_clk flop and of the core side of every crossing; also
       synchronized into hclk, where it resets the hclk side of every
       crossing
     - 4 core_clk and 4 hclk rising edges
   * - hresetn
     - synchronous reset of the hclk domain, including the register file;
       also synchronized into core_clk, where it resets the core side of every
       crossing
     - 1 hclk edge (as AMBA), 4 core_clk edges for the crossings
   * - trst_n
     - asynchronous reset of the TAP; clears the BIST request
     - any

The crossings leave reset through a four-phase handshake: either reset holds
the core side, which raises a request; the hclk side resets its own side and
acknowledges; the core side is released only after an acknowledgement of a
request raised during this reset. Word accesses that need the core end in
ERROR until the hclk side has seen the core side released. They end in ERROR
at the first two hclk rising edges after the core_clk edge that releases the
core side and complete from the third. STATUS then reads 0 in every field for
three edges, until the first snapshot arrives. ``cfg_loaded`` (STATUS bit 24)
also falls after ``hresetn`` alone, until the reset values have arrived. As
the core enters reset (``core_rst_n`` or the start of a BIST run), the
snapshot in flight can be replaced by its reset value before the hclk side is
reset, so the last STATUS reads that complete before the ERROR responses can
read 0 in every field, HOLD included.

.. list-table:: Accesses after a reset ends
   :header-rows: 1

   * - Reset
     - Core side released at
     - SEED, RETIRE, STATUS, ACTIVE*
     - ID and configuration registers
     - HOLD
   * - ``hresetn`` alone
     - the third core_clk edge after the third hclk edge with ``hresetn``
       high
     - ERROR at hclk edges 1 to 5, counted from the first with ``hresetn``
       high; complete from edge 6
     - OKAY from edge 1, with their reset values; writes take effect
     - kept; STATUS reads 0 at edges 6 to 8 and shows HOLD again from
       edge 9
   * - ``core_rst_n``
     - the fourth core_clk edge after ``core_rst_n`` rises
     - ERROR at the first two hclk edges after ``core_rst_n`` rises, and at
       the third when the release comes at or after the first; complete from
       the fourth at the latest
     - OKAY from the first edge, values kept
     - 0 in every STATUS read that completes
   * - End of a memory BIST run
     - the second core_clk edge after the edge that sets ``done``
     - ERROR during the run and at the first two hclk edges after that
       core_clk edge; complete from the third
     - OKAY during and after the run, values kept
     - 0 in every STATUS read that completes

A reset of one domain alone clears both sides of every crossing: the seed
queue empties, pending handshakes are dropped and the configuration copy is
sent again. After ``hresetn`` alone the register file returns to its reset
values, and these values are sent to the core. After ``core_rst_n`` alone the
register file keeps its values and sends them again. While the core is in
reset every track is lost, ``evt_ready`` and ``upd_valid`` are low from the
edge that the interface note gives (sections "Event input" and "Track
updates"), and word accesses of the registers listed above end in ERROR.
With ``test_mode`` high both functional resets are held inactive.

Memory BIST
-----------

The TAP instruction MBIST_RUN holds a one-bit request register. The request
is a level, synchronized into core_clk. The core starts a run on each rising
edge of the synchronized request that it sees after its own reset has ended;
a request that is already high at reset release starts nothing. A TAP reset
clears the request, which starts nothing.

During a run the BIST select register is high: the functional logic is held
in reset, ``evt_ready`` is low, the macro wrappers take their inputs from the
BIST controller and every clock gate on a macro's branch is open. The run is
March C- on every macro at once:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``, with
all-zero and all-one words. Each wrapper compares its own addresses only (64
for a bank, 128 for a register file). The status is ``done`` (cleared at
start and by a core reset) and one sticky fail bit per macro (cleared by a
core reset), read through MBIST_STATUS. A core reset during a run ends it with
``done`` low.

Macro numbering in the fail vector (``4*LANES + 6`` bits, 14 at LANES = 2):
bank ``b`` of lane ``l`` at ``4l + b``, the event buffer macros (entries
0 to 127, then 128 to 255) at ``4*LANES`` and ``4*LANES + 1``, and the record
macro that holds record bits ``64m+63:64m`` at ``4*LANES + 2 + m``.

.. list-table:: TAP instructions (4-bit IR)
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x0EF7_0001 (version 0, part 0xEF70, manufacturer code left 0
       for chip integration)
   * - 1000
     - MBIST_RUN
     - 1 bit, the BIST request
   * - 1001
     - MBIST_STATUS
     - ``4*LANES + 7`` bits read-only: [0] done, then the fail bits
   * - 1111
     - BYPASS
     - 1 bit

Other codes select BYPASS. After a TAP reset the IR holds IDCODE.
``tdo`` changes on the falling edge of ``tck``; ``tdo_en`` is high in
Shift-IR and Shift-DR.

Scan
----

Scan ports stand in the RTL: ``scan_out`` is driven low and ``scan_in`` and
``scan_en`` only reach the clock muxes until the chains are stitched in the
layout. Every core flop is a scan flop after the swap. The TAP is not scanned.

Every scan flop is clocked from one of four root muxes: group roots G0, G1
and G2 and the hclk root. With ``test_mode`` low they pass core_clk or hclk.
With ``test_mode`` high they pass tck; while ``scan_en`` is also high G1 and
G0 take it through stagger delays, so that G2 fires first and G1 and G0
follow, each at least 200 ps later at every corner. The hclk root takes G0's
branch in test mode.

Shift is timed with ``scan_en`` high. A scan flop then stores SI and never
samples D, so the D-pin checks of the scan flops are disabled in the shift
constraints, and only the chains between cells, through a lock-up latch at
each group change, are timed there. Functional paths between groups are timed
in the functional modes, where every group runs on core_clk without stagger.

Capture runs with ``test_mode`` high and ``scan_en`` low, one tck pulse per
pattern. Every root then passes tck without stagger, so the paths between the
core roots, the hclk root, the macros and the TAP become paths of one clock.
Capture is not a sign-off mode. The ECO stage after routing times it at SS
and FF with the sign-off modes and repairs its hold misses with the same
margins (run 22). What still misses once the repair is routed and extracted
is repaired in a second round on the routed layout (run 35), and our own
script (``make capture-timing``) checks it on the final layout. An endpoint
that the ECO stage cannot repair stays in the
capture mask (``handoff/capture_mask.tsv``), and the test program masks its
capture bit. The reason for each one left is given in the integration notes,
section "Capture mask".

``scan_en`` and ``test_mode`` are not timed in any mode, since each is held
by case analysis. The test program changes ``scan_en`` only with ``tck``
stopped low, once G0's delayed copy of ``tck`` is low too, and ``test_mode``
only with every clock stopped low; after either change the clocks stay low
for at least 2.5 ns (the quiet time) before the next rising edge. The new
value must reach every load within the quiet time less 100 ps for the setup
of an SE pin and the 100 ps clock uncertainty of ``tck``: the SE pin of every
scan flop and clock gate, and the selects of the root and stagger muxes, at
SS and FF. Our own check (``make test-pin-settle``) measures this on the
final layout, from the ports with the tester's driver, and also checks that
every SE pin is reached from one of the two ports.

The chains are stitched by location after global placement, 16 of about 1,542
cells. The chain-order description (``handoff/chain_order.tsv``, written from
the final layout) maps every position of every chain to its register, with
the group and the inversion at load and unload.

.. list-table:: Shift groups
   :header-rows: 1

   * - Group
     - Units
   * - G0
     - event buffer, match stage, reset synchronizers, lane 0; the AHB slave
       on the hclk root
   * - G1
     - lane 1 (and lane 2 when it exists), memory BIST controller
   * - G2
     - lanes 3 and 4 when they exist, solver, track manager, update output

At LANES = 2, G2 holds the east strip alone.

Floorplan
---------

The outline follows the synthesized area. At LANES = 2 synthesis gives
29,322 um2 (15,190 um2 of cells and 14,134 um2 of macros, run 01 and the
placement run of commit ``3d46f4d``). At 62% starting utilization that asks for
a core of 47,300 um2, which a 3:2 outline makes about 268 x 178 um (die
272 x 183 um).

From release 1.1 the outline is held at release 1.0's, because the top
already holds that abstract: die 271.879 x 182.595 um, core from
(2.052, 2.160) to (269.838, 180.360) um, 59.6% utilized by the gated netlist
at the floorplan. The signal pins are placed from release 1.0's abstract
table (``handoff/abstract_release_1.0.tsv``).

- Each lane's four banks stand in two columns of two, abutted from the south
  core edge (2 x 46.8 = 93.6 um). The west column is mirrored so that the pins
  of every bank face the lane's logic channel between the columns, where the
  write registers and the pixel merge sit. The plan's stack of four banks
  (187.2 um) does not fit under a 178 um core, which is why the lane uses two
  columns (run 03).
- Lanes 0 and 1 run west to east, so dispatch flows east from the match stage
  and batches flow east to the solver.
- The event buffer macros stand at the west edge with pins facing east. The
  record macros stand at the east edge with pins facing west, toward the
  solver.
- The band above the banks holds the AHB slave (west), the BIST controller
  and the TAP, and the part of the lane logic that the channels cannot take.
- Pins are placed by port name: event pins west, update pins east,
  everything else north.

The top reserves a third of the M7 tracks. We block vertical M7 bands of 64
tracks (4.096 um) at a pitch of 192 tracks (12.288 um) across the whole die,
from the floorplan on. Nothing of ours lies on M7 inside a band. Signals use M2
to M7, and M8 and M9 carry power only.

The grid has M1 and M2 rails, M5 and M6 straps over cells and macros, M7
straps only in the gaps between the bands, and an M8 and M9 mesh of 1.8 um
straps at a 5.6 um pitch (the kit allows 2 um at most, with 1 um between wide
straps). Bumps stand on a 50 um checkerboard, VDD and VSS alternating, and
each feeds every M9 strap of its net that lies under its 16 um pad, along the
pad's whole height.

Clocks and budgets
------------------

Each of the four clock roots gets its own tree, built with no skew spent on
purpose, so that the 60 ps skew limit holds at every corner. The SRAM clock
pins hang on their lane's tree, each through a buffer of its own fed three
levels above the registers, so that a bank's clock leads its registers'. The stagger delays are eight HB4xp67 cells each, at least
270 ps at the fast corner (33.8 ps a stage from the fast Liberty), so G1 follows
G2 and G0 follows G1 by more than 200 ps at every corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - core_clk period
     - 833 ps
     - 1.2 GHz
   * - Setup uncertainty
     - 25 ps core_clk and hclk, 100 ps tck
     - specification's targets
   * - Hold uncertainty
     - 8 ps
     - specification's targets
   * - OCV
     - 5% early and late, 10% on the macros
     - the macros have a typical view only
   * - Macro read
     - 240 ps with derate
     - 218 ps clock to output
   * - Event input, update output
     - 330 ps, 420 ps outside
     - port budgets
   * - Placed timing
     - WNS no worse than -42 ps
     - 5% of the period, before clock tree and routing
   * - Row read-modify-write
     - 3 cycles of the 5 allowed
     - read, capture, scrub, write
   * - Solver rate
     - 1 item per 5 cycles
     - two saturated lanes at the smallest batch need 1 in 16
   * - One slot's batches
     - 1 per 32 cycles
     - a batch of 16 jobs at 2 cycles each; a follower is accepted 32 cycles
       after its predecessor
   * - Event buffer
     - 256 events
     - absorbs 256 cycles of a burst at the heaviest load

Clock gating
------------

Release 1.0 clocked every register at 1.2 GHz, although most of them hold
their value almost every cycle. On the workload run the registers and their
clock tree drew 34 of the 41.5 mW of logic. The 15,294 registers with an
enable toggled 0.018 times a cycle on average, and 91% of them less than once
in 20 cycles, while their clock pins and the tree leaves toggled every cycle.
From release 1.1 these registers are gated.

- Synthesis turns every register enable that at least 4 register bits share
  into an integrated clock gate (ICGx1, up to 64 bits behind one gate, with a
  tree behind it). A gate of 0.26 um2 replaces the feedback muxes of its bits
  (0.12 um2 each), so below 4 bits it saves neither area nor much power.
  Enables that synthesis finds late or untimed keep their mux.
- The 32 gates that the RTL places on the track accumulators stay as they
  are. The RTL itself is unchanged from release 1.0.
- No RTL enables are added to pipeline registers that load idle data. The
  registers without an enable drew 6.8 mW of the 24.0 mW, and their median
  toggle rate (0.0035 a cycle) shows that many of them idle too, but gating
  them needs new valid terms in the RTL. We add them only if the inferred
  gates leave power above the 130 mW goal.

Each inferred gate's test enable is ``scan_en``, and the layout connects it
there after synthesis, which ties it low:

- Shift runs with ``scan_en`` high, so every gate is open and every register
  shifts. The chain flush runs the same way.
- Capture runs with ``scan_en`` low, so the gates follow their enables and a
  capture pulse loads what a functional clock would. The enable logic is then
  tested too.
- Memory BIST runs with ``test_mode`` and ``scan_en`` low, so gates follow
  their enables while the functional logic is held in reset.
- The RTL's own 32 gates keep ``test_mode`` as their test enable, as in
  release 1.0, so in capture their registers load on every pulse.

Synthesis groups only registers that share both the enable and the clock
net, so every gate drives the registers of one shift group and takes its
clock from that group's root. The tree builder places each gate by its
registers and builds a subtree behind it. The skew limit of 60 ps holds at
the registers, gated and ungated alike, so a gated sink is balanced against
the free ones through the gate's own delay. Gates are clocked ahead of their
registers by that delay, which the gating setup check at the enable pin
pays for.

Spare cells and metal-only ECO
------------------------------

From release 1.2 the base layers hold spare cells, so that a fix found after
tapeout can be made on metal masks alone. The spares are placed in clusters
after global placement, in the regions that the data flow passes, and an ECO
stage maps a functional change onto them (``make eco-metal``).

Every cluster holds the same 15 cells, 1.40 um2 in all:

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Cells
     - Master
   * - Inverter, two drives
     - 2 + 1
     - INVx1, INVx4
   * - Buffer, two drives
     - 1 + 1
     - BUFx2, BUFx4
   * - NAND2, NOR2
     - 2 each
     - NAND2xp5, NOR2xp33
   * - AOI21, OAI21
     - 1 each
     - AOI21xp5, OAI21xp5
   * - XOR2
     - 1
     - XOR2xp5
   * - Mux
     - 1
     - AO22x1, with a spare inverter on the select
   * - Flip-flop
     - 1
     - SDFHx1
   * - Tie
     - 1
     - TIELOx1

The library has no two-input mux, so AO22 with an inverter stands in, as in
the clock roots. The regions get clusters by size and by risk:

.. list-table:: Clusters by region
   :header-rows: 1

   * - Region
     - Clusters
     - Reason
   * - Event input and buffer control
     - 8
     - small control, next to the west pins
   * - Match stage
     - 30
     - the most control and the critical paths of batch closing
   * - Hazard unit, each lane
     - 8
     - the known risks of forwarding and close holds, so the most for its 46
       registers
   * - Rest of each lane
     - 26
     - large datapath with the job sequencing
   * - Solver
     - 18
     - large, mostly arithmetic
   * - Track manager
     - 8
     - slot choice and command priority
   * - Update output
     - 6
     - word FIFO and handshake at the east pins
   * - AHB slave and configuration crossing
     - 10
     - register map and status fields, both clock domains
   * - TAP and memory BIST
     - 4
     - small, fixed by IEEE 1149.1 and the BIST algorithm

The 152 clusters hold 2,280 cells and 213 um2, 1.23% of release 1.1's cell
area. The plan had 181 clusters (253 um2, 1.47%), but with them the routed
cell area reached 17,583 um2 of the 17,600 um2 goal, because the spare flops
also add clock tree and hold cells. The large datapath regions gave up
clusters, and the hazard units, event buffer, AHB and TAP kept theirs. Within a region
the clusters are centred on groups of the region's registers (Lloyd's
iterations over their places after global placement), so each stands among
the logic that a fix there would touch. The cost in leakage and clock power is
given in the IR and power results of the release.

- Every input of a cluster is tied to the cluster's own TIELOx1, and every
  output is open. A gate tied low does not toggle in any mode, so it adds no
  activity to the shift IR run.
- Each spare flop is clocked from the ungated root of the shift group that
  most registers around it use (G0, G1, G2 or the hclk root), so an ECO that
  uses it needs no clock wire and its clock is balanced with the rest. The
  tree builder takes it as a sink like any register, so skew, the stagger
  between groups and the clock check count it. The AHB region keeps at least
  two flops on each of its two roots.
- The spare flops stand in the scan chains, stitched by location with the
  other flops. The equal cuts keep the chains within one cell of each other,
  and a flop that an ECO puts into use is already shifted and tested. Its D
  input is tied low, so after the first clock edge of a reset it holds 0,
  and its QN feeds only the next scan input, which is read in shift alone.
- The spares are FIRM from the moment they are placed, and the gates, ties
  and tie nets are ``dont_touch``. Legalization, the clock tree, timing and
  hold repair and the ECO stage after routing place other cells around them
  and never move, remove or resize them, and fill goes only into free sites.
  The flops are not ``dont_touch``, because the tree builder stops on such a
  sink; the hand-off check holds their master and place.
- The table of every spare (``handoff/spares.tsv``: name, master, region,
  place, orientation and clock group) is written from the final layout and
  handed to the ECO team. ``make handoff-check`` fails on a spare that is
  missing, moved, resized or on another clock group.

A metal-only ECO changes V1 and M2 to M6 with the vias between them, and
holds everything else: the cell layers with M1, V6, the M7 signal bands and
M7 straps, and the M8 and M9 grid with V7 and V8. No cell is added, removed,
resized or moved, so the base masks stay as they are. A new V1 via lands on
M1 inside the cell's own pin, so the M1 mask does not change; the sign-off
command's frozen check counts such a landing as an M1 change, so its table
holds V6 and above, and the ECO stage's own GDS comparison holds M1 and the
cell layers. The ECO stage routes
only the nets whose pins change, on M2 to M6, and stops if such a net had
wiring on a held layer, if global routing overflows, on a router violation
or on negative slack in any mode.

Release 1.3 is made this way from release 1.2. The notes "Close hold status"
list the spares that hold its new registers.
