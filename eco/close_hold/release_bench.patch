--- a/tb/eft_tb.sv
+++ b/tb/eft_tb.sv
@@ -317,6 +317,7 @@
   // OUTPUT MONITOR
   logic [127:0] held_data;
   bit           held_pending = 1'b0;
+  bit           bist_drops_words = 1'b0;  // memory BIST resets the core with a word on hold
 
   // Outputs are judged only once the first core reset has acted, because flops and memories
   // may start from any value.
@@ -348,7 +349,7 @@
     if (held_pending && upd_valid === 1'b1 && upd_data !== held_data) begin
       fail($sformatf("upd_data changed on hold: %032h to %032h", held_data, upd_data));
     end
-    held_pending = reset_acted && (upd_valid === 1'b1) && !upd_ready && core_rst_n;
+    held_pending = reset_acted && (upd_valid === 1'b1) && !upd_ready && core_rst_n && !bist_drops_words;
     held_data = upd_data;
 
     if (core_edges_since_release > 8 && ($isunknown(upd_valid) || $isunknown(evt_ready))) begin
@@ -1904,6 +1905,267 @@
     end
   endtask
 
+  // RUNS: CLOSE HOLD
+  // STATUS bit 25 (HOLD) is set in any cycle in which a lane holds batch closes, and only a core
+  // reset or a memory BIST run clears it.
+  localparam int HOLD_BIT = 25;
+  localparam int HOLD_BATCH = 16;
+  localparam int HOLD_CENTRE = 200;
+  localparam int LANE_SHIFT = 8;            // columns 8 and 9 of the second patch lie outside the first
+  localparam int LIGHT_BATCHES = 4;
+  localparam int LIGHT_SPACING = 8;         // core cycles per event, so batches close 128 cycles apart
+  localparam int STALL_SPACING = 4;         // twice the lane's job time, so only a lane that holds fills the buffer
+  localparam int STALL_EVENTS = 3000;
+  localparam int STALL_MIN_EVENTS = 256;    // depth of the event buffer
+  localparam int STATUS_READS = 8;
+  localparam int SNAPSHOT_HCLK = 40;        // three times the snapshot age of about 13 hclk cycles
+  localparam int LOAD_PATIENCE = 400;
+  localparam int BIST_PATIENCE = 4000;
+  localparam int HOLD_RESET_HCLK = 16;      // past the snapshot age, so no read after the reset shows an older state
+
+  int hold_taken = 0;
+  bit abort_on_refusal = 1'b0;
+  int refused_cycles = 0;
+
+  // Refusal watch
+  always @(posedge core_clk) begin
+    refused_cycles = (evt_valid && evt_ready !== 1'b1) ? refused_cycles + 1 : 0;
+    if (abort_on_refusal && refused_cycles >= REFUSAL_CYCLES) event_abort = 1'b1;
+  end
+
+  // Columns alternate between 8 and 9 and rows step through 7, 8 and 9 of the patch, so every
+  // centroid stays within two pixels of the patch centre and no re-base moves the track.
+  function automatic logic [63:0] hold_event(input int ox, input int oy, input int n);
+    return event_word(ox + 8 + n % 2, oy + 7 + n % 3, event_time, 1'b1);
+  endfunction
+
+  task automatic hold_send(input int ox, input int oy, input int count, input int spacing,
+                           output int sent, output bit blocked);
+    bit taken;
+    sent = 0;
+    blocked = 1'b0;
+    event_abort = 1'b0;
+    abort_on_refusal = 1'b1;
+    @(posedge core_clk);
+    while (sent < count) begin
+      send_event(hold_event(ox, oy, hold_taken), taken);
+      if (!taken) begin
+        blocked = 1'b1;
+        break;
+      end
+      sent++;
+      hold_taken++;
+      event_time = event_time + 32'd1;
+      repeat (spacing - 1) @(posedge core_clk);
+    end
+    abort_on_refusal = 1'b0;
+    event_abort = 1'b0;
+  endtask
+
+  task automatic hold_updates(input int slot, input int count);
+    logic [127:0] word;
+    bit found;
+    for (int i = 0; i < count; i++) begin
+      word_take(word, found);
+      if (!found) begin
+        fail($sformatf("%0d of %0d UPDATE words for slot %0d", i, count, slot));
+        return;
+      end
+      if (word[127:126] != KIND_UPDATE || int'(word[122:116]) != slot || word[115:114] != 2'd1 ||
+          word[113:108] != 6'(HOLD_BATCH - 1)) begin
+        fail($sformatf("word %032h, expected an UPDATE of %0d events for slot %0d in generation 1", word, HOLD_BATCH, slot));
+        return;
+      end
+    end
+    expect_quiet(400, $sformatf("after %0d UPDATE words for slot %0d", count, slot));
+  endtask
+
+  // STATUS checks
+  task automatic hold_status(input bit hold, input int active, input string reason);
+    logic [31:0] value;
+    logic response;
+    for (int i = 0; i < STATUS_READS; i++) begin
+      ahb_fetch(ADDR_STATUS, value, response);
+      if (response !== 1'b0) begin
+        fail($sformatf("STATUS read ended in ERROR %s", reason));
+        return;
+      end
+      if (value[HOLD_BIT] !== hold) begin
+        fail($sformatf("STATUS bit 25 (HOLD) read %0d, expected %0d %s (STATUS %08h, read %0d of %0d)",
+                       value[HOLD_BIT], hold, reason, value, i + 1, STATUS_READS));
+        return;
+      end
+      if (value[24] !== 1'b1 || value[6:0] !== 7'(active) || value[20:8] !== '0) begin
+        fail($sformatf("STATUS %08h, expected %0d active slots, empty buffer and seed queue, bit 24 set", value, active));
+        return;
+      end
+      repeat (2) @(posedge hclk);
+    end
+  endtask
+
+  task automatic hold_wait_set(input int lane);
+    logic [31:0] value;
+    logic response;
+    realtime start;
+    start = $realtime;
+    forever begin
+      ahb_fetch(ADDR_STATUS, value, response);
+      if (response === 1'b0 && value[HOLD_BIT] === 1'b1) break;
+      if ($realtime - start > SNAPSHOT_HCLK * hclk_period) begin
+        fail($sformatf("STATUS bit 25 (HOLD) still 0 (STATUS %08h) %0d hclk cycles after the input was held back; lane %0d held its batch closes",
+                       value, SNAPSHOT_HCLK, lane));
+        return;
+      end
+    end
+    $display("STATUS bit 25 (HOLD) read 1 after %0.1f ns (STATUS %08h)", $realtime - start, value);
+  endtask
+
+  // Reads end in ERROR until the crossings leave reset. Every read that completes must show
+  // bit 25 low, and bit 24 shows when the configuration has arrived.
+  task automatic hold_wait_cleared(input string reason, input int patience);
+    logic [31:0] value;
+    logic response;
+    int reads;
+    realtime start;
+    reads = 0;
+    start = $realtime;
+    forever begin
+      ahb_fetch(ADDR_STATUS, value, response);
+      if (response === 1'b0) begin
+        reads++;
+        if (value[HOLD_BIT] !== 1'b0) begin
+          fail($sformatf("STATUS bit 25 (HOLD) read 1 after %s (STATUS %08h, read %0d after the core left reset)",
+                         reason, value, reads));
+          return;
+        end
+        if (value[24] === 1'b1) break;
+      end
+      if ($realtime - start > patience * hclk_period) begin
+        fail($sformatf("configuration not loaded (STATUS bit 24) %0d hclk cycles after %s", patience, reason));
+        return;
+      end
+    end
+    hold_status(1'b0, 0, {"after ", reason});
+  endtask
+
+  // Lane phase
+  // Light load must leave bit 25 clear. An output stall until the input is held back must set
+  // it, and with drain set it must stay set once the output has drained.
+  task automatic hold_phase(input int lane, input bit drain);
+    int slot;
+    int ox;
+    int oy;
+    int sent;
+    bit blocked;
+
+    words_drop();
+    hold_taken = 0;
+    seed_track(HOLD_CENTRE, HOLD_CENTRE, slot);
+    if (slot != 0) fail($sformatf("first track in slot %0d, expected 0", slot));
+    if (lane == 1) begin
+      seed_track(HOLD_CENTRE + LANE_SHIFT, HOLD_CENTRE, slot);
+      if (slot != 16) fail($sformatf("second track in slot %0d, expected 16", slot));
+    end
+    slot = 16 * lane;
+    ox = HOLD_CENTRE - 8 + LANE_SHIFT * lane;
+    oy = HOLD_CENTRE - 8;
+    repeat (SNAPSHOT_HCLK) @(posedge hclk);
+    hold_status(1'b0, lane + 1, "with tracks seeded and no event sent");
+
+    // Light load
+    hold_send(ox, oy, LIGHT_BATCHES * HOLD_BATCH, LIGHT_SPACING, sent, blocked);
+    if (blocked) fail($sformatf("evt_ready held low at one event in %0d cycles", LIGHT_SPACING));
+    hold_updates(slot, LIGHT_BATCHES);
+    hold_status(1'b0, lane + 1, $sformatf("after %0d batches closed one at a time with the output free", LIGHT_BATCHES));
+
+    // Output stall
+    @(negedge core_clk);
+    stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
+    hold_send(ox, oy, STALL_EVENTS, STALL_SPACING, sent, blocked);
+    if (!blocked) begin
+      fail($sformatf("evt_ready never fell in %0d events with upd_ready low", STALL_EVENTS));
+      return;
+    end
+    $display("evt_ready held low after %0d events with upd_ready low", sent);
+    if (sent < STALL_MIN_EVENTS) begin
+      fail($sformatf("evt_ready fell after %0d events of an output stall, fewer than the event buffer's %0d",
+                     sent, STALL_MIN_EVENTS));
+    end
+    hold_wait_set(lane);
+    if (!drain) return;
+
+    // Drain
+    @(negedge core_clk);
+    stall_until = 0;
+    hold_updates(slot, hold_taken / HOLD_BATCH - LIGHT_BATCHES);
+    $display("%0d UPDATE words for slot %0d", hold_taken / HOLD_BATCH, slot);
+    hold_status(1'b1, lane + 1, "after the output drained (the bit is sticky)");
+  endtask
+
+  task automatic hold_start();
+    start_up();
+    wait_loaded();
+    tap_step(1'b0);
+    queue_write(ADDR_CTRL, 32'd0);
+    queue_write(ADDR_BATCH, 32'(HOLD_BATCH));
+    queue_write(ADDR_TIMEOUT, 32'd0);
+    queue_write(ADDR_RESID, 32'd0);
+    ahb_run();
+    repeat (SNAPSHOT_HCLK) @(posedge hclk);
+    hold_status(1'b0, 0, "after configuration with no event sent");
+  endtask
+
+  task automatic run_hold();
+    hold_start();
+    hold_phase(0, 1'b1);
+  endtask
+
+  task automatic run_hold_reset();
+    logic [31:0] value;
+    logic response;
+    realtime start;
+    bit done;
+    logic [MACROS-1:0] fails;
+
+    hold_start();
+    hold_phase(1, 1'b1);
+
+    // Core reset
+    @(posedge core_clk);
+    core_reset_assert();
+    repeat (HOLD_RESET_HCLK) @(posedge hclk);
+    @(posedge core_clk);
+    core_reset_release();
+    hold_wait_cleared("a core reset", LOAD_PATIENCE);
+
+    // Memory BIST
+    // The run holds the core in reset while lane 0 still has a word on hold, so the held-word
+    // check is off until it ends. STATUS reads end in ERROR once it has started.
+    hold_phase(0, 1'b0);
+    bist_drops_words = 1'b1;
+    bist_request(1'b1);
+    start = $realtime;
+    forever begin
+      ahb_fetch(ADDR_STATUS, value, response);
+      if (response === 1'b1) break;
+      if (value[HOLD_BIT] !== 1'b1) begin
+        fail($sformatf("STATUS bit 25 (HOLD) fell to 0 before memory BIST started (STATUS %08h)", value));
+        return;
+      end
+      if ($realtime - start > AHB_PATIENCE * hclk_period) begin
+        fail($sformatf("STATUS reads still end in OKAY %0d hclk cycles after the BIST request", AHB_PATIENCE));
+        return;
+      end
+    end
+    @(negedge core_clk);
+    stall_until = 0;
+    words_drop();
+    hold_wait_cleared("memory BIST", BIST_PATIENCE);
+    bist_wait(done, fails);
+    if (!done || fails != '0) fail($sformatf("BIST after a close hold: done %b, fails %h", done, fails));
+    bist_drops_words = 1'b0;
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1913,6 +2175,8 @@
       "resets":      run_resets();
       "mbist":       run_mbist();
       "mbist_fault": run_mbist_fault();
+      "hold":        run_hold();
+      "hold_reset":  run_hold_reset();
       "stall": begin
         run_vector(test_name);
         stall_rebase();
