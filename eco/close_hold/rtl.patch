diff --git a/rtl/eft_ahb.sv b/rtl/eft_ahb.sv
index 7a3a180..431dce4 100644
--- a/rtl/eft_ahb.sv
+++ b/rtl/eft_ahb.sv
@@ -26,8 +26,9 @@ module eft_ahb
   input  logic [16*LANES-1:0] active_mask,
   input  logic [8:0]          evbuf_level,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic                bist_active,  // STATUS bit 25 is reserved, BIST already gives ERROR
+  input  logic                bist_active,  // BIST already gives ERROR
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [LANES-1:0]    close_held,
   output logic                seed_valid,
   output logic [23:0]         seed_data,
   input  logic                seed_pop,
@@ -354,7 +355,7 @@ module eft_ahb
   );
 
   // STATUS SNAPSHOT, CORE SIDE
-  localparam int SNAP_W = SLOTS + 9 + 4 + 1;
+  localparam int SNAP_W = SLOTS + 9 + 4 + 1 + 1;
 
   logic [SNAP_W-1:0] snap_bus;              // held until hclk acknowledges
   logic              snap_request;
@@ -366,7 +367,7 @@ module eft_ahb
       snap_bus <= '0;
     end else if (snap_request == snap_ack_sync) begin
       snap_request <= !snap_request;
-      snap_bus <= {cfg_loaded, seed_level, evbuf_level, active_mask};
+      snap_bus <= {(|close_held), cfg_loaded, seed_level, evbuf_level, active_mask};
     end
   end
 
@@ -377,10 +378,11 @@ module eft_ahb
   logic                     snap_request_sync;
   logic                     snap_seen;
   logic [SLOTS-1:0]         status_mask;
-  logic [13:0]              snap_fields;    // loaded, seed and event buffer levels
+  logic [14:0]              snap_fields;    // hold, loaded, seed and event buffer levels
   logic [8:0]               status_evbuf;
   logic [3:0]               status_seed;
   logic                     status_loaded;
+  logic                     status_hold;
   logic [COUNT_W-1:0]       status_count;
   logic [COUNT_W-1:0]       mask_count;
 
@@ -414,9 +416,10 @@ module eft_ahb
       status_evbuf <= '0;
       status_seed <= '0;
       status_loaded <= 1'b0;
+      status_hold <= 1'b0;
       status_count <= '0;
     end else begin
-      {status_loaded, status_seed, status_evbuf} <= snap_fields;
+      {status_hold, status_loaded, status_seed, status_evbuf} <= snap_fields;
       status_count <= mask_count;
     end
   end
@@ -595,6 +598,7 @@ module eft_ahb
           hrdata[16:8] = status_evbuf;
           hrdata[20:17] = status_seed;
           hrdata[24] = status_loaded;
+          hrdata[25] = status_hold;
         end
         REG_ACTIVE: begin
           hrdata = active_words[32*data_word +: 32];
diff --git a/rtl/eft_hazard.sv b/rtl/eft_hazard.sv
index 2cb1752..0a9ce20 100644
--- a/rtl/eft_hazard.sv
+++ b/rtl/eft_hazard.sv
@@ -1,6 +1,7 @@
 // In-flight row compare, pixel forwarding and issue holds of one lane.
 module eft_hazard (
   input  logic        clk,
+  input  logic        rst,
 
   // NEW JOB, READ CYCLE
   input  logic        new_job,
@@ -32,7 +33,8 @@ module eft_hazard (
   input  logic [6:0]  close_flight,         // closes in the lane pipeline, one bit per stage
   input  logic [1:0]  handoff_used,
   output logic        clear_go,
-  output logic        close_go
+  output logic        close_go,
+  output logic        close_held            // close hold seen since reset
 );
 
   // ROW COMPARE
@@ -117,4 +119,13 @@ module eft_hazard (
                     && !(flight_one && (handoff_used != 2'b00))
                     && (handoff_used != 2'b11);
 
+  // CLOSE HOLD STATUS
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      close_held <= 1'b0;
+    end else if (!close_go) begin
+      close_held <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/eft_lane.sv b/rtl/eft_lane.sv
index 1f6208a..ce95894 100644
--- a/rtl/eft_lane.sv
+++ b/rtl/eft_lane.sv
@@ -21,6 +21,7 @@ module eft_lane
   output logic        bt_valid,
   input  logic        bt_ready,
   output batch_t      bt_data,
+  output logic        close_held,
   input  bist_cmd_t   bist_cmd,
   output logic [3:0]  bist_fail
 );
@@ -301,6 +302,7 @@ module eft_lane
 
   eft_hazard u_hazard (
     .clk             (clk),
+    .rst             (lane_reset),
     .new_job         (stage_job[0]),
     .new_track       (stage_track[0]),
     .new_u           (stage_u[0]),
@@ -324,7 +326,8 @@ module eft_lane
     .close_flight    (stage_close),
     .handoff_used    ({spare_valid, bt_valid}),
     .clear_go        (clear_go),
-    .close_go        (close_go)
+    .close_go        (close_go),
+    .close_held      (close_held)
   );
 
   always_ff @(posedge clk) begin
diff --git a/rtl/kinneret_eft.sv b/rtl/kinneret_eft.sv
index d62654d..5a9c2ed 100644
--- a/rtl/kinneret_eft.sv
+++ b/rtl/kinneret_eft.sv
@@ -127,6 +127,7 @@ module kinneret_eft
   logic   [LANES-1:0] bt_valid;
   logic   [LANES-1:0] bt_ready;
   batch_t [LANES-1:0] bt_data;
+  logic   [LANES-1:0] close_held;
 
   logic        cmd_valid;
   logic        cmd_ready;
@@ -161,6 +162,7 @@ module kinneret_eft
     .active_mask      (active_mask),
     .evbuf_level      (evbuf_level),
     .bist_active      (bist_active),
+    .close_held       (close_held),
     .seed_valid       (seed_valid),
     .seed_data        (seed_data),
     .seed_pop         (seed_pop),
@@ -227,6 +229,7 @@ module kinneret_eft
       .bt_valid  (bt_valid[l]),
       .bt_ready  (bt_ready[l]),
       .bt_data   (bt_data[l]),
+      .close_held(close_held[l]),
       .bist_cmd  (bist_cmd),
       .bist_fail (bist_fail[4*l +: 4])
     );
