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
@@ -513,6 +514,9 @@
   logic [31:0] xfer_rdata [XFER_DEPTH];
   logic        xfer_hresp [XFER_DEPTH];
   int          xfer_count = 0;
+  int          xfer_edge  [XFER_DEPTH];   // edge that took the address, counted from the run's start
+  realtime     xfer_time  [XFER_DEPTH];
+  int          xfer_last = 0;             // transfers of the last run
   bit          ahb_reset_on_wait = 1'b0;
   bit          ahb_reset_done = 1'b0;
 
@@ -574,6 +578,8 @@
     int address_index;
     int data_index;
     int waits;
+    int edges;
+    edges = 0;
     if (!at_edge) begin
       @(posedge hclk);
       #(DRIVE_DELAY);
@@ -585,8 +591,13 @@
     ahb_address(0);
     while (address_index < xfer_count || data_index >= 0) begin
       @(posedge hclk);
+      edges++;
       if (hreadyout === 1'b1) begin
         waits = 0;
+        if (address_index < xfer_count) begin
+          xfer_edge[address_index] = edges;
+          xfer_time[address_index] = $realtime;
+        end
         if (data_index >= 0) ahb_complete(data_index);
         #(DRIVE_DELAY);
         if (address_index < xfer_count) begin
@@ -619,6 +630,7 @@
         end
       end
     end
+    xfer_last = xfer_count;
     xfer_count = 0;
   endtask
 
@@ -1904,25 +1916,617 @@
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
+    // check is off until it ends. STATUS reads end in ERROR once it has started. As the core
+    // enters reset, the snapshot in flight can be replaced by its reset value, so the last reads
+    // before that may show 0 in every field.
+    hold_phase(0, 1'b0);
+    bist_drops_words = 1'b1;
+    bist_request(1'b1);
+    start = $realtime;
+    forever begin
+      ahb_fetch(ADDR_STATUS, value, response);
+      if (response === 1'b1) break;
+      if (value[HOLD_BIT] !== 1'b1 && value !== 32'd0) begin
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
+  // RUNS: HOLD ACROSS RESETS
+  // With the output stalled from an idle block, the close of the tenth batch is held and HOLD is
+  // set at the eleventh or twelfth core_clk edge after the edge that takes its last event. STATUS
+  // must still read 0 at the first three hclk edges after the eleventh and must read 1 from the
+  // seventh after the twelfth.
+  localparam int HELD_BATCH = 10;           // eight batches fill the update FIFO, the ninth waits in the hand-off
+  localparam int HOLD_FIRST_EDGE = 11;
+  localparam int HOLD_LAST_EDGE = 12;       // the lane issues closes on every other edge
+  localparam int HOLD_CLEAR_EDGES = 3;
+  localparam int HOLD_SHOWN_EDGES = 7;      // snapshot in flight, then the next one
+  localparam int SETTLE_CYCLES = 200;
+  localparam int TRAFFIC_BATCHES = 8;
+  localparam int TRAFFIC_LEAD = 60;         // core cycles of traffic before each hresetn
+  localparam int HRESET_ERROR_EDGES = 5;
+  localparam int HRESET_HOLD_EDGE = 9;      // first edge at which STATUS shows the core's snapshot again
+  localparam int HRESET_LOADED_EDGE = 12;   // the configuration copy is in the second snapshot
+  localparam int CORE_ERROR_EDGES = 2;
+  localparam int CORE_OKAY_EDGE = 4;
+  localparam logic [31:0] POL_BOTH = 32'd3; // keeps both polarities like 0, but differs from the reset value
+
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
+  function automatic string xfer_line(input int index);
+    string kind;
+    string response;
+    kind = xfer_write[index] ? "write" : "read";
+    response = response_name(xfer_hresp[index]);
+    return $sformatf("%s %03h at edge %0d: %s %08h", kind, xfer_addr[index], xfer_edge[index], response,
+                     xfer_rdata[index]);
+  endfunction
+
+  task automatic xfer_show();
+    for (int i = 0; i < xfer_last; i++) $display("  %s", xfer_line(i));
+  endtask
+
+  function automatic string response_name(input bit error);
+    if (error) return "ERROR";
+    return "OKAY";
+  endfunction
+
+  task automatic hold_timed();
+    int slot;
+    int sent;
+    bit blocked;
+    realtime held_first;
+    realtime held_last;
+
+    words_drop();
+    hold_taken = 0;
+    seed_track(HOLD_CENTRE, HOLD_CENTRE, slot);
+    if (slot != 0) fail($sformatf("track in slot %0d, expected 0", slot));
+    repeat (SNAPSHOT_HCLK) @(posedge hclk);
+    hold_status(1'b0, 1, "with the track seeded and no event sent");
+
+    // Nine batches in the stall
+    @(negedge core_clk);
+    stall_until = 64'h7FFF_FFFF_FFFF_FFFF;
+    hold_send(HOLD_CENTRE - 8, HOLD_CENTRE - 8, (HELD_BATCH - 1) * HOLD_BATCH, STALL_SPACING, sent, blocked);
+    if (blocked) fail($sformatf("evt_ready held low before %0d batches had closed", HELD_BATCH - 1));
+    repeat (SETTLE_CYCLES) @(posedge core_clk);
+    hold_status(1'b0, 1, $sformatf("with %0d batches closed during an output stall", HELD_BATCH - 1));
+
+    // Held close
+    hold_send(HOLD_CENTRE - 8, HOLD_CENTRE - 8, HOLD_BATCH - 1, STALL_SPACING, sent, blocked);
+    hold_send(HOLD_CENTRE - 8, HOLD_CENTRE - 8, 1, 1, sent, blocked);
+    if (blocked) fail("evt_ready held low before the held close");
+    repeat (HOLD_FIRST_EDGE) @(posedge core_clk);
+    held_first = $realtime;
+    repeat (HOLD_LAST_EDGE - HOLD_FIRST_EDGE) @(posedge core_clk);
+    held_last = $realtime;
+    repeat (12) queue_read(ADDR_STATUS, 32'd0, 32'd0, -1);
+    ahb_run(1'b1);
+    for (int i = 0; i < xfer_last; i++) begin
+      if (xfer_hresp[i] !== 1'b0
+          || (edges_after(held_first, xfer_time[i]) <= HOLD_CLEAR_EDGES && xfer_rdata[i][HOLD_BIT] !== 1'b0)
+          || (edges_after(held_last, xfer_time[i]) >= HOLD_SHOWN_EDGES && xfer_rdata[i][HOLD_BIT] !== 1'b1)) begin
+        xfer_show();
+        fail($sformatf("STATUS read %0d hclk edges after the held close: %s %08h; HOLD must read 0 up to edge %0d and 1 from edge %0d",
+                       edges_after(held_last, xfer_time[i]), response_name(xfer_hresp[i]), xfer_rdata[i],
+                       HOLD_CLEAR_EDGES, HOLD_SHOWN_EDGES));
+        break;
+      end
+    end
+    for (int i = 0; i < xfer_last; i++) begin
+      if (xfer_rdata[i][HOLD_BIT] === 1'b1) begin
+        $display("HOLD read 1 first %0d hclk edges after the held close", edges_after(held_last, xfer_time[i]));
+        break;
+      end
+    end
+  endtask
+
+  task automatic hold_drain();
+    @(negedge core_clk);
+    stall_until = 0;
+    hold_updates(0, hold_taken / HOLD_BATCH);
+    hold_status(1'b1, 1, "after the output drained (the bit is sticky)");
+  endtask
+
+  // hresetn alone, for one hclk edge and four core_clk edges. The caller's next transfer meets
+  // the first edge with hresetn high.
+  task automatic hclk_reset_alone();
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b0;
+    table_pol = 2'd0;
+    core_edges_hreset_low = 0;
+    @(posedge hclk);
+    while (core_edges_hreset_low < 4) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+  endtask
+
+  // After hresetn alone, accesses that need the core end in ERROR up to edge 5, STATUS reads 0
+  // at edges 6 to 8, and from edge 9 on it shows the core's snapshot, whose HOLD the hclk reset
+  // has not touched. Bit 24 follows at edge 12. Edges count from the first one with hresetn high.
+  task automatic hreset_rule(input bit hold);
+    bit wrong;
+    for (int i = 0; i < xfer_last; i++) begin
+      if (xfer_addr[i] == ADDR_STATUS || xfer_addr[i] == ADDR_SEED) begin
+        if (xfer_edge[i] <= HRESET_ERROR_EDGES) begin
+          wrong = !xfer_hresp[i];
+        end else if (xfer_addr[i] == ADDR_SEED) begin
+          wrong = xfer_hresp[i];
+        end else if (xfer_edge[i] < HRESET_HOLD_EDGE) begin
+          wrong = xfer_hresp[i] || xfer_rdata[i] !== 32'd0;
+        end else begin
+          wrong = xfer_hresp[i] || xfer_rdata[i][HOLD_BIT] !== hold || xfer_rdata[i][24] !== (xfer_edge[i] >= HRESET_LOADED_EDGE);
+        end
+      end else begin
+        wrong = xfer_hresp[i];
+      end
+      if (wrong) begin
+        xfer_show();
+        fail($sformatf("after hresetn alone with HOLD %0d: %s", hold, xfer_line(i)));
+        return;
+      end
+    end
+  endtask
+
+  // After a core reset, accesses that need the core end in ERROR at the first two edges and
+  // complete from the fourth, and every STATUS read that completes shows HOLD cleared.
+  task automatic core_reset_rule();
+    bit wrong;
+    for (int i = 0; i < xfer_last; i++) begin
+      if (xfer_addr[i] == ADDR_STATUS) begin
+        wrong = (xfer_edge[i] <= CORE_ERROR_EDGES && !xfer_hresp[i]) || (xfer_edge[i] >= CORE_OKAY_EDGE && xfer_hresp[i])
+                || (!xfer_hresp[i] && xfer_rdata[i][HOLD_BIT] !== 1'b0);
+      end else begin
+        wrong = xfer_hresp[i];
+      end
+      if (wrong) begin
+        xfer_show();
+        fail($sformatf("after a core reset with HOLD set: %s", xfer_line(i)));
+        return;
+      end
+    end
+  endtask
+
+  // Two rounds, the second shifted by one edge with an ID read, so that STATUS is read at every
+  // edge from 1 to 9 after hresetn rises.
+  task automatic run_hold_hreset();
+    int sent;
+    bit blocked;
+
+    hold_start();
+    hold_timed();
+    hold_drain();
+
+    // hresetn in traffic
+    fork
+      hold_send(HOLD_CENTRE - 8, HOLD_CENTRE - 8, TRAFFIC_BATCHES * HOLD_BATCH, STALL_SPACING, sent, blocked);
+      for (int round = 0; round < 2; round++) begin
+        repeat (TRAFFIC_LEAD) @(posedge core_clk);
+        hclk_reset_alone();
+        if (round == 1) queue_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
+        repeat (14) queue_read(ADDR_STATUS, 32'd0, 32'd0, -1);
+        ahb_run(1'b1);
+        xfer_show();
+        hreset_rule(1'b1);
+      end
+    join
+    if (blocked) fail("evt_ready held low through hresetn");
+    hold_updates(0, TRAFFIC_BATCHES);
+    hold_status(1'b1, 1, "after hresetn alone (the core keeps the bit)");
+  endtask
+
+  task automatic run_first_access();
+    logic [31:0] value;
+    logic response;
+    realtime start;
+    int okay_reads;
+    bit done;
+    logic [MACROS-1:0] fails;
+
+    hold_start();
+    ahb_write(ADDR_CTRL, POL_BOTH);
+    hold_timed();
+    hold_drain();
+
+    // hresetn
+    hclk_reset_alone();
+    queue_read(ADDR_STATUS, 32'd0, 32'd0, -1);
+    queue_write(ADDR_SEED, {4'd0, 12'd3000, 4'd0, 12'd3000}, -1);
+    queue_read(ADDR_CTRL, 32'd0, 32'h0000_0003);
+    queue_write(ADDR_CTRL, POL_BOTH);
+    queue_read(ADDR_CTRL, POL_BOTH, 32'h0000_0003);
+    queue_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
+    repeat (4) queue_read(ADDR_STATUS, 32'd0, 32'd0, -1);
+    ahb_run(1'b1);
+    xfer_show();
+    hreset_rule(1'b1);
+    hold_status(1'b1, 1, "after hresetn alone (the core keeps the bit)");
+
+    // Core reset
+    @(posedge core_clk);
+    core_reset_assert();
+    @(posedge hclk);
+    core_reset_release();
+    queue_read(ADDR_STATUS, 32'd0, 32'd0, -1);
+    queue_read(ADDR_CTRL, POL_BOTH, 32'h0000_0003);
+    queue_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
+    repeat (8) queue_read(ADDR_STATUS, 32'd0, 32'd0, -1);
+    ahb_run(1'b1);
+    xfer_show();
+    core_reset_rule();
+    hold_wait_cleared("a core reset", LOAD_PATIENCE);
+
+    // Memory BIST end
+    // The end of a run is not seen at the ports, so STATUS and CTRL are read back to back through
+    // it. STATUS ends in ERROR until the crossings leave reset and then shows HOLD cleared.
+    hold_timed();
+    bist_drops_words = 1'b1;
+    bist_request(1'b1);
+    start = $realtime;
+    forever begin
+      ahb_fetch(ADDR_STATUS, value, response);
+      if (response === 1'b1) break;
+      if (value[HOLD_BIT] !== 1'b1 && value !== 32'd0) begin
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
+    okay_reads = 0;
+    start = $realtime;
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    while (okay_reads < 4) begin
+      queue_read(ADDR_STATUS, 32'd0, 32'd0, -1);
+      queue_read(ADDR_CTRL, POL_BOTH, 32'h0000_0003);
+      ahb_run(1'b1);
+      if (!xfer_hresp[0]) begin
+        if (okay_reads == 0) $display("first STATUS read after memory BIST: %s", xfer_line(0));
+        okay_reads++;
+        if (xfer_rdata[0][HOLD_BIT] !== 1'b0) fail($sformatf("HOLD set after memory BIST: %s", xfer_line(0)));
+      end else if (okay_reads > 0) begin
+        fail($sformatf("STATUS ended in ERROR after memory BIST had let it complete: %s", xfer_line(0)));
+      end
+      if ($realtime - start > BIST_PATIENCE * hclk_period) begin
+        fail("STATUS still ends in ERROR long after the BIST request");
+        return;
+      end
+    end
+    hold_wait_cleared("memory BIST", LOAD_PATIENCE);
+    bist_wait(done, fails);
+    if (!done || fails != '0) fail($sformatf("BIST after a close hold: done %b, fails %h", done, fails));
+    bist_drops_words = 1'b0;
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     $display("run %s, core_clk period %0.3f ns", test_name, core_period);
-    case (test_name)
+    run_named(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      restart_all();
+      $display("run %s after %s", then_name, test_name);
+      run_named(then_name);
+    end
+    if (stream_figure >= 0 && test_name == "stream") $display("FIGURE events_per_kcycle %0d", stream_figure);
+    if (lane_figure >= 0 && test_name == "workload") $display("FIGURE lane_updates_per_kcycle %0d", lane_figure);
+    $display("FIGURE cycles %0d", core_cycle);
+    finish_run();
+  end
+
+  task automatic run_named(input string name);
+    case (name)
       "ahb":         run_ahb();
       "resets":      run_resets();
       "mbist":       run_mbist();
       "mbist_fault": run_mbist_fault();
+      "hold":        run_hold();
+      "hold_reset":  run_hold_reset();
+      "hold_hreset": run_hold_hreset();
+      "first_access": run_first_access();
       "stall": begin
-        run_vector(test_name);
+        run_vector(name);
         stall_rebase();
       end
-      default:       run_vector(test_name);
+      default:       run_vector(name);
     endcase
-    if (stream_figure >= 0 && test_name == "stream") $display("FIGURE events_per_kcycle %0d", stream_figure);
-    if (lane_figure >= 0 && test_name == "workload") $display("FIGURE lane_updates_per_kcycle %0d", lane_figure);
-    $display("FIGURE cycles %0d", core_cycle);
-    finish_run();
-  end
+  endtask
+
+  // SECOND RUN
+  // +then=NAME runs a second test after the first one in the same simulation. Every reset is
+  // asserted as at power-up and held for the same edges, and the second test's own start-up
+  // releases them, so it starts from the state that a reset of every domain gives.
+  string then_name;
+
+  task automatic restart_all();
+    @(negedge core_clk);
+    stall_until = 0;
+    evt_valid = 1'b0;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    trst_n = 1'b0;
+    hresetn = 1'b0;
+    table_pol = 2'd0;
+    core_edges_hreset_low = 0;
+    core_rst_n = 1'b0;
+    core_edges_low = 0;
+    hclk_edges_core_low = 0;
+    table_clear();
+    while (core_edges_low < 8 || hclk_edges_core_low < 4 || core_edges_hreset_low < 4) begin
+      @(posedge core_clk or posedge hclk);
+    end
+    words_drop();
+    event_time = 32'd1000;
+    random_state = 1;
+  endtask
 
 endmodule
