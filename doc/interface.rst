Kinneret-EFT interface
======================

This note gives what is seen at every port of ``kinneret_eft`` in release
1.3. The register map, the update word and the reset rules are in the
specification (sections "Configuration and status registers", "Track update
word" and "Clocks, resets and modes"); they are not repeated here.

Release 1.3 has the ports of release 1.2 and changes one output function:
``hrdata[25]`` in a STATUS read gives HOLD, which release 1.2 reads as 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget outside
     - Edge
   * - ``evt_valid``, ``evt_data[63:0]``
     - in
     - core_clk
     - 330 ps
     - west
   * - ``evt_ready``
     - out
     - core_clk
     - 330 ps
     - west
   * - ``upd_ready``
     - in
     - core_clk
     - 420 ps
     - east
   * - ``upd_valid``, ``upd_data[127:0]``
     - out
     - core_clk
     - 420 ps
     - east
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - asynchronous reset
     - north
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - 1.8 ns
     - north
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - 1.8 ns
     - north
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - tck
     - 2.0 ns
     - north
   * - ``tdo``, ``tdo_en``
     - out
     - tck, falling edge
     - 2.0 ns
     - north
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     - static, tck in shift
     - 2.0 ns
     - north
   * - ``scan_out[15:0]``
     - out
     - tck in shift
     - 2.0 ns
     - north

Event input
-----------

A word is taken at a rising edge of core_clk with ``evt_valid`` and
``evt_ready`` both high. ``evt_ready`` comes from a flop and does not depend on
``evt_valid`` in the same cycle. It falls at the fourth core_clk edge after
``core_rst_n`` falls (one later when the synchronizer resolves late), and an
event taken up to that edge is lost with the reset. It stays low for the rest
of a core reset, while memory BIST runs, and after a core reset or ``hresetn``
until the configuration copy has arrived (STATUS bit 24). Otherwise it is low
only when the event buffer is full, or one cycle early when a word is being
read out as the last place fills. Events must come in non-decreasing timestamp
order modulo 2^32; the block does not check it.

Track updates
-------------

``upd_valid`` and ``upd_data`` come from flops. A word leaves at a rising edge
with ``upd_valid`` and ``upd_ready`` both high; ``upd_data`` holds while
``upd_valid`` is high and ``upd_ready`` low. ``upd_valid`` falls at the fourth
core_clk edge after ``core_rst_n`` falls (one later when the synchronizer
resolves late). ``upd_ready`` may stay low for any time. Batches keep their
size, the lanes hold, and ``evt_ready`` falls once every queue is full; no
count or sum wraps and no word is lost.

AHB-Lite slave
--------------

The slave answers with zero wait states except for the cases below. An access
with ``hsel`` low, ``htrans`` IDLE or BUSY is ignored. ``hresetn`` is used in
the hclk domain without a synchronizer, so a transfer whose address phase is
in the first cycle after ``hresetn`` rises is served normally. For ID and the
configuration registers that holds at once. Word accesses of SEED, RETIRE,
STATUS and ACTIVE* need the crossings, which leave reset through a handshake,
and end in ERROR for a few hclk edges after each reset. The specification
gives, for each reset, the edges at which they end in ERROR and what STATUS
reads next (section "Clocks, resets and modes", table "Accesses after a reset
ends").

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SEED write with the seed queue full
     - ERROR; the seed is not stored
   * - SEED, RETIRE, STATUS or ACTIVE* word access while the core is in
       reset or runs BIST
     - ERROR; a SEED or RETIRE write has no effect
   * - Configuration write while the core is in reset
     - OKAY; the value is in force once the core leaves reset
   * - RETIRE write while the previous host retirement has not reached the
       core
     - wait states until it has; then accepted
   * - SEED write completing with OKAY in the 2 or 3 hclk cycles before hclk
       sees a core reset
     - the seed can be lost, because the two clocks are unrelated; no seed is
       ever replayed or invented
   * - SEED write and the core taking the last queued seed in the same cycle
     - both happen; the queue level read later reflects both
   * - STATUS read and a change of the core state in the same cycle
     - the order is free; STATUS shows a snapshot at most about 13 hclk cycles
       old
   * - STATUS read and the first held close of a lane
     - the order is free; every read whose address phase is at the seventh
       hclk edge after the core_clk edge that sets HOLD, or later, reads
       HOLD 1, and no read before the fourth edge does
   * - ``hresetn`` alone while HOLD is set
     - HOLD is kept in the core; STATUS ends in ERROR at edges 1 to 5 after
       ``hresetn`` rises, reads 0 at edges 6 to 8 and shows HOLD 1 again
       from edge 9
   * - A held close and a core reset or the start of memory BIST
     - the reset wins; every STATUS read that completes after it shows HOLD
       0 until a lane holds again
   * - Configuration write and events in flight
     - the order is free. The copy reaches every core unit in the same cycle,
       within about 12 hclk cycles of the write's data phase. The match stage
       applies CTRL, BATCH and TIMEOUT from one event on, while the lanes apply
       WINDOW and the solver applies RESID from one job or batch step on, and
       those steps can belong to events that the match stage took earlier.
       The fields are read at different pipeline stages, so an event or job
       near the change can meet old and new values together.
   * - Seed or re-base and events on the same slot
     - the change takes effect between two events; events before it use the old
       patch, events after it the new one, and the event at which it happens is
       free (it follows the solver's latency)
   * - Retirement and a batch of the same slot in flight
     - the batch is dropped by the generation check; no UPDATE word for the
       slot follows its RETIRE word until a new SEED word
   * - Host retirement and inactivity retirement of one slot
     - the first executed retires the slot; the second finds it inactive and
       sends nothing
   * - Split and a retirement that frees a slot at about the same time
     - the order is free; a split that finds no free slot is dropped
   * - Two changes of one slot before the match stage applies them
     - the newer replaces the older
   * - BIST start and traffic
     - the core enters reset: events in the buffer, open batches and every track
       are lost, ``evt_ready`` and ``upd_valid`` fall, and AHB accesses that need
       the core end in ERROR until the crossings leave reset after BIST;
       ``evt_ready`` rises a few cycles later, once the configuration copy has
       arrived
   * - TAP reset and BIST
     - a TAP reset clears the request and never starts a run; a run in progress
       continues to its end

JTAG
----

IEEE 1149.1 with a 4-bit instruction register; the instructions are listed in
the specification, section "Memory BIST". ``trst_n`` low resets the TAP at
once; five ``tck`` edges with ``tms`` high reset it as well. ``tdo`` changes on
the falling edge of ``tck`` and ``tdo_en`` is high in Shift-IR and Shift-DR.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are static in functional use (both low).
With ``test_mode`` high, every scan flop runs on ``tck``, the functional resets
are held inactive and the macros are disabled. ``scan_en`` high shifts the 16
chains, with the group clocks staggered; the test program changes ``scan_en``
only while ``tck`` is low. Scan data is taken from ``scan_in`` and given on
``scan_out`` against ``tck`` at its port.
