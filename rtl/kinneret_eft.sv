// Event-camera feature tracker, flat top level.
module kinneret_eft
  import eft_pkg::*;
#(
  parameter int LANES = 2
) (
  // EVENT INPUT
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [63:0]  evt_data,

  // TRACK UPDATES
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [127:0] upd_data,

  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AHB-LITE SLAVE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // JTAG
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // SCAN
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SLOTS = 16 * LANES;
  localparam int MACROS = 4 * LANES + 6;

  // CLOCK ROOTS
  logic tck_late1;
  logic tck_late2;
  logic tck_g1;
  logic tck_g0;
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_h;

  // Stagger applies only while scan_en is high, so capture pulses stay aligned.
  eft_clk_delay u_delay_g1 (.clk_in(tck),       .clk_out(tck_late1));
  eft_clk_delay u_delay_g0 (.clk_in(tck_late1), .clk_out(tck_late2));

  eft_clk_mux u_stagger_g1 (.clk0(tck), .clk1(tck_late1), .sel(scan_en), .clk_out(tck_g1));
  eft_clk_mux u_stagger_g0 (.clk0(tck), .clk1(tck_late2), .sel(scan_en), .clk_out(tck_g0));

  eft_clk_mux u_root_g0 (.clk0(core_clk), .clk1(tck_g0), .sel(test_mode), .clk_out(clk_g0));
  eft_clk_mux u_root_g1 (.clk0(core_clk), .clk1(tck_g1), .sel(test_mode), .clk_out(clk_g1));
  eft_clk_mux u_root_g2 (.clk0(core_clk), .clk1(tck),    .sel(test_mode), .clk_out(clk_g2));
  eft_clk_mux u_root_h  (.clk0(hclk),     .clk1(clk_g0), .sel(test_mode), .clk_out(clk_h));

  // SCAN PORTS
  // The chains are stitched in the layout; until then the outputs are held low.
  assign scan_out = '0;

  // RESETS
  logic core_rst_sync_n;
  logic rst_func;                           // core functional reset, BIST included
  logic bist_active;

  eft_sync u_sync_core_rst (
    .clk    (clk_g0),
    .rst    (1'b0),
    .d      (core_rst_n | test_mode),
    .q      (core_rst_sync_n)
  );

  // CONFIGURATION AND STATUS
  config_t     cfg;
  logic        cfg_loaded;
  logic [SLOTS-1:0] active_mask;
  logic [8:0]  evbuf_level;

  // SEED QUEUE AND HOST RETIRE, CORE SIDE
  logic        seed_valid;
  logic [23:0] seed_data;
  logic        seed_pop;
  logic [3:0]  seed_level;
  logic        host_retire_valid;
  logic [SLOT_W-1:0] host_retire_slot;

  // MEMORY BIST
  bist_cmd_t         bist_cmd;
  logic [MACROS-1:0] bist_fail;
  logic              bist_done;
  logic              bist_req;
  logic [MACROS-1:0] bist_fail_status;

  // EVENT PATH
  logic        ev_valid;
  logic        ev_ready;
  logic [56:0] ev_data;

  logic        [LANES-1:0] lq_valid;
  logic        [LANES-1:0] lq_ready;
  lane_entry_t [LANES-1:0] lq_entry;

  logic        inact_valid;
  logic [SLOT_W-1:0] inact_slot;

  logic        chg_valid;
  change_t     chg;

  logic   [LANES-1:0] bt_valid;
  logic   [LANES-1:0] bt_ready;
  batch_t [LANES-1:0] bt_data;
  logic   [LANES-1:0] close_held;

  logic        cmd_valid;
  logic        cmd_ready;
  cmd_t        cmd;

  logic        note_valid;
  note_kind_t  note_kind;
  logic [SLOT_W-1:0] note_slot;

  logic         word_valid;
  logic [127:0] word_data;
  logic         word_pop;

  // AHB SLAVE AND CROSSINGS
  eft_ahb #(.LANES(LANES)) u_ahb (
    .hclk             (clk_h),
    .hresetn          (hresetn | test_mode),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .core_clk         (clk_g0),
    .core_rst         (rst_func),
    .cfg              (cfg),
    .cfg_loaded       (cfg_loaded),
    .active_mask      (active_mask),
    .evbuf_level      (evbuf_level),
    .bist_active      (bist_active),
    .close_held       (close_held),
    .seed_valid       (seed_valid),
    .seed_data        (seed_data),
    .seed_pop         (seed_pop),
    .seed_level       (seed_level),
    .host_retire_valid(host_retire_valid),
    .host_retire_slot (host_retire_slot)
  );

  // EVENT BUFFER
  eft_evbuf u_evbuf (
    .clk         (clk_g0),
    .rst         (rst_func),
    .test_mode   (test_mode),
    .accept      (cfg_loaded),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data),
    .level       (evbuf_level),
    .bist_cmd    (bist_cmd),
    .bist_fail   (bist_fail[4*LANES +: 2])
  );

  // MATCH STAGE
  eft_match #(.LANES(LANES)) u_match (
    .clk         (clk_g0),
    .rst         (rst_func),
    .cfg         (cfg),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data),
    .chg_valid   (chg_valid),
    .chg         (chg),
    .lq_valid    (lq_valid),
    .lq_ready    (lq_ready),
    .lq_entry    (lq_entry),
    .inact_valid (inact_valid),
    .inact_slot  (inact_slot),
    .active_mask (active_mask)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    if (l == 0) begin : g_clk0
      assign lane_clk = clk_g0;
    end else if (l < 3) begin : g_clk1
      assign lane_clk = clk_g1;
    end else begin : g_clk2
      assign lane_clk = clk_g2;
    end

    eft_lane #(.LANE_ID(l)) u_lane (
      .clk       (lane_clk),
      .rst       (rst_func),
      .test_mode (test_mode),
      .cfg       (cfg),
      .lq_valid  (lq_valid[l]),
      .lq_ready  (lq_ready[l]),
      .lq_entry  (lq_entry[l]),
      .bt_valid  (bt_valid[l]),
      .bt_ready  (bt_ready[l]),
      .bt_data   (bt_data[l]),
      .close_held(close_held[l]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[4*l +: 4])
    );
  end

  // SOLVER
  eft_solver #(.LANES(LANES)) u_solver (
    .clk        (clk_g2),
    .rst        (rst_func),
    .test_mode  (test_mode),
    .cfg        (cfg),
    .bt_valid   (bt_valid),
    .bt_ready   (bt_ready),
    .bt_data    (bt_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd        (cmd),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_pop   (word_pop),
    .chg_valid  (chg_valid),
    .chg        (chg),
    .note_valid (note_valid),
    .note_kind  (note_kind),
    .note_slot  (note_slot),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[4*LANES+2 +: 4])
  );

  // TRACK MANAGER
  eft_trackmgr #(.LANES(LANES)) u_trackmgr (
    .clk               (clk_g2),
    .rst               (rst_func),
    .seed_valid        (seed_valid),
    .seed_data         (seed_data),
    .seed_pop          (seed_pop),
    .host_retire_valid (host_retire_valid),
    .host_retire_slot  (host_retire_slot),
    .inact_valid       (inact_valid),
    .inact_slot        (inact_slot),
    .note_valid        (note_valid),
    .note_kind         (note_kind),
    .note_slot         (note_slot),
    .chg_valid         (chg_valid),
    .chg               (chg),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd               (cmd)
  );

  // UPDATE OUTPUT
  eft_updout u_updout (
    .clk        (clk_g2),
    .rst        (rst_func),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_pop   (word_pop),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_data   (upd_data)
  );

  // MEMORY BIST
  eft_mbist #(.MACROS(MACROS)) u_mbist (
    .clk             (clk_g1),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .req             (bist_req),
    .cmd             (bist_cmd),
    .fail_in         (bist_fail),
    .active          (bist_active),
    .rst_func        (rst_func),
    .done            (bist_done),
    .fail            (bist_fail_status)
  );

  // TAP
  eft_tap #(.MACROS(MACROS)) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .bist_req    (bist_req),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail_status)
  );

endmodule
