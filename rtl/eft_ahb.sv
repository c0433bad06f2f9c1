// AHB-Lite register slave and every crossing between hclk and the core clock.
module eft_ahb
  import eft_pkg::*;
#(
  parameter int LANES = 4
) (
  // AHB-LITE SLAVE
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,

  // CORE SIDE
  input  logic                core_clk,
  input  logic                core_rst,
  output config_t             cfg,
  output logic                cfg_loaded,
  input  logic [16*LANES-1:0] active_mask,
  input  logic [8:0]          evbuf_level,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                bist_active,  // BIST already gives ERROR
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]    close_held,
  output logic                seed_valid,
  output logic [23:0]         seed_data,
  input  logic                seed_pop,
  output logic [3:0]          seed_level,
  output logic                host_retire_valid,
  output logic [SLOT_W-1:0]   host_retire_slot
);

  localparam int SLOTS        = 16 * LANES;
  localparam int ACTIVE_WORDS = (SLOTS + 31) / 32;
  localparam int COUNT_W      = $clog2(SLOTS + 1);

  // CROSSING RESETS
  // Either reset holds the core side in reset and resets the hclk side through a four-phase
  // handshake. The core side is released only after hclk has acknowledged a request raised
  // during this reset, so neither side can act on state that the other has just cleared.
  // After hresetn the hclk side stays frozen and refuses core accesses until the handshake ends.
  logic hreset_core;                        // hresetn low, seen in core_clk
  logic reset_trigger;
  logic core_hold;
  logic core_request;                       // asks hclk to reset its side
  logic core_xrst;                          // core side of the crossings in reset
  logic core_xrst_seen;                     // hclk_xrst seen back in core_clk
  logic hclk_xrst;                          // hclk side of the crossings in reset
  logic hclk_xrst_done;                     // hclk side crossing flops have been reset
  logic hclk_wait;                          // hresetn seen, hclk side not yet reset
  logic core_blocked;                       // hclk view: the core cannot take transfers

  eft_sync u_sync_hreset (
    .clk (core_clk),
    .rst (1'b0),
    .d   (!hresetn),
    .q   (hreset_core)
  );

  assign reset_trigger = core_rst || hreset_core;

  always_ff @(posedge core_clk) begin
    if (reset_trigger) begin
      core_hold <= 1'b1;
    end else if (core_request && core_xrst_seen) begin
      core_hold <= 1'b0;
    end

    if ((reset_trigger || core_hold) && !core_xrst_seen) begin
      core_request <= 1'b1;
    end else if (!reset_trigger && core_request && core_xrst_seen) begin
      core_request <= 1'b0;
    end
  end

  assign core_xrst = core_rst || core_hold;

  // Cleared while hresetn is low so the handshake starts from a known state at power-up.
  eft_sync u_sync_core_request (
    .clk (hclk),
    .rst (!hresetn),
    .d   (core_request),
    .q   (hclk_xrst)
  );

  // The acknowledge is taken one edge after hclk_xrst, so the hclk crossing flops already hold
  // their reset values when the core side is released.
  always_ff @(posedge hclk) begin
    hclk_xrst_done <= hclk_xrst;
  end

  eft_sync u_sync_hclk_xrst (
    .clk (core_clk),
    .rst (1'b0),
    .d   (hclk_xrst_done),
    .q   (core_xrst_seen)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hclk_wait <= 1'b1;
    end else if (hclk_xrst) begin
      hclk_wait <= 1'b0;
    end
  end

  assign core_blocked = hclk_xrst || hclk_wait;

  // AHB ADDRESS PHASE
  typedef enum logic [3:0] {
    REG_NONE    = 4'd0,
    REG_ID      = 4'd1,
    REG_CTRL    = 4'd2,
    REG_BATCH   = 4'd3,
    REG_WINDOW  = 4'd4,
    REG_TIMEOUT = 4'd5,
    REG_RESID   = 4'd6,
    REG_SEED    = 4'd7,
    REG_RETIRE  = 4'd8,
    REG_STATUS  = 4'd9,
    REG_ACTIVE  = 4'd10
  } reg_t;

  reg_t       decode;
  logic [1:0] decode_word;                  // ACTIVE word number
  logic       needs_core;

  always_comb begin
    decode = REG_NONE;
    decode_word = haddr[3:2] - 2'd3;
    case (haddr)
      12'h000: decode = REG_ID;
      12'h004: decode = REG_CTRL;
      12'h008: decode = REG_BATCH;
      12'h00C: decode = REG_WINDOW;
      12'h010: decode = REG_TIMEOUT;
      12'h014: decode = REG_RESID;
      12'h020: decode = REG_SEED;
      12'h024: decode = REG_RETIRE;
      12'h028: decode = REG_STATUS;
      12'h02C: decode = REG_ACTIVE;
      12'h030: decode = (ACTIVE_WORDS > 1) ? REG_ACTIVE : REG_NONE;
      12'h034: decode = (ACTIVE_WORDS > 2) ? REG_ACTIVE : REG_NONE;
      default: decode = REG_NONE;
    endcase
    if (hsize != 3'b010) begin
      decode = REG_NONE;
    end
  end

  assign needs_core = (decode == REG_SEED) || (decode == REG_RETIRE) || (decode == REG_STATUS) ||
                      (decode == REG_ACTIVE);

  // AHB DATA PHASE
  typedef enum logic [1:0] {
    PHASE_OKAY   = 2'd0,
    PHASE_WAIT   = 2'd1,                    // RETIRE write behind an earlier retirement
    PHASE_ERROR1 = 2'd2,
    PHASE_ERROR2 = 2'd3
  } phase_t;

  phase_t     phase;
  logic       data_valid;
  logic       data_write;
  reg_t       data_reg;
  logic [1:0] data_word;
  logic       address_taken;
  logic       write_done;
  logic       seed_push;
  logic       seed_full;
  logic       retire_busy;
  logic       retire_send;

  // IDLE and BUSY transfers are ignored.
  assign address_taken = hsel && (htrans == 2'b10 || htrans == 2'b11) && hready;
  assign write_done = data_valid && data_write && phase == PHASE_OKAY;
  assign seed_push = write_done && data_reg == REG_SEED;
  assign retire_send = write_done && data_reg == REG_RETIRE;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_OKAY;
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_reg <= REG_NONE;
      data_word <= '0;
    end else begin
      case (phase)
        PHASE_WAIT: begin
          if (core_blocked) begin
            phase <= PHASE_ERROR1;
          end else if (!retire_busy) begin
            phase <= PHASE_OKAY;
          end
        end
        PHASE_ERROR1: begin
          phase <= PHASE_ERROR2;
        end
        default: begin
          if (address_taken) begin
            if (needs_core && core_blocked) begin
              phase <= PHASE_ERROR1;
            end else if (decode == REG_SEED && hwrite && seed_full) begin
              phase <= PHASE_ERROR1;
            end else if (decode == REG_RETIRE && hwrite && (retire_busy || retire_send)) begin
              phase <= PHASE_WAIT;
            end else begin
              phase <= PHASE_OKAY;
            end
          end else begin
            phase <= PHASE_OKAY;
          end
        end
      endcase

      if (hreadyout) begin
        data_valid <= address_taken;
        data_write <= hwrite;
        data_reg <= decode;
        data_word <= decode_word;
      end
    end
  end

  assign hreadyout = (phase == PHASE_OKAY) || (phase == PHASE_ERROR2);
  assign hresp = (phase == PHASE_ERROR1) || (phase == PHASE_ERROR2);

  // REGISTER FILE
  logic [1:0]  ctrl_pol;
  logic [6:0]  batch_size;
  logic [23:0] batch_age;
  logic [14:0] window_age;
  logic [2:0]  window_shift;
  logic [31:0] timeout;
  logic [11:0] resid_split;
  logic [11:0] resid_retire;
  logic        cfg_dirty;                   // a copy must be sent to the core

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_pol <= '0;
      batch_size <= 7'd16;
      batch_age <= '0;
      window_age <= 15'd4096;
      window_shift <= 3'd4;
      timeout <= '0;
      resid_split <= '0;
      resid_retire <= '0;
    end else if (write_done) begin
      case (data_reg)
        REG_CTRL: begin
          ctrl_pol <= hwdata[1:0];
        end
        REG_BATCH: begin
          batch_size <= hwdata[6:0];
          batch_age <= hwdata[31:8];
        end
        REG_WINDOW: begin
          window_age <= hwdata[14:0];
          window_shift <= hwdata[18:16];
        end
        REG_TIMEOUT: begin
          timeout <= hwdata;
        end
        REG_RESID: begin
          resid_split <= hwdata[11:0];
          resid_retire <= hwdata[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION HANDSHAKE, HCLK SIDE
  config_t cfg_bus;                         // held until the core acknowledges
  logic    cfg_request;
  logic    cfg_ack_sync;
  logic    cfg_write;

  assign cfg_write = write_done && (data_reg == REG_CTRL || data_reg == REG_BATCH ||
                                    data_reg == REG_WINDOW || data_reg == REG_TIMEOUT ||
                                    data_reg == REG_RESID);

  always_ff @(posedge hclk) begin
    if (!hresetn || hclk_xrst) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_write) begin
      cfg_dirty <= 1'b1;
    end else if (!hclk_wait && cfg_request == cfg_ack_sync) begin
      cfg_dirty <= 1'b0;
    end
  end

  // A write in the cycle of a send leaves cfg_dirty set, so it goes out with the next copy.
  always_ff @(posedge hclk) begin
    if (hclk_xrst) begin
      cfg_request <= 1'b0;
      cfg_bus <= '0;
    end else if (cfg_dirty && !hclk_wait && cfg_request == cfg_ack_sync) begin
      cfg_request <= !cfg_request;
      cfg_bus.pol <= ctrl_pol;
      cfg_bus.batch_size <= batch_size;
      cfg_bus.batch_age <= batch_age;
      cfg_bus.window <= window_age;
      cfg_bus.shift <= window_shift;
      cfg_bus.timeout <= timeout;
      cfg_bus.resid_split <= resid_split;
      cfg_bus.resid_retire <= resid_retire;
    end
  end

  // CONFIGURATION HANDSHAKE, CORE SIDE
  logic cfg_request_sync;
  logic cfg_seen;

  eft_sync u_sync_cfg_request (
    .clk (core_clk),
    .rst (core_xrst),
    .d   (cfg_request),
    .q   (cfg_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_xrst) begin
      cfg_seen <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg.pol <= '0;
      cfg.batch_size <= 7'd16;
      cfg.batch_age <= '0;
      cfg.window <= 15'd4096;
      cfg.shift <= 3'd4;
      cfg.timeout <= '0;
      cfg.resid_split <= '0;
      cfg.resid_retire <= '0;
    end else if (cfg_request_sync != cfg_seen) begin
      cfg_seen <= cfg_request_sync;
      cfg_loaded <= 1'b1;
      cfg <= cfg_bus;
    end
  end

  eft_sync u_sync_cfg_ack (
    .clk (hclk),
    .rst (hclk_xrst),
    .d   (cfg_seen),
    .q   (cfg_ack_sync)
  );

  // STATUS SNAPSHOT, CORE SIDE
  localparam int SNAP_W = SLOTS + 9 + 4 + 1 + 1;

  logic [SNAP_W-1:0] snap_bus;              // held until hclk acknowledges
  logic              snap_request;
  logic              snap_ack_sync;

  always_ff @(posedge core_clk) begin
    if (core_xrst) begin
      snap_request <= 1'b0;
      snap_bus <= '0;
    end else if (snap_request == snap_ack_sync) begin
      snap_request <= !snap_request;
      snap_bus <= {(|close_held), cfg_loaded, seed_level, evbuf_level, active_mask};
    end
  end

  // STATUS SNAPSHOT, HCLK SIDE
  // The bus is captured unchanged and counted one hclk cycle later, because the
  // crossing is bounded to one core period. The other STATUS fields wait with
  // the count so that a STATUS read always shows one snapshot.
  logic                     snap_request_sync;
  logic                     snap_seen;
  logic [SLOTS-1:0]         status_mask;
  logic [14:0]              snap_fields;    // hold, loaded, seed and event buffer levels
  logic [8:0]               status_evbuf;
  logic [3:0]               status_seed;
  logic                     status_loaded;
  logic                     status_hold;
  logic [COUNT_W-1:0]       status_count;
  logic [COUNT_W-1:0]       mask_count;

  eft_sync u_sync_snap_request (
    .clk (hclk),
    .rst (hclk_xrst),
    .d   (snap_request),
    .q   (snap_request_sync)
  );

  always_ff @(posedge hclk) begin
    if (hclk_xrst) begin
      snap_seen <= 1'b0;
      snap_fields <= '0;
      status_mask <= '0;
    end else if (snap_request_sync != snap_seen) begin
      snap_seen <= snap_request_sync;
      {snap_fields, status_mask} <= snap_bus;
    end
  end

  always_comb begin
    mask_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      mask_count = mask_count + COUNT_W'(status_mask[i]);
    end
  end

  always_ff @(posedge hclk) begin
    if (hclk_xrst) begin
      status_evbuf <= '0;
      status_seed <= '0;
      status_loaded <= 1'b0;
      status_hold <= 1'b0;
      status_count <= '0;
    end else begin
      {status_hold, status_loaded, status_seed, status_evbuf} <= snap_fields;
      status_count <= mask_count;
    end
  end

  eft_sync u_sync_snap_ack (
    .clk (core_clk),
    .rst (core_xrst),
    .d   (snap_seen),
    .q   (snap_ack_sync)
  );

  // SEED QUEUE, HCLK SIDE
  // Eight entries with Gray pointers. The storage stays in hclk and the core reads the head word
  // directly, which is stable from the write until the Gray write pointer has crossed.
  logic [23:0] seed_store [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_sync;
  logic [3:0]  read_pointer_hclk;
  logic [3:0]  seed_count_hclk;
  logic [3:0]  read_gray;                   // core side

  for (genvar b = 0; b < 4; b++) begin : g_sync_read_gray
    eft_sync u_sync (
      .clk (hclk),
      .rst (hclk_xrst),
      .d   (read_gray[b]),
      .q   (read_gray_sync[b])
    );
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_pointer_hclk[i] = ^(read_gray_sync >> i);
    end
  end

  // A push still in its data phase counts, so back-to-back SEED writes see the true level.
  assign seed_count_hclk = write_pointer - read_pointer_hclk;
  assign seed_full = (seed_count_hclk + 4'(seed_push)) >= 4'd8;

  always_ff @(posedge hclk) begin
    if (hclk_xrst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (seed_push) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end
  end

  always_ff @(posedge hclk) begin
    if (seed_push) begin
      seed_store[write_pointer[2:0]] <= {hwdata[27:16], hwdata[11:0]};
    end
  end

  // SEED QUEUE, CORE SIDE
  logic [3:0] read_pointer;
  logic [3:0] write_gray_sync;
  logic [3:0] write_pointer_core;
  logic [3:0] write_pointer_bin;

  for (genvar b = 0; b < 4; b++) begin : g_sync_write_gray
    eft_sync u_sync (
      .clk (core_clk),
      .rst (core_xrst),
      .d   (write_gray[b]),
      .q   (write_gray_sync[b])
    );
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_pointer_bin[i] = ^(write_gray_sync >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_xrst) begin
      write_pointer_core <= '0;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      write_pointer_core <= write_pointer_bin;
      if (seed_pop && seed_valid) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
      end
    end
  end

  assign seed_valid = read_pointer != write_pointer_core;
  assign seed_data = seed_store[read_pointer[2:0]];
  assign seed_level = write_pointer_core - read_pointer;

  // HOST RETIRE
  logic [SLOT_W-1:0] retire_bus;            // held until the core acknowledges
  logic              retire_request;
  logic              retire_ack_sync;
  logic              retire_request_sync;
  logic              retire_seen;

  assign retire_busy = retire_request != retire_ack_sync;

  always_ff @(posedge hclk) begin
    if (hclk_xrst) begin
      retire_request <= 1'b0;
      retire_bus <= '0;
    end else if (retire_send) begin
      retire_request <= !retire_request;
      retire_bus <= hwdata[SLOT_W-1:0];
    end
  end

  eft_sync u_sync_retire_request (
    .clk (core_clk),
    .rst (core_xrst),
    .d   (retire_request),
    .q   (retire_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_xrst) begin
      retire_seen <= 1'b0;
      host_retire_valid <= 1'b0;
      host_retire_slot <= '0;
    end else begin
      host_retire_valid <= retire_request_sync != retire_seen;
      if (retire_request_sync != retire_seen) begin
        retire_seen <= retire_request_sync;
        host_retire_slot <= retire_bus;
      end
    end
  end

  eft_sync u_sync_retire_ack (
    .clk (hclk),
    .rst (hclk_xrst),
    .d   (retire_seen),
    .q   (retire_ack_sync)
  );

  // READ DATA
  logic [127:0] active_words;

  assign active_words = 128'(status_mask);

  always_comb begin
    hrdata = '0;
    if (data_valid && !data_write && phase == PHASE_OKAY) begin
      case (data_reg)
        REG_ID: begin
          hrdata = 32'h4546_5400 + 32'(LANES);
        end
        REG_CTRL: begin
          hrdata[1:0] = ctrl_pol;
        end
        REG_BATCH: begin
          hrdata[6:0] = batch_size;
          hrdata[31:8] = batch_age;
        end
        REG_WINDOW: begin
          hrdata[14:0] = window_age;
          hrdata[18:16] = window_shift;
        end
        REG_TIMEOUT: begin
          hrdata = timeout;
        end
        REG_RESID: begin
          hrdata[11:0] = resid_split;
          hrdata[27:16] = resid_retire;
        end
        REG_STATUS: begin
          hrdata[6:0] = 7'(status_count);
          hrdata[16:8] = status_evbuf;
          hrdata[20:17] = status_seed;
          hrdata[24] = status_loaded;
          hrdata[25] = status_hold;
        end
        REG_ACTIVE: begin
          hrdata = active_words[32*data_word +: 32];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
