// Lane of sixteen tracks: hit serializer, time-surface banks, gradients and batch sums.
module eft_lane
  import eft_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  // Only the window and shift fields are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lq_valid,
  output logic        lq_ready,
  // Jobs use the low four bits of x, y and the origin, since the match stage keeps x - ox
  // and y - oy inside 0 to 15. The active bit is not needed in the lane.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_entry_t lq_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bt_valid,
  input  logic        bt_ready,
  output batch_t      bt_data,
  output logic        close_held,
  input  bist_cmd_t   bist_cmd,
  output logic [3:0]  bist_fail
);

  localparam int STAGES = 7;                // issue, data, merge, age, raw, weight, sum

  typedef struct packed {
    logic [20:0] sxx;
    logic [20:0] syy;
    logic [21:0] sxy;
    logic [15:0] sx;
    logic [15:0] sy;
    logic [7:0]  sw;
    logic [6:0]  n;
    logic [9:0]  su;
    logic [9:0]  sv;
    logic [31:0] tlast;
  } sums_t;

  function automatic logic single(input logic [15:0] mask);
    single = (mask & (mask - 16'd1)) == 16'd0;
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // LOCAL RESET
  // The reset is registered once in the lane to cut its fanout from the port.
  logic lane_reset;

  always_ff @(posedge clk) begin
    lane_reset <= rst;
  end

  // CONFIGURATION
  logic [14:0] window;
  logic [2:0]  shift;

  always_ff @(posedge clk) begin
    window <= (cfg.window == 15'd0) ? 15'd1 : cfg.window;
    shift <= cfg.shift;
  end

  // TRACK STATE
  logic [3:0]  origin_x [16];
  logic [3:0]  origin_y [16];
  logic [1:0]  generation [16];
  logic [15:0] row_valid [16];
  logic [15:0] row_recent [16];

  // PIPELINE
  logic [STAGES-1:0] stage_job;
  logic [STAGES-1:0] stage_close;
  logic [3:0]        stage_track [STAGES];
  logic [3:0]        stage_u [STAGES];
  logic [3:0]        stage_v [STAGES];
  logic [31:0]       stage_ts [STAGES];
  logic [2:1]        stage_set_valid;       // row flags that the write-back will leave
  logic [2:1]        stage_set_recent;
  logic              merge_base;

  logic phase;
  logic clear_go;
  logic close_go;
  logic spare_valid;                        // second hand-off register full

  // ENTRY REGISTER
  logic        entry_valid;
  logic        entry_clear;
  logic [31:0] entry_ts;
  logic [3:0]  entry_x;
  logic [3:0]  entry_y;
  logic [15:0] entry_hits;
  logic [3:0]  entry_next;
  logic [15:0] entry_close;
  logic        entry_has_hit;
  logic        entry_last_hit;              // one hit left
  logic [1:0]  entry_sweep;
  logic [3:0]  entry_track;
  logic [1:0]  entry_gen;
  logic [3:0]  entry_ox;
  logic [3:0]  entry_oy;

  // ISSUE DECISION
  logic        issue_job;
  logic        issue_close;
  logic        entry_bare;                  // no job left to issue
  logic        clear_now;
  logic        entry_done;
  logic [15:0] hits_after;
  logic [15:0] close_wait;                  // closes handed over by finished entries
  logic [3:0]  close_track;
  logic [1:0]  sweep_now;

  // Jobs issue at every second edge only, so reads fall in even cycles and write-backs
  // in odd ones. A job waits while its track still has a close waiting, because its terms
  // belong to the next batch.
  assign issue_job = entry_valid && !entry_clear && entry_has_hit && phase && !close_wait[entry_next];
  assign entry_bare = entry_valid && !entry_clear && !entry_has_hit;
  assign clear_now = entry_valid && entry_clear && clear_go;

  assign hits_after = entry_hits & ~(16'd1 << entry_next);

  assign entry_done = (issue_job && entry_last_hit) || entry_bare || clear_now;

  assign lq_ready = !rst && !lane_reset && (!entry_valid || entry_done);

  // The sweep of an entry acts in its first cycle in the entry register, after every job of
  // earlier entries was issued. It does not wait for the entry's own issue, which keeps the
  // issue holds off the row flags.
  assign sweep_now = entry_valid ? entry_sweep : 2'd0;

  // CLOSE WAIT
  // An entry hands its closes over as soon as its last job issues, so a close never holds
  // the entry register while the hand-off registers are busy. Closes issue in the cycles
  // between job issues.
  assign close_track = lowest(close_wait);
  assign issue_close = !phase && (close_wait != 16'd0) && close_go;

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      close_wait <= '0;
    end else begin
      close_wait <= (close_wait & ~({15'd0, issue_close} << close_track))
                  | (entry_done ? entry_close : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      entry_valid <= 1'b0;
    end else if (lq_valid && lq_ready) begin
      entry_valid <= 1'b1;
    end else if (entry_done) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lq_valid && lq_ready) begin
      entry_clear <= lq_entry.is_clear;
      entry_ts <= lq_entry.ts;
      entry_x <= lq_entry.x[3:0];
      entry_y <= lq_entry.y[3:0];
      entry_hits <= lq_entry.is_clear ? 16'd0 : lq_entry.hit;
      entry_next <= lowest(lq_entry.hit);
      entry_close <= lq_entry.is_clear ? 16'd0 : lq_entry.close;
      entry_has_hit <= !lq_entry.is_clear && (lq_entry.hit != 16'd0);
      entry_last_hit <= single(lq_entry.hit);
      entry_sweep <= lq_entry.is_clear ? 2'd0 : lq_entry.sweep;
      entry_track <= lq_entry.trk;
      entry_gen <= lq_entry.gen;
      entry_ox <= lq_entry.ox[3:0];
      entry_oy <= lq_entry.oy[3:0];
    end else begin
      if (issue_job) begin
        entry_hits <= hits_after;
        entry_next <= lowest(hits_after);
        entry_has_hit <= !entry_last_hit;
        entry_last_hit <= single(hits_after);
      end
      entry_sweep <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // JOB COORDINATES
  logic [3:0] issue_u;
  logic [3:0] issue_v;

  assign issue_u = entry_x - origin_x[entry_next];
  assign issue_v = entry_y - origin_y[entry_next];

  // ORIGINS AND GENERATIONS
  always_ff @(posedge clk) begin
    if (clear_now) begin
      origin_x[entry_track] <= entry_ox;
      origin_y[entry_track] <= entry_oy;
      generation[entry_track] <= entry_gen;
    end
  end

  // PIPELINE ADVANCE
  function automatic logic [1:0] swept(input logic [1:0] code, input logic set_valid, input logic set_recent);
    if (code[1]) begin
      swept = 2'b00;
    end else if (code[0]) begin
      swept = {set_valid && set_recent, 1'b0};
    end else begin
      swept = {set_valid, set_recent};
    end
  endfunction

  logic [1:0] swept_data;
  logic [1:0] swept_merge;

  assign swept_data = swept(sweep_now, 1'b1, 1'b1);
  assign swept_merge = swept(sweep_now, stage_set_valid[1], stage_set_recent[1]);

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      stage_job <= '0;
      stage_close <= '0;
    end else begin
      stage_job <= {stage_job[STAGES-2:0], issue_job};
      stage_close <= {stage_close[STAGES-2:0], issue_close};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_job) begin
      stage_track[0] <= entry_next;
    end else begin
      stage_track[0] <= close_track;
    end
    stage_u[0] <= issue_u;
    stage_v[0] <= issue_v;
    stage_ts[0] <= entry_ts;
    for (int s = 1; s < STAGES; s++) begin
      stage_track[s] <= stage_track[s-1];
      stage_u[s] <= stage_u[s-1];
      stage_v[s] <= stage_v[s-1];
      stage_ts[s] <= stage_ts[s-1];
    end
    {stage_set_valid[1], stage_set_recent[1]} <= swept_data;
    {stage_set_valid[2], stage_set_recent[2]} <= swept_merge;
  end

  // ROW FLAGS
  // A write-back that meets a sweep at one edge belongs to an earlier entry, so the flags
  // take the write-back first. Sweeps that come while a job is in flight already shaped
  // the flags it writes.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      for (int r = 0; r < 16; r++) begin
        logic [1:0] flags;
        flags = {row_valid[t][r], row_recent[t][r]};
        if (stage_job[2] && int'(stage_track[2]) == t && int'(stage_v[2]) == r) begin
          flags = {stage_set_valid[2], stage_set_recent[2]};
        end
        flags = swept(sweep_now, flags[1], flags[0]);
        if (lane_reset || (clear_now && int'(entry_track) == t)) begin
          flags = 2'b00;
        end
        {row_valid[t][r], row_recent[t][r]} <= flags;
      end
    end
  end

  // HAZARD COMPARE
  logic [15:0] issue_rows;
  logic [2:0]  issue_flags;
  logic [15:0] fwd_ts;
  logic [3:0]  fwd_neighbour;
  logic [3:0]  neighbour_valid;
  logic        fwd_write;
  logic [3:0]  fwd_col;
  logic [15:0] pixel_valid;
  logic        base;

  assign issue_rows = row_valid[stage_track[0]];
  assign issue_flags[0] = (stage_v[0] != 4'd0) && issue_rows[stage_v[0] - 4'd1];
  assign issue_flags[1] = issue_rows[stage_v[0]];
  assign issue_flags[2] = (stage_v[0] != 4'd15) && issue_rows[stage_v[0] + 4'd1];

  eft_hazard u_hazard (
    .clk             (clk),
    .rst             (lane_reset),
    .new_job         (stage_job[0]),
    .new_track       (stage_track[0]),
    .new_u           (stage_u[0]),
    .new_v           (stage_v[0]),
    .new_flags       (issue_flags),
    .old_job         (stage_job[2]),
    .old_track       (stage_track[2]),
    .old_u           (stage_u[2]),
    .old_v           (stage_v[2]),
    .old_ts          (stage_ts[2][15:0]),
    .old_base        (merge_base),
    .old_set_valid   (stage_set_valid[2]),
    .fwd_ts          (fwd_ts),
    .fwd_neighbour   (fwd_neighbour),
    .neighbour_valid (neighbour_valid),
    .fwd_write       (fwd_write),
    .fwd_col         (fwd_col),
    .pixel_valid     (pixel_valid),
    .base            (base),
    .busy            ((stage_job != '0) || (stage_close != '0) || (close_wait != '0)),
    .close_flight    (stage_close),
    .handoff_used    ({spare_valid, bt_valid}),
    .clear_go        (clear_go),
    .close_go        (close_go),
    .close_held      (close_held)
  );

  always_ff @(posedge clk) begin
    merge_base <= base;
  end

  // BANK CONTROL
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [5:0]   bank_addr [4];
  logic [255:0] bank_rdata [4];
  logic [255:0] bank_wdata [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic       read;
      logic [1:0] quarter;
      logic       write;
      offset = 2'(b) - issue_v[1:0];
      read = issue_job && ((offset == 2'd0)
                        || (offset == 2'd1 && issue_v != 4'd15)
                        || (offset == 2'd3 && issue_v != 4'd0));
      case (offset)
        2'd1: quarter = 2'((issue_v + 4'd1) >> 2);
        2'd3: quarter = 2'((issue_v - 4'd1) >> 2);
        default: quarter = issue_v[3:2];
      endcase
      write = stage_job[2] && (int'(stage_v[2][1:0]) == b);
      if (lane_reset) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= read || write;
        bank_we[b] <= write;
      end
      if (write) begin
        bank_addr[b] <= {stage_track[2], stage_v[2][3:2]};
      end else if (read) begin
        bank_addr[b] <= {entry_next, quarter};
      end
    end
  end

  // TIME-SURFACE BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    eft_sram_sp64x256 #(.BIST_LIMIT(64)) u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_ce[b]),
      .we        (bank_we[b]),
      .addr      (bank_addr[b]),
      .wdata     (bank_wdata[b]),
      .rdata     (bank_rdata[b]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[b])
    );
  end

  // NEIGHBOUR PIXELS
  // Each bank picks its own pixels, so only 16-bit values cross between banks.
  // Column selects are registered in the issue cycle, so only the macro output path
  // remains in the data cycle.
  logic [1:0]  bank_mid;
  logic [1:0]  bank_down;
  logic [1:0]  bank_up;
  logic [3:0]  col_centre [4];
  logic [3:0]  col_right;
  logic [15:0] pick_centre [4];
  logic [15:0] pick_right [4];

  assign bank_mid = stage_v[1][1:0];
  assign bank_down = stage_v[1][1:0] - 2'd1;
  assign bank_up = stage_v[1][1:0] + 2'd1;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      col_centre[b] <= (2'(b) == stage_v[0][1:0]) ? stage_u[0] - 4'd1 : stage_u[0];
    end
    col_right <= stage_u[0] + 4'd1;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_centre[b] = bank_rdata[b][16*col_centre[b] +: 16];
      pick_right[b] = bank_rdata[b][16*col_right +: 16];
    end
  end

  logic [15:0] pixel_left;
  logic [15:0] pixel_right;
  logic [15:0] pixel_down;
  logic [15:0] pixel_up;
  logic [3:0]  merge_valid;
  logic [15:0] merge_pixels;

  always_ff @(posedge clk) begin
    pixel_left <= fwd_neighbour[0] ? fwd_ts : pick_centre[bank_mid];
    pixel_right <= fwd_neighbour[1] ? fwd_ts : pick_right[bank_mid];
    pixel_down <= fwd_neighbour[2] ? fwd_ts : pick_centre[bank_down];
    pixel_up <= fwd_neighbour[3] ? fwd_ts : pick_centre[bank_up];
    merge_valid <= neighbour_valid;
    merge_pixels <= pixel_valid;
  end

  // WRITE REGISTERS
  // Row v is captured with the new pixel and the forwarded pixel in the data cycle, and
  // scrubbed in place one cycle later, just before the write-back cycle. A pixel is fresh
  // when it lies in the cyclic range (ts - W, ts], so the scrub needs two compares against
  // bounds that each bank keeps for itself instead of a subtract per pixel.
  logic [15:0] fresh_floor;
  logic        fresh_wraps;

  always_ff @(posedge clk) begin
    fresh_floor <= stage_ts[0][15:0] - {1'b0, window};
    fresh_wraps <= stage_ts[0][15:0] < {1'b0, window};
  end

  for (genvar b = 0; b < 4; b++) begin : g_write
    logic [255:0] row;
    logic         capture;
    logic         scrub;
    logic [15:0]  stamp;
    logic [15:0]  floor;
    logic         wraps;

    assign capture = stage_job[1] && (bank_mid == 2'(b));
    assign scrub = stage_job[2] && (stage_v[2][1:0] == 2'(b));
    assign bank_wdata[b] = row;

    always_ff @(posedge clk) begin
      if (capture) begin
        stamp <= stage_ts[1][15:0];
        floor <= fresh_floor;
        wraps <= fresh_wraps;
      end
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < 16; c++) begin
        logic above;
        logic below;
        logic keep;
        above = row[16*c +: 16] > floor;
        below = row[16*c +: 16] <= stamp;
        keep = merge_pixels[c] && (wraps ? (above || below) : (above && below));
        if (capture) begin
          if (c == int'(stage_u[1])) begin
            row[16*c +: 16] <= stage_ts[1][15:0];
          end else if (fwd_write && c == int'(fwd_col)) begin
            row[16*c +: 16] <= fwd_ts;
          end else begin
            row[16*c +: 16] <= bank_rdata[b][16*c +: 16];
          end
        end else if (scrub && !keep) begin
          row[16*c +: 16] <= {~stamp[15], stamp[14:0]};
        end
      end
    end
  end

  // AGES
  logic [15:0] age_left;
  logic [15:0] age_right;
  logic [15:0] age_down;
  logic [15:0] age_up;
  logic [3:0]  age_valid;

  always_ff @(posedge clk) begin
    age_left <= stage_ts[2][15:0] - pixel_left;
    age_right <= stage_ts[2][15:0] - pixel_right;
    age_down <= stage_ts[2][15:0] - pixel_down;
    age_up <= stage_ts[2][15:0] - pixel_up;
    age_valid <= merge_valid;
  end

  // RAW GRADIENT
  function automatic logic signed [16:0] raw_gradient(input logic fresh_low, input logic fresh_high,
                                                      input logic [15:0] age_low, input logic [15:0] age_high);
    logic signed [16:0] low;
    logic signed [16:0] high;
    logic signed [16:0] difference;
    low = signed'({1'b0, age_low});
    high = signed'({1'b0, age_high});
    difference = low - high;
    if (fresh_low && fresh_high) begin
      raw_gradient = difference >>> 1;
    end else if (fresh_high) begin
      raw_gradient = -high;
    end else if (fresh_low) begin
      raw_gradient = low;
    end else begin
      raw_gradient = 17'sd0;
    end
  endfunction

  logic [3:0] fresh;

  assign fresh[0] = age_valid[0] && (age_left < {1'b0, window});
  assign fresh[1] = age_valid[1] && (age_right < {1'b0, window});
  assign fresh[2] = age_valid[2] && (age_down < {1'b0, window});
  assign fresh[3] = age_valid[3] && (age_up < {1'b0, window});

  logic signed [16:0] raw_x;
  logic signed [16:0] raw_y;
  logic [1:0]         mode_x;               // any side fresh, both sides fresh
  logic [1:0]         mode_y;

  always_ff @(posedge clk) begin
    raw_x <= raw_gradient(fresh[0], fresh[1], age_left, age_right);
    raw_y <= raw_gradient(fresh[2], fresh[3], age_down, age_up);
    mode_x <= {fresh[0] || fresh[1], fresh[0] && fresh[1]};
    mode_y <= {fresh[2] || fresh[3], fresh[2] && fresh[3]};
  end

  // SHIFT, CLAMP AND WEIGHT
  function automatic logic signed [7:0] clamp(input logic signed [16:0] value);
    if (value > 17'sd127) begin
      clamp = 8'sd127;
    end else if (value < -17'sd127) begin
      clamp = -8'sd127;
    end else begin
      clamp = value[7:0];
    end
  endfunction

  logic signed [7:0] grad_x;
  logic signed [7:0] grad_y;
  logic [1:0]        weight;

  always_ff @(posedge clk) begin
    grad_x <= clamp(raw_x >>> shift);
    grad_y <= clamp(raw_y >>> shift);
    if (!mode_x[1] || !mode_y[1]) begin
      weight <= 2'd0;
    end else if (mode_x[0] && mode_y[0]) begin
      weight <= 2'd2;
    end else begin
      weight <= 2'd1;
    end
  end

  // PRODUCTS
  logic signed [15:0] square_x;
  logic signed [15:0] square_y;
  logic signed [15:0] product_xy;
  logic [14:0]        term_xx;
  logic [14:0]        term_yy;
  logic signed [15:0] term_xy;
  logic signed [8:0]  term_x;
  logic signed [8:0]  term_y;
  logic [1:0]         term_w;

  assign square_x = grad_x * grad_x;
  assign square_y = grad_y * grad_y;
  assign product_xy = grad_x * grad_y;

  always_ff @(posedge clk) begin
    term_w <= weight;
    case (weight)
      2'd1: begin
        term_xx <= 15'(square_x);
        term_yy <= 15'(square_y);
        term_xy <= product_xy;
        term_x <= 9'(grad_x);
        term_y <= 9'(grad_y);
      end
      2'd2: begin
        term_xx <= 15'(square_x << 1);
        term_yy <= 15'(square_y << 1);
        term_xy <= product_xy <<< 1;
        term_x <= 9'(grad_x) <<< 1;
        term_y <= 9'(grad_y) <<< 1;
      end
      default: begin
        term_xx <= 15'd0;
        term_yy <= 15'd0;
        term_xy <= 16'sd0;
        term_x <= 9'sd0;
        term_y <= 9'sd0;
      end
    endcase
  end

  // ACCUMULATOR READ
  // Sums are read one cycle ahead of the add. Jobs of one track are at least two cycles apart, so the
  // only item one stage ahead on the same track is a close or the job just before a close.
  // An empty accumulator reads as zero, so resets, closes and clears only set its empty flag.
  sums_t       acc_value [16];
  logic [15:0] acc_empty;
  sums_t       acc_read;
  sums_t       acc_sum;

  always_ff @(posedge clk) begin
    if (stage_close[6] && stage_track[6] == stage_track[5]) begin
      acc_read <= '0;
    end else if (stage_job[6] && stage_track[6] == stage_track[5]) begin
      acc_read <= acc_sum;
    end else if (acc_empty[stage_track[5]]) begin
      acc_read <= '0;
    end else begin
      acc_read <= acc_value[stage_track[5]];
    end
  end

  // ACCUMULATOR ADD
  always_comb begin
    acc_sum.sxx = acc_read.sxx + 21'(term_xx);
    acc_sum.syy = acc_read.syy + 21'(term_yy);
    acc_sum.sxy = acc_read.sxy + 22'(term_xy);
    acc_sum.sx = acc_read.sx + 16'(term_x);
    acc_sum.sy = acc_read.sy + 16'(term_y);
    acc_sum.sw = acc_read.sw + 8'(term_w);
    acc_sum.n = acc_read.n + 7'd1;
    acc_sum.su = acc_read.su + 10'(stage_u[6]);
    acc_sum.sv = acc_read.sv + 10'(stage_v[6]);
    acc_sum.tlast = stage_ts[6];
  end

  // TRACK ACCUMULATORS
  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      if (lane_reset || (clear_now && int'(entry_track) == t)) begin
        acc_empty[t] <= 1'b1;
      end else if (int'(stage_track[6]) == t && stage_close[6]) begin
        acc_empty[t] <= 1'b1;
      end else if (int'(stage_track[6]) == t && stage_job[6]) begin
        acc_empty[t] <= 1'b0;
      end
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_track
    logic  enable;
    logic  gated_clk;
    sums_t value;

    assign enable = stage_job[6] && (stage_track[6] == 4'(t));

    eft_clk_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_mode),
      .clk_out (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= acc_sum;
    end

    assign acc_value[t] = value;
  end

  // HAND-OFF REGISTERS
  // A second register stands behind bt_data, so a close can follow another one closely
  // without waiting for the solver. bt_data loads only while it is empty, which keeps
  // bt_ready off the wide data mux at the cost of one cycle when the spare moves up. A clear
  // drops the batches of its track from both registers.
  batch_t closed;
  logic   closed_valid;
  batch_t spare;
  logic   spare_kept;

  always_comb begin
    closed.slot = SLOT_W'(LANE_ID * 16) + SLOT_W'(stage_track[6]);
    closed.gen = generation[stage_track[6]];
    closed.sxx = acc_read.sxx;
    closed.syy = acc_read.syy;
    closed.sxy = acc_read.sxy;
    closed.sx = acc_read.sx;
    closed.sy = acc_read.sy;
    closed.sw = acc_read.sw;
    closed.n = acc_read.n;
    closed.su = acc_read.su;
    closed.sv = acc_read.sv;
    closed.tlast = acc_read.tlast;
  end

  assign closed_valid = stage_close[6] && (acc_read.n != 7'd0);
  assign spare_kept = spare_valid && !(clear_now && spare.slot[3:0] == entry_track);

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      bt_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!bt_valid) begin
      bt_valid <= spare_kept || closed_valid;
      spare_valid <= spare_kept && closed_valid;
    end else begin
      bt_valid <= !bt_ready && !(clear_now && bt_data.slot[3:0] == entry_track);
      spare_valid <= spare_kept || closed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!bt_valid) begin
      bt_data <= spare_kept ? spare : closed;
    end
    if (closed_valid) begin
      spare <= closed;
    end
  end

  // ROW READ-MODIFY-WRITE WINDOW
  // Each read cycle stays open until a write-back retires the oldest open read, which must
  // be at most five cycles old. These flops only feed the assertions.
  logic       read_cycle;
  logic       write_cycle;
  logic [5:0] rmw_open;
  logic [4:0] rmw_left;

  assign read_cycle = (bank_ce & ~bank_we) != 4'd0;
  assign write_cycle = (bank_ce & bank_we) != 4'd0;

  always_comb begin
    logic found;
    rmw_left = rmw_open[4:0];
    found = 1'b0;
    for (int i = 4; i >= 0; i--) begin
      if (write_cycle && !found && rmw_open[i]) begin
        rmw_left[i] = 1'b0;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      rmw_open <= '0;
    end else begin
      rmw_open <= {rmw_left, read_cycle};
    end
  end

  // CHECK ENABLE
  // Checks start at the first reset, since every flop they read is unknown before it. The
  // mark is a byte rather than one flop so that a random power-up state in two-state
  // simulation almost never enables them early.
  localparam logic [7:0] RESET_MARK = 8'hA5;

  logic [7:0] reset_mark;
  logic       checks_off;

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      reset_mark <= RESET_MARK;
    end
  end

  assign checks_off = lane_reset || (reset_mark !== RESET_MARK);

  assert property (@(posedge clk) disable iff (checks_off) !rmw_open[5]);
  assert property (@(posedge clk) disable iff (checks_off) !(read_cycle && write_cycle));
  assert property (@(posedge clk) disable iff (checks_off) !write_cycle || rmw_open != 6'd0);
  assert property (@(posedge clk) disable iff (checks_off)
                   !entry_done || (entry_close & close_wait) == 16'd0);
  assert property (@(posedge clk) disable iff (checks_off) !(closed_valid && bt_valid && spare_valid));

endmodule
