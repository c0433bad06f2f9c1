// Match stage: track table, patch compares, batch bookkeeping and lane dispatch.
module eft_match
  import eft_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                    cfg,     // lane and solver fields unused here
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                       ev_valid,
  output logic                       ev_ready,
  input  logic [56:0]                ev_data,

  input  logic                       chg_valid,
  input  change_t                    chg,

  output logic        [LANES-1:0]    lq_valid,
  input  logic        [LANES-1:0]    lq_ready,
  output lane_entry_t [LANES-1:0]    lq_entry,

  output logic                       inact_valid,
  output logic [SLOT_W-1:0]          inact_slot,
  output logic [16*LANES-1:0]        active_mask
);

  localparam int SLOTS = 16 * LANES;
  localparam int INDEX_W = $clog2(SLOTS);
  localparam int QUEUE = 4;

  typedef struct packed {
    logic        act;
    logic [1:0]  gen;
    logic [11:0] ox;
    logic [11:0] oy;
  } change_data_t;

  // CONFIGURATION COPY
  logic [6:0]  size_last;                    // clamped batch size minus one
  logic [23:0] batch_age;
  logic        age_on;
  logic [31:0] timeout;
  logic        timeout_on;
  logic [1:0]  pol_mode;

  always_ff @(posedge clk) begin
    if (cfg.batch_size < 7'd16) begin
      size_last <= 7'd15;
    end else if (cfg.batch_size > 7'd64) begin
      size_last <= 7'd63;
    end else begin
      size_last <= cfg.batch_size - 7'd1;
    end
    batch_age <= cfg.batch_age;
    age_on <= (cfg.batch_age != '0);
    timeout <= cfg.timeout;
    timeout_on <= (cfg.timeout != '0);
    pol_mode <= cfg.pol;
  end

  // PIPELINE CONTROL
  // Every stage up to dispatch moves together on advance, which falls only
  // when an entry must go to a full dispatch queue.
  logic advance;

  // PENDING CHANGES
  logic [SLOTS-1:0] pending;
  change_data_t     pending_data [SLOTS];
  logic [SLOTS-1:0] pick;                    // lowest pending slot, one-hot
  logic             pick_valid;
  logic             take_token;
  logic [SLOTS-1:0] pending_rest;
  logic [SLOTS-1:0] pick_stay;
  logic [SLOTS-1:0] pick_after;
  logic [SLOTS-1:0] pick_next;

  assign take_token = advance && pick_valid;

  // Both candidates are ready before advance settles.
  assign pending_rest = pending & ~pick;
  assign pick_stay = pending & (~pending + SLOTS'(1));
  assign pick_after = pending_rest & (~pending_rest + SLOTS'(1));

  assign pick_next = take_token ? pick_after : pick_stay;

  // The change is registered first, because the solver sits across the block.
  logic    change_valid;
  change_t change;

  always_ff @(posedge clk) begin
    if (rst) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= chg_valid;
    end
  end

  always_ff @(posedge clk) begin
    change <= chg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      pick <= '0;
      pick_valid <= 1'b0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        pending[t] <= (pending[t] && !(take_token && pick[t]))
                      || (change_valid && (change.slot == SLOT_W'(t)));
      end
      pick <= pick_next;
      pick_valid <= |pick_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < SLOTS; t++) begin
      if (change_valid && (change.slot == SLOT_W'(t))) begin
        pending_data[t] <= '{act: change.act, gen: change.gen, ox: change.ox, oy: change.oy};
      end
    end
  end

  change_data_t       token_data;
  logic [INDEX_W-1:0] token_slot;

  always_comb begin
    token_data = '0;
    token_slot = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (pick[t]) begin
        token_data = token_data | pending_data[t];
        token_slot = token_slot | INDEX_W'(t);
      end
    end
  end

  // STAGE 1: ITEM
  // A token carries its new origin in the x and y fields.
  logic               r1_valid;
  logic               r1_token;
  logic               r1_keep;               // event passes the polarity filter
  logic [31:0]        r1_ts;
  logic [11:0]        r1_x;
  logic [11:0]        r1_y;
  logic [8:0]         r1_x_less;             // x[11:4] - 1 with its borrow
  logic [8:0]         r1_y_less;
  logic [INDEX_W-1:0] r1_slot;
  logic               r1_act;
  logic [1:0]         r1_gen;

  logic take_event;

  assign take_event = advance && !pick_valid && ev_valid;
  assign ev_ready = advance && !pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= pick_valid || ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_token) begin
      r1_token <= 1'b1;
      r1_keep <= 1'b0;
      r1_x <= token_data.ox;
      r1_y <= token_data.oy;
      r1_slot <= token_slot;
      r1_act <= token_data.act;
      r1_gen <= token_data.gen;
    end else if (take_event) begin
      r1_token <= 1'b0;
      r1_keep <= (pol_mode == 2'd0) || (pol_mode == 2'd3) || (ev_data[56] == (pol_mode == 2'd1));
      r1_ts <= ev_data[31:0];
      r1_x <= ev_data[43:32];
      r1_y <= ev_data[55:44];
      r1_x_less <= {1'b0, ev_data[43:36]} - 9'd1;
      r1_y_less <= {1'b0, ev_data[55:48]} - 9'd1;
    end
  end

  // TRACK TABLE, COMPARE SIDE
  // A token writes the table while it sits in stage 1, so it follows every
  // earlier event and precedes every later one. The write repeats harmlessly
  // while the pipeline holds.
  logic [SLOTS-1:0] active;
  logic [11:0]      origin_x [SLOTS];
  logic [11:0]      origin_y [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else if (r1_valid && r1_token) begin
      active[r1_slot] <= r1_act;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid && r1_token) begin
      origin_x[r1_slot] <= r1_x;
      origin_y[r1_slot] <= r1_y;
    end
  end

  assign active_mask = active;

  // PATCH COMPARE, FIRST HALF
  // 0 <= x - ox <= 15 holds when the upper eight bits are equal and the low
  // nibble of x is not below that of ox, or when x[11:4] is one above and the
  // low nibble is below.
  logic [SLOTS-1:0] near_x;
  logic [SLOTS-1:0] near_y;

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      near_x[t] = active[t]
                  && (((r1_x[11:4] == origin_x[t][11:4]) && (r1_x[3:0] >= origin_x[t][3:0]))
                      || (!r1_x_less[8] && (r1_x_less[7:0] == origin_x[t][11:4])
                          && (r1_x[3:0] < origin_x[t][3:0])));
      near_y[t] = (((r1_y[11:4] == origin_y[t][11:4]) && (r1_y[3:0] >= origin_y[t][3:0]))
                   || (!r1_y_less[8] && (r1_y_less[7:0] == origin_y[t][11:4])
                       && (r1_y[3:0] < origin_y[t][3:0])));
    end
  end

  // SCAN POINTER
  // scan_next is the slot that the event in stage 1 will scan.
  logic [SLOTS-1:0]   scan_next;
  logic [INDEX_W-1:0] scan_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_next <= SLOTS'(1);
      scan_index <= '0;
    end else if (advance && r1_valid && !r1_token) begin
      scan_next <= {scan_next[SLOTS-2:0], scan_next[SLOTS-1]};
      scan_index <= (scan_index == INDEX_W'(SLOTS - 1)) ? '0 : scan_index + INDEX_W'(1);
    end
  end

  // BATCH STATE, DISPATCH SIDE
  logic [5:0]       count [SLOTS];           // events in the open batch
  logic [31:0]      first [SLOTS];
  logic [31:0]      last [SLOTS];
  logic [SLOTS-1:0] live;                    // active, in event order
  logic [SLOTS-1:0] reported;
  logic [31:0]      newest;

  // Stage 3 signals used ahead of their stage.
  logic               r3_valid;
  logic               r3_token;
  logic [31:0]        r3_ts;
  logic [SLOTS-1:0]   r3_hit;
  logic [SLOTS-1:0]   count_zero;
  logic [SLOTS-1:0]   first_write;

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      count_zero[t] = (count[t] == '0);
      first_write[t] = r3_hit[t] && count_zero[t];
    end
  end

  // FIRST TIMESTAMP PREFETCH
  // The age test needs first[] of the scanned slot two stages ahead of
  // dispatch. The read takes the write of the event now in dispatch; a write
  // by the event in stage 2 is caught there.
  logic [31:0] scan_first;

  always_comb begin
    scan_first = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (scan_next[t]) begin
        scan_first = scan_first | (first_write[t] ? r3_ts : first[t]);
      end
    end
  end

  // STAGE 2: HALF COMPARES
  logic               r2_valid;
  logic               r2_token;
  logic               r2_keep;
  logic [31:0]        r2_ts;
  logic [11:0]        r2_x;
  logic [11:0]        r2_y;
  logic [18:0]        r2_step_less;          // ts[31:13] - 1
  logic [INDEX_W-1:0] r2_slot;
  logic               r2_act;
  logic [1:0]         r2_gen;
  logic [SLOTS-1:0]   r2_near_x;
  logic [SLOTS-1:0]   r2_near_y;
  logic [SLOTS-1:0]   r2_scan;
  logic [INDEX_W-1:0] r2_scan_index;
  logic [31:0]        r2_first;
  logic [31:0]        r2_gap;                // ts minus that of the item ahead

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r2_token <= r1_token;
      r2_keep <= r1_keep;
      r2_ts <= r1_ts;
      r2_x <= r1_x;
      r2_y <= r1_y;
      r2_step_less <= r1_ts[31:13] - 19'd1;
      r2_slot <= r1_slot;
      r2_act <= r1_act;
      r2_gen <= r1_gen;
      r2_near_x <= near_x;
      r2_near_y <= near_y;
      r2_scan <= scan_next;
      r2_scan_index <= scan_index;
      r2_first <= scan_first;
      r2_gap <= r1_ts - r2_ts;
    end
  end

  // PATCH COMPARE, SECOND HALF
  logic [SLOTS-1:0] hit;
  logic [LANES-1:0] hit_lane;

  always_comb begin
    hit = r2_near_x & r2_near_y & {SLOTS{r2_valid && !r2_token && r2_keep}};
    for (int l = 0; l < LANES; l++) begin
      hit_lane[l] = |hit[16*l +: 16];
    end
  end

  // SWEEP CODE
  // newest as this event will see it: the event in dispatch moves it first.
  logic [18:0] step_seen;
  logic [1:0]  sweep;

  assign step_seen = (r3_valid && !r3_token) ? r3_ts[31:13] : newest[31:13];

  always_comb begin
    if (!r2_valid || r2_token || (r2_ts[31:13] == step_seen)) begin
      sweep = 2'd0;
    end else if (r2_step_less == step_seen) begin
      sweep = 2'd1;
    end else begin
      sweep = 2'd2;
    end
  end

  // AGE DIFFERENCES
  // Two candidates: against the prefetched first[], and against the event in
  // dispatch in case that event opens the scanned slot's batch. The item in
  // dispatch is the one that was in stage 2 a cycle earlier, so the second
  // difference is taken there, away from the heavily loaded r3_ts.
  logic [31:0] age_table;
  logic        first_ahead;

  assign age_table = r2_ts - r2_first;
  assign first_ahead = |(r2_scan & first_write);

  logic [LANES-1:0] scan_lane;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scan_lane[l] = |r2_scan[16*l +: 16];
    end
  end

  // STAGE 3: DISPATCH
  logic [11:0]        r3_x;
  logic [11:0]        r3_y;
  logic [INDEX_W-1:0] r3_slot;
  logic               r3_act;
  logic [1:0]         r3_gen;
  logic [LANES-1:0]   r3_hit_lane;
  logic [LANES-1:0]   r3_scan_lane;
  logic [LANES-1:0]   r3_token_lane;
  logic [LANES-1:0]   r3_need;               // lanes that may take an entry
  logic [1:0]         r3_sweep;
  logic [SLOTS-1:0]   r3_scan;
  logic [INDEX_W-1:0] r3_scan_index;
  logic [31:0]        r3_age_table;
  logic [31:0]        r3_age_ahead;
  logic               r3_first_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else if (advance) begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r3_token <= r2_token;
      r3_ts <= r2_ts;
      r3_x <= r2_x;
      r3_y <= r2_y;
      r3_slot <= r2_slot;
      r3_act <= r2_act;
      r3_gen <= r2_gen;
      r3_hit <= hit;
      r3_hit_lane <= hit_lane;
      r3_scan_lane <= scan_lane;
      for (int l = 0; l < LANES; l++) begin
        r3_token_lane[l] <= r2_valid && r2_token && (r2_slot[INDEX_W-1:4] == (INDEX_W-4)'(l));
      end
      r3_sweep <= sweep;
      for (int l = 0; l < LANES; l++) begin
        r3_need[l] <= r2_valid
                      && (hit_lane[l] || (sweep != 2'd0)
                          || (r2_token && (r2_slot[INDEX_W-1:4] == (INDEX_W-4)'(l)))
                          || (!r2_token && age_on && scan_lane[l]));
      end
      r3_scan <= r2_scan;
      r3_scan_index <= r2_scan_index;
      r3_age_table <= age_table;
      r3_age_ahead <= r2_gap;
      r3_first_ahead <= first_ahead;
    end
  end

  // BATCH CLOSE BY COUNT AND AGE
  logic [SLOTS-1:0] close;
  logic [SLOTS-1:0] token_hit;
  logic             scan_open;
  logic             age_reached;
  logic             age_close;
  logic             is_event;

  assign is_event = r3_valid && !r3_token;
  assign scan_open = |(r3_scan & ~count_zero);

  // diff >= age with a 24-bit age: any upper bit set, or the low bits compare.
  function automatic logic age_at_least(input logic [31:0] diff, input logic [23:0] limit);
    return (diff[31:24] != '0) || (diff[23:0] >= limit);
  endfunction

  assign age_reached = r3_first_ahead ? age_at_least(r3_age_ahead, batch_age)
                                      : age_at_least(r3_age_table, batch_age);
  assign age_close = is_event && age_on && scan_open && age_reached;

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      close[t] = (r3_hit[t] && (7'(count[t]) >= size_last)) || (r3_scan[t] && age_close);
      token_hit[t] = r3_valid && r3_token && (r3_slot == INDEX_W'(t));
    end
  end

  // QUEUE HOLD
  // The lanes that may need an entry are registered a stage early. The age
  // result is not known then, so the scanned slot's lane counts whenever the
  // age close is enabled. This keeps the hold, which fans out to every stage
  // register, off the compare paths.
  logic [LANES-1:0] queue_full;
  logic [LANES-1:0] push;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      push[l] = advance && r3_valid
                && (r3_hit_lane[l] || (r3_sweep != 2'd0) || r3_token_lane[l]
                    || (r3_scan_lane[l] && age_close));
    end
  end

  assign advance = !(|(r3_need & queue_full));

  // BATCH STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < SLOTS; t++) begin
        count[t] <= '0;
      end
    end else if (advance) begin
      for (int t = 0; t < SLOTS; t++) begin
        if (token_hit[t] || close[t]) begin
          count[t] <= '0;
        end else if (r3_hit[t]) begin
          count[t] <= count[t] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int t = 0; t < SLOTS; t++) begin
        if (first_write[t]) begin
          first[t] <= r3_ts;
        end
        if (token_hit[t]) begin
          last[t] <= newest;
        end else if (r3_hit[t]) begin
          last[t] <= r3_ts;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      newest <= '0;
    end else if (advance && r3_valid) begin
      if (r3_token) begin
        live[r3_slot] <= r3_act;
      end else begin
        newest <= r3_ts;
      end
    end
  end

  // DISPATCH QUEUES
  // Entry 0 is the head, so lq_entry comes straight from flops.
  lane_entry_t      queue [LANES][QUEUE];
  logic [2:0]       queue_count [LANES];
  logic [LANES-1:0] pop;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    lane_entry_t entry;
    logic [2:0]  fill;

    always_comb begin
      entry = '0;
      if (r3_token) begin
        entry.is_clear = 1'b1;
        entry.trk = r3_slot[3:0];
        entry.act = r3_act;
        entry.gen = r3_gen;
        entry.ox = r3_x;
        entry.oy = r3_y;
      end else begin
        entry.ts = r3_ts;
        entry.x = r3_x;
        entry.y = r3_y;
        entry.hit = r3_hit[16*l +: 16];
        entry.close = close[16*l +: 16];
        entry.sweep = r3_sweep;
      end
    end

    assign pop[l] = lq_valid[l] && lq_ready[l];
    assign fill = queue_count[l] - {2'd0, pop[l]};

    always_ff @(posedge clk) begin
      for (int k = 0; k < QUEUE; k++) begin
        if (push[l] && (fill == 3'(k))) begin
          queue[l][k] <= entry;
        end else if (pop[l] && (k < QUEUE - 1)) begin
          queue[l][k] <= queue[l][(k + 1) % QUEUE];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[l] <= '0;
        queue_full[l] <= 1'b0;
        lq_valid[l] <= 1'b0;
      end else begin
        queue_count[l] <= fill + {2'd0, push[l]};
        queue_full[l] <= (fill + {2'd0, push[l]}) == 3'(QUEUE);
        lq_valid[l] <= (fill != 3'd0) || push[l];
      end
    end

    assign lq_entry[l] = queue[l][0];
  end

  // INACTIVITY CHECK
  // The check runs two stages behind dispatch. A token that passes dispatch
  // meanwhile for the same slot is later in event order, so it cancels the
  // reported mark, but the report itself still goes out.
  logic               r4_valid;
  logic [31:0]        r4_ts;
  logic [31:0]        r4_last;
  logic [INDEX_W-1:0] r4_slot;
  logic               r5_valid;
  logic               r5_mark;
  logic [31:0]        r5_idle;
  logic [INDEX_W-1:0] r5_slot;
  logic               report;

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else begin
      r4_valid <= advance && is_event && |(r3_scan & live & ~reported & ~r3_hit);
      r5_valid <= r4_valid;
    end
  end

  logic [31:0] scan_last;

  always_comb begin
    scan_last = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (r3_scan[t]) begin
        scan_last = scan_last | last[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    r4_ts <= r3_ts;
    r4_slot <= r3_scan_index;
    r4_last <= scan_last;
    r5_idle <= r4_ts - r4_last;
    r5_slot <= r4_slot;
    r5_mark <= !(advance && r3_valid && r3_token && (r3_slot == r4_slot));
  end

  assign report = r5_valid && timeout_on && (r5_idle >= timeout);

  always_ff @(posedge clk) begin
    if (rst) begin
      reported <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        if (token_hit[t]) begin
          reported[t] <= 1'b0;
        end else if (report && r5_mark && (r5_slot == INDEX_W'(t))) begin
          reported[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inact_valid <= 1'b0;
      inact_slot <= '0;
    end else begin
      inact_valid <= report;
      if (report) begin
        inact_slot <= SLOT_W'(r5_slot);
      end
    end
  end

endmodule
