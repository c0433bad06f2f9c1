--- /dev/null
+++ b/tb/close_hold_tb.sv
@@ -0,0 +1,934 @@
+`timescale 1ns/1ps
+
+module close_hold_tb;
+
+  localparam int LANES = 2;
+  localparam int MACROS = 4 * LANES + 6;
+  localparam real DRIVE_DELAY = 0.1;        // inputs change this long after the edge that launches them
+
+  localparam logic [11:0] ADDR_ID      = 12'h000;
+  localparam logic [11:0] ADDR_CTRL    = 12'h004;
+  localparam logic [11:0] ADDR_BATCH   = 12'h008;
+  localparam logic [11:0] ADDR_TIMEOUT = 12'h010;
+  localparam logic [11:0] ADDR_RESID   = 12'h014;
+  localparam logic [11:0] ADDR_SEED    = 12'h020;
+  localparam logic [11:0] ADDR_STATUS  = 12'h028;
+
+  localparam logic [31:0] ID_VALUE = 32'h4546_5400 + LANES;
+
+  localparam int BIT_LOADED = 24;
+  localparam int BIT_HOLD = 25;
+
+  localparam logic [1:0] KIND_UPDATE = 2'd0;
+  localparam logic [1:0] KIND_SEED   = 2'd1;
+
+  localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
+  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
+
+  localparam int BATCH_SIZE = 16;
+  localparam int LIGHT_BATCHES = 4;
+  localparam int LIGHT_SPACING = 8;         // core cycles per event, so batches close 128 cycles apart
+  localparam int STALL_SPACING = 4;         // twice the lane's job time, so only a lane that holds fills the buffer
+  localparam int BLOCKED_CYCLES = 200;      // refusal this long means the input is held back
+  localparam int EVENT_LIMIT = 3000;
+  localparam int STALL_MIN_EVENTS = 256;
+  localparam int STATUS_READS = 8;
+  localparam int SNAPSHOT_HCLK = 40;        // three times the snapshot age of about 13 hclk cycles
+  localparam int AHB_PATIENCE = 100;        // hclk cycles of wait states
+  localparam int LOAD_PATIENCE = 400;       // hclk cycles until the configuration copy has arrived
+  localparam int WORD_PATIENCE = 2000;      // core cycles for each expected update word
+  localparam int BIST_PATIENCE = 4000;      // hclk cycles from the request to the end of the run
+  localparam int QUIET_CYCLES = 400;
+  localparam int RESET_HCLK = 16;           // past the snapshot age, so no read after the reset shows an older state
+  localparam int HELD_BATCH = 10;           // eight batches fill the update FIFO, the ninth waits in the hand-off
+  localparam int HOLD_FIRST_EDGE = 11;      // core_clk edges from taking the batch's last event to HOLD set in the lane
+  localparam int HOLD_LAST_EDGE = 12;       // the lane issues closes on every other edge
+  localparam int HOLD_CLEAR_EDGES = 3;      // hclk edges after that at which STATUS still shows 0
+  localparam int HOLD_SHOWN_EDGES = 7;      // snapshot in flight, then the next one
+  localparam int SETTLE_CYCLES = 200;
+  localparam int TRAFFIC_BATCHES = 8;
+  localparam int TRAFFIC_LEAD = 60;         // core cycles of traffic before each hresetn
+  localparam int HRESET_ERROR_EDGES = 5;    // hclk edges after hresetn at which core accesses end in ERROR
+  localparam int HRESET_HOLD_EDGE = 9;      // first edge at which STATUS shows the core's snapshot again
+  localparam int HRESET_LOADED_EDGE = 12;   // the configuration copy is in the second snapshot
+  localparam int CORE_ERROR_EDGES = 2;      // hclk edges after the core reset at which core accesses end in ERROR
+  localparam int CORE_OKAY_EDGE = 4;
+  localparam logic [31:0] POL_BOTH = 32'd3; // keeps both polarities like 0, but differs from the reset value
+
+  // DUT PORTS
+  logic         evt_valid = 1'b0;
+  logic         evt_ready;
+  logic [63:0]  evt_data = '0;
+  logic         upd_valid;
+  logic         upd_ready = 1'b1;
+  logic [127:0] upd_data;
+  logic         core_clk = 1'b0;
+  logic         core_rst_n = 1'b0;
+  logic         hclk = 1'b0;
+  logic         hresetn = 1'b0;
+  logic         hsel = 1'b0;
+  logic [11:0]  haddr = '0;
+  logic [1:0]   htrans = 2'b00;
+  logic         hwrite = 1'b0;
+  logic [2:0]   hsize = 3'b010;
+  logic [31:0]  hwdata = '0;
+  logic [31:0]  hrdata;
+  logic         hreadyout;
+  logic         hresp;
+  logic         tck = 1'b0;
+  logic         trst_n = 1'b0;
+  logic         tms = 1'b1;
+  logic         tdi = 1'b0;
+  logic         tdo;
+  logic         tdo_en;
+  logic         test_mode = 1'b0;
+  logic         scan_en = 1'b0;
+  logic [15:0]  scan_in = '0;
+  logic [15:0]  scan_out;
+
+  kinneret_eft dut (
+    .evt_valid (evt_valid),
+    .evt_ready (evt_ready),
+    .evt_data  (evt_data),
+    .upd_valid (upd_valid),
+    .upd_ready (upd_ready),
+    .upd_data  (upd_data),
+    .core_clk  (core_clk),
+    .core_rst_n(core_rst_n),
+    .hclk      (hclk),
+    .hresetn   (hresetn),
+    .hsel      (hsel),
+    .haddr     (haddr),
+    .htrans    (htrans),
+    .hwrite    (hwrite),
+    .hsize     (hsize),
+    .hwdata    (hwdata),
+    .hready    (hreadyout),
+    .hrdata    (hrdata),
+    .hreadyout (hreadyout),
+    .hresp     (hresp),
+    .tck       (tck),
+    .trst_n    (trst_n),
+    .tms       (tms),
+    .tdi       (tdi),
+    .tdo       (tdo),
+    .tdo_en    (tdo_en),
+    .test_mode (test_mode),
+    .scan_en   (scan_en),
+    .scan_in   (scan_in),
+    .scan_out  (scan_out)
+  );
+
+  // CLOCKS
+  real core_period = 0.833;
+  real hclk_period = 3.333;
+  real tck_period = 5.0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", core_period));
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  initial begin
+    #0.29;
+    forever #(hclk_period / 2.0) hclk = ~hclk;
+  end
+
+  initial begin
+    #1.13;
+    forever #(tck_period / 2.0) tck = ~tck;
+  end
+
+  // RESULT
+  string test_name = "";
+  string phase = "start";
+
+  task automatic fail(input string message);
+    $display("MISMATCH at %0.3f ns in %s, phase %s: %s", $realtime, test_name, phase, message);
+    $display("BENCH FAIL");
+    $error("BENCH FAIL");
+    $finish;
+    wait (1'b0);
+  endtask
+
+  // WATCHDOG
+  real watchdog_us = 40.0;
+
+  initial begin
+    void'($value$plusargs("watchdog_us=%f", watchdog_us));
+    #(watchdog_us * 1000.0);
+    fail($sformatf("watchdog: still running after %0.1f us", watchdog_us));
+  end
+
+  // UPDATE WORD MONITOR
+  // Words are counted only while the monitor is on, which is after the first reset has acted.
+  // Each is sampled at the falling edge and leaves at the next rising edge.
+  bit monitor_on = 1'b0;
+  int expected_slot = -1;
+  int seed_words = 0;
+  int update_words = 0;
+  logic [127:0] last_word = '0;
+
+  always @(negedge core_clk) begin
+    if (monitor_on && core_rst_n && upd_ready && upd_valid === 1'b1) begin
+      last_word = upd_data;
+      if (upd_data[127:126] == KIND_SEED) begin
+        seed_words++;
+      end else if (upd_data[127:126] == KIND_UPDATE && int'(upd_data[122:116]) == expected_slot
+                   && upd_data[115:114] == 2'd1 && upd_data[113:108] == 6'(BATCH_SIZE - 1)) begin
+        update_words++;
+      end else begin
+        fail($sformatf("unexpected update word %032h; only UPDATE words of %0d events for slot %0d in generation 1 can leave here",
+                       upd_data, BATCH_SIZE, expected_slot));
+      end
+    end
+  end
+
+  // AHB MASTER
+  // One transfer at a time. Outputs are sampled at the falling edge before the rising edge that
+  // completes the phase.
+  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                              output logic [31:0] read_data, output bit error);
+    int waits;
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hsel = 1'b1;
+    haddr = address;
+    htrans = 2'b10;
+    hwrite = write;
+    hsize = 3'b010;
+    waits = 0;
+    forever begin
+      @(negedge hclk);
+      if (hreadyout === 1'b1) break;
+      waits++;
+      if (waits > AHB_PATIENCE) fail($sformatf("AHB address phase at %03h never accepted", address));
+    end
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    hwdata = data;
+    waits = 0;
+    forever begin
+      @(negedge hclk);
+      if (hreadyout === 1'b1) break;
+      waits++;
+      if (waits > AHB_PATIENCE) fail($sformatf("AHB data phase at %03h never completed", address));
+    end
+    read_data = hrdata;
+    error = (hresp !== 1'b0);
+    if (!error && !write && $isunknown(hrdata)) fail($sformatf("AHB read of %03h returned %08h", address, hrdata));
+    @(posedge hclk);
+  endtask
+
+  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    bit error;
+    ahb_transfer(1'b1, address, data, unused, error);
+    if (error) fail($sformatf("AHB write of %08h to %03h ended in ERROR", data, address));
+  endtask
+
+  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
+    bit error;
+    ahb_transfer(1'b0, address, 32'd0, data, error);
+    if (error) fail($sformatf("AHB read of %03h ended in ERROR", address));
+  endtask
+
+  // BACK-TO-BACK TRANSFERS
+  // The first address phase is driven in the cycle in which the sequence is called, so it can
+  // meet the first edge after a reset. Each transfer keeps the edge that took its address,
+  // counted from the call, and the time of that edge.
+  localparam int SEQUENCE_DEPTH = 32;
+
+  bit          sequence_write [SEQUENCE_DEPTH];
+  logic [11:0] sequence_address [SEQUENCE_DEPTH];
+  logic [31:0] sequence_data [SEQUENCE_DEPTH];
+  int          sequence_edge [SEQUENCE_DEPTH];
+  realtime     sequence_time [SEQUENCE_DEPTH];
+  bit          sequence_error [SEQUENCE_DEPTH];
+  logic [31:0] sequence_read [SEQUENCE_DEPTH];
+  int          sequence_count = 0;
+
+  task automatic sequence_add(input bit write, input logic [11:0] address, input logic [31:0] data = 32'd0);
+    if (sequence_count == SEQUENCE_DEPTH) fail("more transfers than the sequence holds");
+    sequence_write[sequence_count] = write;
+    sequence_address[sequence_count] = address;
+    sequence_data[sequence_count] = data;
+    sequence_count++;
+  endtask
+
+  task automatic sequence_drive(input int index);
+    if (index < sequence_count) begin
+      hsel = 1'b1;
+      haddr = sequence_address[index];
+      htrans = 2'b10;
+      hwrite = sequence_write[index];
+      hsize = 3'b010;
+    end else begin
+      hsel = 1'b0;
+      htrans = 2'b00;
+      hwrite = 1'b0;
+    end
+  endtask
+
+  task automatic sequence_run();
+    int next;
+    int pending;
+    int edges;
+    int waits;
+    bit ready;
+    next = 0;
+    pending = -1;
+    edges = 0;
+    waits = 0;
+    #(DRIVE_DELAY);
+    sequence_drive(0);
+    while (next < sequence_count || pending >= 0) begin
+      @(negedge hclk);
+      ready = (hreadyout === 1'b1);
+      if (ready && pending >= 0) begin
+        sequence_error[pending] = (hresp !== 1'b0);
+        sequence_read[pending] = hrdata;
+        if (!sequence_error[pending] && !sequence_write[pending] && $isunknown(hrdata)) begin
+          fail($sformatf("AHB read of %03h returned %08h", sequence_address[pending], hrdata));
+        end
+        pending = -1;
+      end
+      @(posedge hclk);
+      edges++;
+      if (!ready) begin
+        waits++;
+        if (waits > AHB_PATIENCE) fail("hreadyout low too long in a transfer sequence");
+      end else begin
+        waits = 0;
+        if (next < sequence_count) begin
+          sequence_edge[next] = edges;
+          sequence_time[next] = $realtime;
+          pending = next;
+          next++;
+        end
+        #(DRIVE_DELAY);
+        hwdata = (pending >= 0 && sequence_write[pending]) ? sequence_data[pending] : 32'd0;
+        sequence_drive(next);
+      end
+    end
+  endtask
+
+  function automatic string sequence_line(input int index);
+    string kind;
+    string response;
+    kind = sequence_write[index] ? "write" : "read";
+    response = response_name(sequence_error[index]);
+    return $sformatf("%s %03h at edge %0d: %s %08h", kind, sequence_address[index], sequence_edge[index], response,
+                     sequence_read[index]);
+  endfunction
+
+  task automatic sequence_show();
+    for (int i = 0; i < sequence_count; i++) $display("  %s", sequence_line(i));
+  endtask
+
+  // STATUS CHECKS
+  // A quiet core has its active slots in [6:0], an empty event buffer and seed queue, and the
+  // configuration loaded.
+  task automatic status_expect(input bit hold, input int active, input string reason);
+    logic [31:0] status;
+    for (int i = 0; i < STATUS_READS; i++) begin
+      ahb_read(ADDR_STATUS, status);
+      if (status[BIT_HOLD] !== hold) begin
+        fail($sformatf("STATUS bit 25 (HOLD) read %0d, expected %0d %s (STATUS %08h, read %0d of %0d)",
+                       status[BIT_HOLD], hold, reason, status, i + 1, STATUS_READS));
+      end
+      if (status[BIT_LOADED] !== 1'b1 || status[6:0] !== 7'(active) || status[20:8] !== '0) begin
+        fail($sformatf("STATUS %08h, expected %0d active slots, empty buffer and seed queue, bit 24 set", status, active));
+      end
+      repeat (2) @(posedge hclk);
+    end
+  endtask
+
+  // Polls STATUS until bit 25 reads 1, for at most SNAPSHOT_HCLK cycles.
+  task automatic hold_expect_set(input int lane);
+    logic [31:0] status;
+    realtime start;
+    start = $realtime;
+    forever begin
+      ahb_read(ADDR_STATUS, status);
+      if (status[BIT_HOLD] === 1'b1) break;
+      if ($realtime - start > SNAPSHOT_HCLK * hclk_period) begin
+        fail($sformatf("STATUS bit 25 (HOLD) still 0 (STATUS %08h) %0d hclk cycles after the input was held back; lane %0d's close hold must have been asserted",
+                       status, SNAPSHOT_HCLK, lane));
+      end
+    end
+    $display("STATUS bit 25 (HOLD) read 1 after %0.1f ns (STATUS %08h)", $realtime - start, status);
+  endtask
+
+  // Every read that completes after the core leaves reset must show bit 25 low. Reads end in
+  // ERROR until the crossings leave reset, and bit 24 shows when the configuration has arrived.
+  task automatic hold_expect_cleared(input string reason, input int patience);
+    logic [31:0] status;
+    bit error;
+    int reads;
+    realtime start;
+    reads = 0;
+    start = $realtime;
+    forever begin
+      ahb_transfer(1'b0, ADDR_STATUS, 32'd0, status, error);
+      if (!error) begin
+        reads++;
+        if (status[BIT_HOLD] !== 1'b0) begin
+          fail($sformatf("STATUS bit 25 (HOLD) read 1 after %s (STATUS %08h, read %0d after the core left reset)",
+                         reason, status, reads));
+        end
+        if (status[BIT_LOADED] === 1'b1) break;
+      end
+      if ($realtime - start > patience * hclk_period) begin
+        fail($sformatf("configuration not loaded (STATUS bit 24) %0d hclk cycles after %s", patience, reason));
+      end
+    end
+    status_expect(1'b0, 0, {"after ", reason});
+  endtask
+
+  // EVENTS
+  int timestamp = 1000;
+  int accepted = 0;
+  realtime taken_time = 0.0;                // edge that took the last event
+
+  // Columns alternate between 8 and 9 and rows step through 7, 8 and 9 of the patch, so every
+  // batch centroid stays within two pixels of the patch centre and no re-base moves the track.
+  function automatic logic [63:0] event_word(input int origin_x, input int origin_y, input int index);
+    int x;
+    int y;
+    x = origin_x + 8 + index % 2;
+    y = origin_y + 7 + index % 3;
+    return {7'd0, 1'b1, 12'(y), 12'(x), 32'(timestamp)};
+  endfunction
+
+  // Offers events into the patch at the origin, one every spacing cycles, until count have been
+  // taken or evt_ready has refused one for BLOCKED_CYCLES.
+  task automatic send_events(input int origin_x, input int origin_y, input int count, input int spacing,
+                             output bit blocked);
+    int refused;
+    int taken;
+    taken = 0;
+    blocked = 1'b0;
+    while (taken < count) begin
+      @(posedge core_clk);
+      #(DRIVE_DELAY);
+      evt_data = event_word(origin_x, origin_y, accepted);
+      evt_valid = 1'b1;
+      refused = 0;
+      forever begin
+        @(negedge core_clk);
+        if (evt_ready === 1'b1 || refused == BLOCKED_CYCLES) break;
+        refused++;
+        @(posedge core_clk);
+      end
+      @(posedge core_clk);
+      taken_time = $realtime;
+      #(DRIVE_DELAY);
+      evt_valid = 1'b0;
+      if (refused == BLOCKED_CYCLES) begin
+        blocked = 1'b1;
+        break;
+      end
+      taken++;
+      accepted++;
+      timestamp++;
+      repeat (spacing - 2) @(posedge core_clk);
+    end
+  endtask
+
+  task automatic wait_words(input int seeds, input int updates);
+    int waited;
+    waited = 0;
+    while (seed_words < seeds || update_words < updates) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > WORD_PATIENCE * (seeds + updates)) begin
+        fail($sformatf("%0d SEED and %0d UPDATE words out of %0d and %0d expected", seed_words, update_words, seeds, updates));
+      end
+    end
+    repeat (QUIET_CYCLES) @(posedge core_clk);
+    if (seed_words != seeds || update_words != updates) begin
+      fail($sformatf("%0d SEED and %0d UPDATE words, expected %0d and %0d", seed_words, update_words, seeds, updates));
+    end
+  endtask
+
+  // TRACKS
+  // The first track goes to lane 0. A second one whose patch overlaps it goes to lane 1, and
+  // columns 8 and 9 of that patch lie outside the first one.
+  localparam int CENTRE_X = 200;
+  localparam int CENTRE_Y = 200;
+  localparam int LANE_SHIFT = 8;
+
+  task automatic seed_track(input int centre_x, input int slot);
+    int seeds;
+    seeds = seed_words;
+    ahb_write(ADDR_SEED, {4'd0, 12'(CENTRE_Y), 4'd0, 12'(centre_x)});
+    wait_words(seeds + 1, update_words);
+    if (last_word[122:116] != 7'(slot) || last_word[115:114] != 2'd1
+        || last_word[47:32] != 16'(16 * centre_x) || last_word[63:48] != 16'(16 * CENTRE_Y)) begin
+      fail($sformatf("SEED word %032h, expected slot %0d in generation 1 at (%0d, %0d)", last_word, slot, centre_x, CENTRE_Y));
+    end
+  endtask
+
+  // Seeds the track of the lane under test and sends it a few batches at light load, which must
+  // leave bit 25 clear. Then it stalls the output until the input is held back and expects bit 25
+  // set. With drain set it releases the output and expects bit 25 to stay set.
+  task automatic hold_phase(input int lane, input bit drain);
+    int slot;
+    int origin_x;
+    int origin_y;
+    int stalled;
+    bit blocked;
+    seed_words = 0;
+    update_words = 0;
+    accepted = 0;
+    phase = $sformatf("seed lane %0d", lane);
+    seed_track(CENTRE_X, 0);
+    if (lane == 1) seed_track(CENTRE_X + LANE_SHIFT, 16);
+    slot = 16 * lane;
+    expected_slot = slot;
+    origin_x = CENTRE_X - 8 + LANE_SHIFT * lane;
+    origin_y = CENTRE_Y - 8;
+    status_expect(1'b0, lane + 1, "with tracks seeded and no event sent");
+
+    phase = $sformatf("light load lane %0d", lane);
+    send_events(origin_x, origin_y, LIGHT_BATCHES * BATCH_SIZE, LIGHT_SPACING, blocked);
+    if (blocked) fail($sformatf("evt_ready held low at one event in %0d cycles", LIGHT_SPACING));
+    wait_words(seed_words, LIGHT_BATCHES);
+    status_expect(1'b0, lane + 1, $sformatf("after %0d batches closed one at a time with the output free", LIGHT_BATCHES));
+
+    phase = $sformatf("stall lane %0d", lane);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    upd_ready = 1'b0;
+    send_events(origin_x, origin_y, EVENT_LIMIT, STALL_SPACING, blocked);
+    stalled = accepted - LIGHT_BATCHES * BATCH_SIZE;
+    if (!blocked) fail($sformatf("evt_ready never fell in %0d events with upd_ready low", EVENT_LIMIT));
+    $display("evt_ready held low after %0d events with upd_ready low", stalled);
+    if (stalled < STALL_MIN_EVENTS) begin
+      fail($sformatf("evt_ready fell after %0d events of an output stall, fewer than the event buffer's %0d",
+                     stalled, STALL_MIN_EVENTS));
+    end
+    hold_expect_set(lane);
+    if (!drain) return;
+
+    phase = $sformatf("drain lane %0d", lane);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    upd_ready = 1'b1;
+    wait_words(seed_words, accepted / BATCH_SIZE);
+    $display("%0d UPDATE words for slot %0d", update_words, slot);
+    status_expect(1'b1, lane + 1, "after the output drained (the bit is sticky)");
+  endtask
+
+  // HOLD TIMING
+  // With the output stalled from an idle block, the close of the tenth batch is held and HOLD is
+  // set at the eleventh or twelfth core_clk edge after the edge that takes its last event. STATUS
+  // must still read 0 at the first three hclk edges after the eleventh and must read 1 from the
+  // seventh after the twelfth.
+  realtime hclk_last = 0.0;
+  realtime hclk_period_seen = 0.0;
+
+  always @(posedge hclk) begin
+    hclk_period_seen = $realtime - hclk_last;
+    hclk_last = $realtime;
+  end
+
+  function automatic int edges_after(input realtime start, input realtime edge_time);
+    if (edge_time <= start) return 0;
+    return int'($floor((edge_time - start - 0.0005) / hclk_period_seen)) + 1;
+  endfunction
+
+  function automatic string response_name(input bit error);
+    if (error) return "ERROR";
+    return "OKAY";
+  endfunction
+
+  task automatic hold_set_timed();
+    int origin_x;
+    int origin_y;
+    bit blocked;
+    realtime held_first;
+    realtime held_last;
+    seed_words = 0;
+    update_words = 0;
+    accepted = 0;
+    expected_slot = 0;
+    origin_x = CENTRE_X - 8;
+    origin_y = CENTRE_Y - 8;
+    phase = "seed lane 0";
+    seed_track(CENTRE_X, 0);
+    status_expect(1'b0, 1, "with the track seeded and no event sent");
+
+    phase = "stall before the held close";
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    upd_ready = 1'b0;
+    send_events(origin_x, origin_y, (HELD_BATCH - 1) * BATCH_SIZE, STALL_SPACING, blocked);
+    if (blocked) fail($sformatf("evt_ready held low before %0d batches had closed", HELD_BATCH - 1));
+    repeat (SETTLE_CYCLES) @(posedge core_clk);
+    status_expect(1'b0, 1, $sformatf("with %0d batches closed during an output stall", HELD_BATCH - 1));
+
+    phase = "held close";
+    send_events(origin_x, origin_y, BATCH_SIZE - 1, STALL_SPACING, blocked);
+    send_events(origin_x, origin_y, 1, 2, blocked);
+    if (blocked) fail("evt_ready held low before the held close");
+    repeat (HOLD_FIRST_EDGE) @(posedge core_clk);
+    held_first = $realtime;
+    repeat (HOLD_LAST_EDGE - HOLD_FIRST_EDGE) @(posedge core_clk);
+    held_last = $realtime;
+    sequence_count = 0;
+    repeat (12) sequence_add(1'b0, ADDR_STATUS);
+    sequence_run();
+    for (int i = 0; i < sequence_count; i++) begin
+      if (sequence_error[i] || (edges_after(held_first, sequence_time[i]) <= HOLD_CLEAR_EDGES && sequence_read[i][BIT_HOLD] !== 1'b0)
+          || (edges_after(held_last, sequence_time[i]) >= HOLD_SHOWN_EDGES && sequence_read[i][BIT_HOLD] !== 1'b1)) begin
+        sequence_show();
+        fail($sformatf("STATUS read %0d hclk edges after the held close: %s %08h; HOLD must read 0 up to edge %0d and 1 from edge %0d",
+                       edges_after(held_last, sequence_time[i]), response_name(sequence_error[i]), sequence_read[i],
+                       HOLD_CLEAR_EDGES, HOLD_SHOWN_EDGES));
+      end
+    end
+    for (int i = 0; i < sequence_count; i++) begin
+      if (sequence_read[i][BIT_HOLD] === 1'b1) begin
+        $display("HOLD read 1 first %0d hclk edges after the held close", edges_after(held_last, sequence_time[i]));
+        break;
+      end
+    end
+  endtask
+
+  task automatic hold_drain();
+    phase = "drain";
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    upd_ready = 1'b1;
+    wait_words(1, accepted / BATCH_SIZE);
+    status_expect(1'b1, 1, "after the output drained (the bit is sticky)");
+  endtask
+
+  // RESET RULES
+  // After hresetn alone, accesses that need the core end in ERROR up to edge 5, STATUS reads 0
+  // at edges 6 to 8, and from edge 9 on it shows the core's snapshot, whose HOLD the hclk reset
+  // has not touched. Bit 24 follows at edge 12. Edges count from the first one with hresetn high.
+  task automatic hreset_rule(input bit hold);
+    int edge_number;
+    bit wrong;
+    for (int i = 0; i < sequence_count; i++) begin
+      edge_number = sequence_edge[i];
+      case (sequence_address[i])
+        ADDR_STATUS, ADDR_SEED: begin
+          if (edge_number <= HRESET_ERROR_EDGES) begin
+            wrong = !sequence_error[i];
+          end else if (sequence_address[i] == ADDR_SEED) begin
+            wrong = sequence_error[i];
+          end else if (edge_number < HRESET_HOLD_EDGE) begin
+            wrong = sequence_error[i] || sequence_read[i] !== 32'd0;
+          end else begin
+            wrong = sequence_error[i] || sequence_read[i][BIT_HOLD] !== hold
+                    || sequence_read[i][BIT_LOADED] !== (edge_number >= HRESET_LOADED_EDGE);
+          end
+        end
+        default: begin
+          wrong = sequence_error[i];
+        end
+      endcase
+      if (wrong) begin
+        sequence_show();
+        fail($sformatf("after hresetn alone with HOLD %0d: %s", hold, sequence_line(i)));
+      end
+    end
+  endtask
+
+  // After a core reset, accesses that need the core end in ERROR at the first two edges and
+  // complete from the fourth, and every STATUS read that completes shows HOLD cleared.
+  task automatic core_reset_rule();
+    int edge_number;
+    bit wrong;
+    for (int i = 0; i < sequence_count; i++) begin
+      edge_number = sequence_edge[i];
+      if (sequence_address[i] == ADDR_STATUS) begin
+        wrong = (edge_number <= CORE_ERROR_EDGES && !sequence_error[i])
+                || (edge_number >= CORE_OKAY_EDGE && sequence_error[i])
+                || (!sequence_error[i] && sequence_read[i][BIT_HOLD] !== 1'b0);
+      end else begin
+        wrong = sequence_error[i];
+      end
+      if (wrong) begin
+        sequence_show();
+        fail($sformatf("after a core reset with HOLD set: %s", sequence_line(i)));
+      end
+    end
+  endtask
+
+  // RESETS
+  task automatic start_up();
+    logic [31:0] id;
+    repeat (8) @(posedge hclk);
+    #(DRIVE_DELAY);
+    trst_n = 1'b1;
+    hresetn = 1'b1;
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b1;
+    monitor_on = 1'b1;
+    ahb_read(ADDR_ID, id);
+    if (id !== ID_VALUE) fail($sformatf("ID read %08h", id));
+  endtask
+
+  task automatic configure();
+    ahb_write(ADDR_CTRL, 32'd0);
+    ahb_write(ADDR_BATCH, 32'(BATCH_SIZE));
+    ahb_write(ADDR_TIMEOUT, 32'd0);
+    ahb_write(ADDR_RESID, 32'd0);
+    repeat (SNAPSHOT_HCLK) @(posedge hclk);
+  endtask
+
+  // hresetn alone, for one hclk edge and four core_clk edges. The caller's next transfer meets
+  // the first edge with hresetn high.
+  int core_edges_hreset_low = 0;
+
+  always @(posedge core_clk) begin
+    if (!hresetn) core_edges_hreset_low++;
+  end
+
+  task automatic hclk_reset();
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b0;
+    core_edges_hreset_low = 0;
+    @(posedge hclk);
+    while (core_edges_hreset_low < 4) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+  endtask
+
+  task automatic core_reset();
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b0;
+    repeat (RESET_HCLK) @(posedge hclk);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b1;
+  endtask
+
+  // TAP
+  // tms and tdi change at the falling edge of tck, tdo is taken at the rising edge.
+  task automatic tap_step(input bit mode, input bit data, output bit out);
+    @(negedge tck);
+    tms = mode;
+    tdi = data;
+    @(posedge tck);
+    out = tdo;
+  endtask
+
+  task automatic tap_shift(input bit instruction, input logic [31:0] data, input int length,
+                           output logic [31:0] captured);
+    bit out;
+    captured = '0;
+    tap_step(1'b1, 1'b0, out);
+    if (instruction) tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    for (int i = 0; i < length; i++) begin
+      tap_step(i == length - 1, data[i], out);
+      captured[i] = out;
+    end
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+  endtask
+
+  // Starts memory BIST from the TAP and returns once STATUS reads end in ERROR, the core being
+  // held in reset. Until then bit 25 must stay set. As the core enters reset, the snapshot in
+  // flight can be replaced by its reset value, so the last reads may show 0 in every field.
+  task automatic start_bist();
+    logic [31:0] captured;
+    logic [31:0] status;
+    bit error;
+    bit out;
+    realtime start;
+    tap_step(1'b0, 1'b0, out);
+    tap_shift(1'b1, 32'(IR_MBIST_RUN), 4, captured);
+    tap_shift(1'b0, 32'd1, 1, captured);
+    start = $realtime;
+    forever begin
+      ahb_transfer(1'b0, ADDR_STATUS, 32'd0, status, error);
+      if (error) break;
+      if (status[BIT_HOLD] !== 1'b1 && status !== 32'd0) begin
+        fail($sformatf("STATUS bit 25 (HOLD) fell to 0 before memory BIST started (STATUS %08h)", status));
+      end
+      if ($realtime - start > AHB_PATIENCE * hclk_period) begin
+        fail($sformatf("STATUS reads still end in OKAY %0d hclk cycles after the BIST request", AHB_PATIENCE));
+      end
+    end
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    upd_ready = 1'b1;
+  endtask
+
+  // done is taken into the tck domain a few cycles after the run ends, so it is read up to
+  // four times.
+  task automatic bist_expect_done();
+    logic [31:0] captured;
+    tap_shift(1'b1, 32'(IR_MBIST_STATUS), 4, captured);
+    for (int i = 0; i < 4; i++) begin
+      tap_shift(1'b0, 32'd0, MACROS + 1, captured);
+      if (captured[0] === 1'b1) break;
+    end
+    if (captured[MACROS:0] !== {{MACROS{1'b0}}, 1'b1}) begin
+      fail($sformatf("MBIST_STATUS read %0h, expected done alone", captured[MACROS:0]));
+    end
+  endtask
+
+  // HCLK RESET IN TRAFFIC
+  // Two rounds, the second shifted by one edge with an ID read, so that STATUS is read at every
+  // edge from 1 to 9 after hresetn rises.
+  task automatic run_hold_hreset();
+    bit blocked;
+    hold_set_timed();
+    hold_drain();
+
+    phase = "hresetn in traffic";
+    fork
+      send_events(CENTRE_X - 8, CENTRE_Y - 8, TRAFFIC_BATCHES * BATCH_SIZE, STALL_SPACING, blocked);
+      for (int round = 0; round < 2; round++) begin
+        repeat (TRAFFIC_LEAD) @(posedge core_clk);
+        hclk_reset();
+        sequence_count = 0;
+        if (round == 1) sequence_add(1'b0, ADDR_ID);
+        repeat (14) sequence_add(1'b0, ADDR_STATUS);
+        sequence_run();
+        sequence_show();
+        hreset_rule(1'b1);
+        if (round == 1 && sequence_read[0] !== ID_VALUE) fail($sformatf("ID at the first edge after hresetn: %s", sequence_line(0)));
+      end
+    join
+    if (blocked) fail("evt_ready held low through hresetn");
+    wait_words(1, accepted / BATCH_SIZE);
+    status_expect(1'b1, 1, "after hresetn alone (the core keeps the bit)");
+  endtask
+
+  // FIRST ACCESS AFTER EACH RESET
+  task automatic run_first_access();
+    int okay_reads;
+    realtime start;
+
+    ahb_write(ADDR_CTRL, POL_BOTH);
+    hold_set_timed();
+    hold_drain();
+
+    // hresetn
+    phase = "first access after hresetn";
+    hclk_reset();
+    sequence_count = 0;
+    sequence_add(1'b0, ADDR_STATUS);
+    sequence_add(1'b1, ADDR_SEED, {4'd0, 12'd3000, 4'd0, 12'd3000});
+    sequence_add(1'b0, ADDR_CTRL);
+    sequence_add(1'b1, ADDR_CTRL, POL_BOTH);
+    sequence_add(1'b0, ADDR_CTRL);
+    sequence_add(1'b0, ADDR_ID);
+    repeat (4) sequence_add(1'b0, ADDR_STATUS);
+    sequence_run();
+    sequence_show();
+    hreset_rule(1'b1);
+    if (sequence_read[2] !== 32'd0 || sequence_read[4] !== POL_BOTH || sequence_read[5] !== ID_VALUE) begin
+      fail("CTRL must read its reset value 0 after hresetn and then the value written, and ID its value");
+    end
+    wait_words(1, accepted / BATCH_SIZE);
+    status_expect(1'b1, 1, "after hresetn alone (the core keeps the bit)");
+
+    // Core reset
+    phase = "first access after a core reset";
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b0;
+    repeat (4) @(posedge hclk);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b1;
+    sequence_count = 0;
+    sequence_add(1'b0, ADDR_STATUS);
+    sequence_add(1'b0, ADDR_CTRL);
+    sequence_add(1'b0, ADDR_ID);
+    repeat (8) sequence_add(1'b0, ADDR_STATUS);
+    sequence_run();
+    sequence_show();
+    core_reset_rule();
+    if (sequence_read[1] !== POL_BOTH || sequence_read[2] !== ID_VALUE) begin
+      fail("CTRL must keep its value through a core reset, and ID read its value");
+    end
+    hold_expect_cleared("a core reset", LOAD_PATIENCE);
+
+    // Memory BIST end
+    // The end of a run is not seen at the ports, so STATUS and CTRL are read back to back through
+    // it. STATUS ends in ERROR until the crossings leave reset and then shows HOLD cleared.
+    hold_set_timed();
+    phase = "first access after memory BIST";
+    start_bist();
+    okay_reads = 0;
+    start = $realtime;
+    while (okay_reads < 4) begin
+      sequence_count = 0;
+      sequence_add(1'b0, ADDR_STATUS);
+      sequence_add(1'b0, ADDR_CTRL);
+      sequence_run();
+      if (sequence_error[1] || sequence_read[1] !== POL_BOTH) fail($sformatf("CTRL during memory BIST: %s", sequence_line(1)));
+      if (!sequence_error[0]) begin
+        if (okay_reads == 0) $display("first STATUS read after memory BIST: %s", sequence_line(0));
+        okay_reads++;
+        if (sequence_read[0][BIT_HOLD] !== 1'b0) fail($sformatf("HOLD set after memory BIST: %s", sequence_line(0)));
+      end else if (okay_reads > 0) begin
+        fail($sformatf("STATUS ended in ERROR after memory BIST had let it complete: %s", sequence_line(0)));
+      end
+      if ($realtime - start > BIST_PATIENCE * hclk_period) fail("STATUS still ends in ERROR long after the BIST request");
+    end
+    hold_expect_cleared("memory BIST", LOAD_PATIENCE);
+    bist_expect_done();
+  endtask
+
+  // SEQUENCES
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "hold";
+    if (test_name != "hold" && test_name != "hold_reset" && test_name != "hold_hreset" && test_name != "first_access") begin
+      fail($sformatf("unknown test %s", test_name));
+    end
+    $display("run %s, core_clk period %0.3f ns", test_name, core_period);
+    start_up();
+
+    phase = "configure";
+    configure();
+    status_expect(1'b0, 0, "after configuration with no event sent");
+
+    case (test_name)
+      "hold": begin
+        hold_phase(0, 1'b1);
+      end
+      "hold_reset": begin
+        hold_phase(1, 1'b1);
+        phase = "core reset";
+        core_reset();
+        hold_expect_cleared("a core reset", LOAD_PATIENCE);
+
+        hold_phase(0, 1'b0);
+        phase = "memory BIST";
+        start_bist();
+        hold_expect_cleared("memory BIST", BIST_PATIENCE);
+        bist_expect_done();
+      end
+      "hold_hreset": begin
+        run_hold_hreset();
+      end
+      "first_access": begin
+        run_first_access();
+      end
+    endcase
+
+    $display("run %s ended at %0.3f ns", test_name, $realtime);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
