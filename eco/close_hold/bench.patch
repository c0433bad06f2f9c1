--- /dev/null
+++ b/tb/close_hold_tb.sv
@@ -0,0 +1,550 @@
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
+    if (id !== 32'h4546_5400 + LANES) fail($sformatf("ID read %08h", id));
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
+  // held in reset. Until then bit 25 must stay set.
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
+      if (status[BIT_HOLD] !== 1'b1) begin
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
+  // SEQUENCES
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "hold";
+    if (test_name != "hold" && test_name != "hold_reset") fail($sformatf("unknown test %s", test_name));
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
+    endcase
+
+    $display("run %s ended at %0.3f ns", test_name, $realtime);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
