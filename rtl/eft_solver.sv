// Gauss-Newton batch step and track commands on the track records.
module eft_solver
  import eft_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t                  cfg,
  // verilator lint_on UNUSEDSIGNAL

  input  logic   [LANES-1:0]       bt_valid,
  output logic   [LANES-1:0]       bt_ready,
  input  batch_t [LANES-1:0]       bt_data,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  cmd_t                     cmd,

  output logic                     word_valid,
  output logic [127:0]             word_data,
  input  logic                     word_pop,

  output logic                     chg_valid,
  output change_t                  chg,

  output logic                     note_valid,
  output note_kind_t               note_kind,
  output logic [SLOT_W-1:0]        note_slot,

  input  bist_cmd_t                bist_cmd,
  output logic [3:0]               bist_fail
);

  localparam int SLOTS = 16 * LANES;
  localparam int INDEX_W = $clog2(SLOTS);
  localparam int REQUESTERS = LANES + 1;
  localparam int REQUEST_W = $clog2(REQUESTERS);
  localparam int STAGES = 9;
  localparam int CREDITS = 8;                 // depth of the update FIFO

  localparam logic [1:0] ITEM_BATCH  = 2'd0;
  localparam logic [1:0] ITEM_SEED   = 2'd1;
  localparam logic [1:0] ITEM_SPLIT  = 2'd2;
  localparam logic [1:0] ITEM_RETIRE = 2'd3;

  typedef struct packed {
    logic [10:0] zero;
    logic        active;
    logic [31:0] tlast;
    logic [11:0] oy;
    logic [11:0] ox;
    logic [1:0]  gen;
    logic [11:0] res;
    logic [15:0] vy;
    logic [15:0] vx;
    logic [15:0] py;
    logic [15:0] px;
    logic [8:0]  sw;
    logic [16:0] sy;
    logic [16:0] sx;
    logic [22:0] sxy;
    logic [21:0] syy;
    logic [21:0] sxx;
  } record_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        zero;
    logic [1:0]  reason;
    logic [6:0]  slot;
    logic [1:0]  gen;
    logic [5:0]  count;
    logic [11:0] res;
    logic [15:0] vy;
    logic [15:0] vx;
    logic [15:0] py;
    logic [15:0] px;
    logic [31:0] tlast;
  } word_t;

  // Item state that travels with the step, one copy per four-cycle stage.
  typedef struct packed {
    logic              valid;
    logic [1:0]        kind;
    logic              live;                // makes a record change, else dropped
    logic [SLOT_W-1:0] slot;
    logic [15:0]       px;
    logic [15:0]       py;
    logic [31:0]       tlast;
    logic [5:0]        count;               // batch N - 1
    logic [1:0]        gen;
    logic [11:0]       ox;
    logic [11:0]       oy;
    logic [15:0]       vx;
    logic [15:0]       vy;
    logic [11:0]       res;
    logic [SLOT_W-1:0] extra;               // split parent or retire reason
    logic              det_positive;
    logic              negative_x;
    logic              negative_y;
    logic [16:0]       sx;
    logic [16:0]       sy;
    logic [8:0]        sw;
    logic              rebase;
    logic [11:0]       new_ox;
    logic [11:0]       new_oy;
  } context_t;

  // Q[n] = floor(65536 / n), index 0 stands for n = 64.
  function automatic logic [64*17-1:0] reciprocal_table();
    logic [64*17-1:0] table_bits;
    table_bits = '0;
    for (int n = 1; n <= 64; n++) begin
      table_bits[17*(n % 64) +: 17] = 17'(65536 / n);
    end
    return table_bits;
  endfunction

  localparam logic [64*17-1:0] RECIPROCAL = reciprocal_table();

  // Every item is accepted in phase 0 and each later step happens at a fixed phase, so the multipliers
  // and the divider copies can be shared between items without any scheduling. The record write and
  // the update word come 39 cycles after acceptance. A lane's next batch of the same slot can follow
  // 32 or 36 cycles after the first (see FOLLOWING BATCHES), any other item a cycle after the write.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ARBITRATION
  // The offered slots are registered in phase 2, and the busy look-up and the round-robin choice are
  // made in phase 3. In phase 0 the chosen requester only has to offer the same slot again, which
  // keeps the ready outputs a few gates away from their inputs. An item that appears after phase 2,
  // or a chosen one that is withdrawn, waits for the next round.
  logic [SLOTS-1:0]      busy;
  logic [3:0]            credit;
  logic [REQUESTERS-1:0] request;           // phase 3
  logic [REQUESTERS-1:0] choice;
  logic [REQUESTERS-1:0] chosen;            // registered choice
  logic [REQUESTERS-1:0] still_offered;
  logic [REQUESTERS-1:0] grant;
  logic [REQUEST_W-1:0]  last_grant;
  logic                  accept;
  logic [SLOT_W-1:0]     offered_slot [REQUESTERS];
  logic [SLOT_W-1:0]     looked_slot  [REQUESTERS];
  logic [REQUESTERS-1:0] looked_valid;
  logic [REQUESTERS-1:0] offered_valid;
  logic [LANES-1:0]      follow_ok;         // phase 3, the slot's newest item may take a follower
  logic [1:0]            followed;          // the items in ctx[7] and ctx[8] have a follower

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      offered_slot[l] = bt_data[l].slot;
      offered_valid[l] = bt_valid[l];
    end
    offered_slot[LANES] = cmd.slot;
    offered_valid[LANES] = cmd_valid;
    for (int r = 0; r < REQUESTERS; r++) begin
      still_offered[r] = offered_valid[r] && (offered_slot[r] == looked_slot[r]);
    end
  end

  // Requesters above the last grant go first, then the rest from the bottom.
  always_comb begin
    logic [REQUESTERS-1:0] above;
    logic [REQUESTERS-1:0] pool;
    logic found;
    for (int r = 0; r < REQUESTERS; r++) begin
      above[r] = request[r] && (r > int'(last_grant));
    end
    pool = (above != '0) ? above : request;
    choice = '0;
    found = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (!found && pool[r]) begin
        choice[r] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen <= '0;
    end else if (phase == 2'd3) begin
      chosen <= (credit != '0) ? choice : '0;
    end
  end

  assign grant = chosen & still_offered;
  assign accept = (phase == 2'd0) && (grant != '0);
  assign bt_ready = grant[LANES-1:0] & {LANES{phase == 2'd0}};
  assign cmd_ready = grant[LANES] && (phase == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= '0;
    end else if (accept) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (grant[r]) begin
          last_grant <= REQUEST_W'(r);
        end
      end
    end
  end

  // ACCEPTED ITEM
  logic              in_valid;
  logic [1:0]        in_kind;
  logic [SLOT_W-1:0] in_slot;
  logic [SLOT_W-1:0] in_slot_next;
  // verilator lint_off UNUSEDSIGNAL
  batch_t            in_batch;
  cmd_t              in_cmd;
  // verilator lint_on UNUSEDSIGNAL
  batch_t            chosen_batch;

  always_comb begin
    chosen_batch = '0;
    for (int l = 0; l < LANES; l++) begin
      chosen_batch = chosen_batch | (bt_data[l] & {$bits(batch_t){chosen[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      in_valid <= accept;
    end
  end

  assign in_slot_next = chosen[LANES] ? cmd.slot : chosen_batch.slot;

  // Loaded in every phase 0 from the registered choice, so accept does not reach the enables.
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      in_batch <= chosen_batch;
      in_cmd <= cmd;
      in_slot <= in_slot_next;
      if (chosen[LANES]) begin
        case (cmd.op)
          CMD_SEED:  in_kind <= ITEM_SEED;
          CMD_SPLIT: in_kind <= ITEM_SPLIT;
          default:   in_kind <= ITEM_RETIRE;
        endcase
      end else begin
        in_kind <= ITEM_BATCH;
      end
    end
  end

  // TRACK RECORDS
  logic              read_enable;
  logic [255:0]      read_data;
  logic              lower_write;
  logic [127:0]      lower_data;
  logic              upper_write;
  logic [127:0]      upper_data;
  logic [SLOT_W-1:0] final_slot;
  context_t          ctx [STAGES];

  assign read_enable = in_valid && (phase == 2'd1);

  for (genvar m = 0; m < 4; m++) begin : g_record
    logic              write_enable;
    logic [SLOT_W-1:0] write_address;
    logic [63:0]       write_data;

    if (m < 2) begin : g_lower
      assign write_enable = lower_write;
      assign write_address = ctx[0].slot;
      assign write_data = lower_data[64*m +: 64];
    end else begin : g_upper
      assign write_enable = upper_write;
      assign write_address = final_slot;
      assign write_data = upper_data[64*(m-2) +: 64];
    end

    eft_sram_tp128x64 #(.BIST_LIMIT(128)) u_record (
      .clk       (clk),
      .test_mode (test_mode),
      .ren       (read_enable),
      .raddr     (in_slot),
      .rdata     (read_data[64*m +: 64]),
      .wen       (write_enable),
      .waddr     (write_address),
      .wdata     (write_data),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[m])
    );
  end

  // RECORD CAPTURE AND CENTROID
  // verilator lint_off UNUSEDSIGNAL
  record_t     rec;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0] reciprocal;
  logic [18:0] centroid_x_low;              // Su times the reciprocal's lower 9 bits
  logic [17:0] centroid_x_high;
  logic [18:0] centroid_y_low;
  logic [17:0] centroid_y_high;
  logic [26:0] centroid_x;
  logic [26:0] centroid_y;

  // The macros are not cleared at reset. A slot reads as a zero record until its first record write
  // after reset, so every track starts from generation 0 and inactive.
  logic [SLOTS-1:0] written;
  logic             slot_written;

  // The reciprocal is looked up beside the batch in phase 0, so the multiply gets two cycles.
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      reciprocal <= RECIPROCAL[17*chosen_batch.n[5:0] +: 17];
    end
    if (phase == 2'd1) begin
      slot_written <= written[in_slot[INDEX_W-1:0]];
      centroid_x_low <= in_batch.su * reciprocal[8:0];
      centroid_x_high <= in_batch.su * reciprocal[16:9];
      centroid_y_low <= in_batch.sv * reciprocal[8:0];
      centroid_y_high <= in_batch.sv * reciprocal[16:9];
    end
    if (phase == 2'd2) begin
      rec <= record_t'(read_data & {256{slot_written}});
      centroid_x <= 27'(centroid_x_low) + {centroid_x_high, 9'b0};
      centroid_y <= 27'(centroid_y_low) + {centroid_y_high, 9'b0};
    end
  end

  // MERGE AND ITEM SET-UP
  context_t    prepared;
  logic [21:0] merged_sxx;
  logic [21:0] merged_syy;
  logic [22:0] merged_sxy;
  logic [21:0] sum_sxx;
  logic [21:0] sum_syy;
  logic [22:0] sum_sxy;

  always_comb begin
    prepared = '0;
    prepared.valid = in_valid;
    prepared.kind = in_kind;
    prepared.slot = in_slot;
    prepared.gen = rec.gen;
    sum_sxx = '0;
    sum_syy = '0;
    sum_sxy = '0;
    case (in_kind)
      ITEM_BATCH: begin
        prepared.live = rec.active && (rec.gen == in_batch.gen);
        sum_sxx = {1'b0, rec.sxx[21:1]} + {1'b0, in_batch.sxx};
        sum_syy = {1'b0, rec.syy[21:1]} + {1'b0, in_batch.syy};
        sum_sxy = 23'($signed(rec.sxy) >>> 1) + 23'($signed(in_batch.sxy));
        prepared.sx = 17'($signed(rec.sx) >>> 1) + 17'($signed(in_batch.sx));
        prepared.sy = 17'($signed(rec.sy) >>> 1) + 17'($signed(in_batch.sy));
        prepared.sw = {1'b0, rec.sw[8:1]} + {1'b0, in_batch.sw};
        prepared.px = {rec.ox, 4'b0} + 16'(centroid_x >> 12);
        prepared.py = {rec.oy, 4'b0} + 16'(centroid_y >> 12);
        prepared.tlast = in_batch.tlast;
        prepared.count = 6'(in_batch.n - 7'd1);
        prepared.ox = rec.ox;
        prepared.oy = rec.oy;
        prepared.vx = rec.vx;
        prepared.vy = rec.vy;
        prepared.res = rec.res;
      end
      ITEM_RETIRE: begin
        prepared.live = rec.active;
        prepared.px = rec.px;
        prepared.py = rec.py;
        prepared.tlast = rec.tlast;
        prepared.ox = rec.ox;
        prepared.oy = rec.oy;
        prepared.vx = rec.vx;
        prepared.vy = rec.vy;
        prepared.res = rec.res;
        prepared.extra = SLOT_W'(in_cmd.reason);
      end
      default: begin
        prepared.live = 1'b1;
        prepared.px = {in_cmd.ox, 4'b0} + 16'd128;
        prepared.py = {in_cmd.oy, 4'b0} + 16'd128;
        prepared.ox = in_cmd.ox;
        prepared.oy = in_cmd.oy;
        if (in_kind == ITEM_SPLIT) begin
          prepared.extra = in_cmd.parent;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      merged_sxx <= sum_sxx;
      merged_syy <= sum_syy;
      merged_sxy <= sum_sxy;
    end
  end

  // Sums, position and py[1:0] go to the lower two macros right away, the rest at the end. The slot
  // stays busy in between, so nobody reads the half-written record.
  logic follower_dropped;

  assign lower_write = (phase == 2'd0) && ctx[0].valid && ctx[0].live && (ctx[0].kind != ITEM_RETIRE)
                       && !follower_dropped;
  assign lower_data = {ctx[0].py[1:0], ctx[0].px, ctx[0].sw, ctx[0].sy, ctx[0].sx,
                       merged_sxy, merged_syy, merged_sxx};

  // SHARED MULTIPLIERS
  // Phase 3 det (straight from the merge), 0 nx and 1 ny of the newest item, phase 2 the dot product
  // of an older one.
  logic signed [22:0] first_a;
  logic signed [22:0] first_b;
  logic signed [22:0] second_a;
  logic signed [22:0] second_b;
  logic signed [15:0] vy_value;
  logic signed [15:0] vy_negated;

  always_ff @(posedge clk) begin
    case (phase)
      2'd3: begin
        first_a <= $signed({1'b0, sum_sxx});
        first_b <= $signed({1'b0, sum_syy});
        second_a <= $signed(sum_sxy);
        second_b <= $signed(sum_sxy);
      end
      2'd0: begin
        first_a <= $signed({1'b0, merged_syy});
        first_b <= 23'($signed(ctx[0].sx));
        second_a <= $signed(merged_sxy);
        second_b <= 23'($signed(ctx[0].sy));
      end
      2'd1: begin
        first_a <= $signed({1'b0, merged_sxx});
        first_b <= 23'($signed(ctx[0].sy));
        second_a <= $signed(merged_sxy);
        second_b <= 23'($signed(ctx[0].sx));
      end
      default: begin
        first_a <= 23'($signed(ctx[4].vx));
        first_b <= 23'($signed(ctx[4].sx));
        second_a <= 23'(vy_negated);
        second_b <= 23'($signed(ctx[4].sy));
      end
    endcase
  end

  // Each product is split on its second operand into four partial products of 6, 6, 6 and 5 bits,
  // because a 23 x 9 multiply already fills the cycle at the slow corner.
  logic signed [29:0] first_part [4];
  logic signed [29:0] second_part [4];
  logic signed [45:0] first_product;
  logic signed [45:0] second_product;
  logic signed [46:0] difference;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      first_part[k] <= first_a * $signed({1'b0, first_b[6*k +: 6]});
      second_part[k] <= second_a * $signed({1'b0, second_b[6*k +: 6]});
    end
    first_part[3] <= 30'(first_a * $signed(first_b[22:18]));
    second_part[3] <= 30'(second_a * $signed(second_b[22:18]));
  end

  always_ff @(posedge clk) begin
    first_product <= 46'(first_part[0]) + (46'(first_part[1]) <<< 6) + (46'(first_part[2]) <<< 12)
                     + (46'(first_part[3]) <<< 18);
    second_product <= 46'(second_part[0]) + (46'(second_part[1]) <<< 6) + (46'(second_part[2]) <<< 12)
                      + (46'(second_part[3]) <<< 18);
    difference <= 47'(first_product) - 47'(second_product);
  end

  // NORMALISATION
  // The difference register holds det in phase 3, nx in phase 0 and ny in phase 1.
  logic        det_positive;
  logic [4:0]  shift_low;                   // numerator bits 20:0
  logic [4:0]  shift_high;                  // numerator bits 41:21
  logic [4:0]  shift_divisor;
  logic [45:0] det_held;
  logic [30:0] divisor_coarse;              // det shifted by multiples of 8
  logic [23:0] divisor;
  logic [20:0] numerator_low;
  logic [20:0] numerator_high;
  logic [41:0] numerator_shifted;
  logic [41:0] numerator_abs;
  logic        numerator_negative;
  logic        negative_x_held;
  logic [4:0]  det_shift;

  always_comb begin
    int length;
    length = 0;
    for (int i = 0; i < 46; i++) begin
      if (difference[i]) begin
        length = i + 1;
      end
    end
    det_shift = (length > 24) ? 5'(length - 24) : 5'd0;
  end

  // The shift amount is held in three copies to split the select fan-out of the shifters. The
  // copies are equal on purpose and must not be merged. The divisor has two cycles and is shifted in
  // two steps.
  assign numerator_low = 21'($signed(difference[41:0]) >>> shift_low);
  assign numerator_high = 21'(($signed(difference[41:0]) >>> shift_high) >> 21);

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      det_positive <= !difference[46] && (difference != '0);
      shift_low <= det_shift;
      shift_high <= det_shift;
      shift_divisor <= det_shift;
      det_held <= difference[45:0];
    end
    if (phase == 2'd0) begin
      divisor_coarse <= 31'(det_held >> {shift_divisor[4:3], 3'b0});
    end
    if (phase == 2'd1) begin
      divisor <= 24'(divisor_coarse >> shift_divisor[2:0]);
    end
    if (phase == 2'd2) begin
      negative_x_held <= numerator_negative;
    end
    numerator_shifted <= {numerator_high, numerator_low};
    numerator_negative <= numerator_shifted[41];
    numerator_abs <= numerator_shifted[41] ? 42'(-numerator_shifted) : numerator_shifted;
  end

  // DIVISION
  logic [15:0] quotient_x;
  logic [15:0] quotient_y;
  logic        overflow_x;
  logic        overflow_y;

  eft_divider #(.COPIES(3), .HIGH_W(40), .DEN_W(24), .QUOT_W(16)) u_divide_x (
    .clk      (clk),
    .rst      (rst),
    .start    ((phase == 2'd2) && ctx[1].valid),
    .high     (numerator_abs[41:2]),
    .low      ({numerator_abs[1:0], 14'b0}),
    .den      (divisor),
    .quotient (quotient_x),
    .overflow (overflow_x)
  );

  eft_divider #(.COPIES(3), .HIGH_W(40), .DEN_W(24), .QUOT_W(16)) u_divide_y (
    .clk      (clk),
    .rst      (rst),
    .start    ((phase == 2'd3) && ctx[1].valid),
    .high     (numerator_abs[41:2]),
    .low      ({numerator_abs[1:0], 14'b0}),
    .den      (divisor),
    .quotient (quotient_y),
    .overflow (overflow_y)
  );

  // FLOW
  logic [14:0] magnitude_x;
  logic [14:0] magnitude_y;
  logic [15:0] solved_vx;
  logic [15:0] solved_vy;
  logic [15:0] solved_vy_negated;

  assign magnitude_x = (overflow_x || quotient_x[15]) ? 15'h7fff : quotient_x[14:0];
  assign magnitude_y = (overflow_y || quotient_y[15]) ? 15'h7fff : quotient_y[14:0];
  assign solved_vx = ctx[4].negative_x ? -{1'b0, magnitude_x} : {1'b0, magnitude_x};
  assign solved_vy = ctx[4].negative_y ? -{1'b0, magnitude_y} : {1'b0, magnitude_y};
  assign solved_vy_negated = ctx[4].negative_y ? {1'b0, magnitude_y} : -{1'b0, magnitude_y};

  // The dividers' results come from flops, vx in phase 0 and vy in phase 1. The dot product takes
  // both in phase 2.
  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      if ((ctx[4].kind == ITEM_BATCH) && ctx[4].det_positive) begin
        vy_value <= solved_vy;
        vy_negated <= solved_vy_negated;
      end else begin
        vy_value <= ctx[4].vy;
        vy_negated <= -ctx[4].vy;
      end
    end
  end

  // RESIDUAL
  logic [34:0] residual_numerator;
  logic [10:0] residual_divisor;
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] residual_signed;
  // verilator lint_on UNUSEDSIGNAL
  logic [34:0] residual_held;
  logic        residual_negative;
  logic [11:0] quotient_res;
  logic        overflow_res;

  assign residual_signed = {25'b0, ctx[5].sw, 14'b0} - 48'(difference);

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      residual_held <= residual_signed[34:0];
      residual_negative <= residual_signed[47];
      residual_divisor <= {ctx[5].sw, 2'b00};
    end
  end

  assign residual_numerator = residual_held & {35{!residual_negative}};

  // A zero divisor always overflows, which gives 4095 for Sw = 0.
  eft_divider #(.COPIES(2), .HIGH_W(23), .DEN_W(11), .QUOT_W(12)) u_divide_res (
    .clk      (clk),
    .rst      (rst),
    .start    ((phase == 2'd3) && ctx[5].valid),
    .high     (residual_numerator[34:12]),
    .low      (residual_numerator[11:0]),
    .den      (residual_divisor),
    .quotient (quotient_res),
    .overflow (overflow_res)
  );

  // DECISION
  // The residual goes into the last stage with the phase 3 shift, and the compares are taken from
  // there in phase 0, so neither the divider nor the thresholds reach the word path.
  logic        solved;
  logic [11:0] res_value;
  logic        last_solved;
  logic        retire_by_residual;
  logic        retire_check;
  logic        split_wanted;

  assign solved = (ctx[7].kind == ITEM_BATCH) && ctx[7].det_positive;
  assign res_value = !solved ? ctx[7].res : overflow_res ? 12'd4095 : quotient_res;
  assign last_solved = (ctx[8].kind == ITEM_BATCH) && ctx[8].det_positive;
  assign retire_check = last_solved && (cfg.resid_retire != '0) && (ctx[8].res >= cfg.resid_retire);

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      retire_by_residual <= retire_check;
      split_wanted <= last_solved && ((cfg.resid_retire == '0) || (ctx[8].res < cfg.resid_retire))
                      && (cfg.resid_split != '0) && (ctx[8].res >= cfg.resid_split);
    end
  end

  // RE-BASE CHECK
  logic signed [18:0] offset_x;
  logic signed [18:0] offset_y;
  logic signed [13:0] origin_x;
  logic signed [13:0] origin_y;
  logic [11:0]        clamped_x;
  logic [11:0]        clamped_y;
  logic               far_away;

  assign offset_x = $signed({3'b0, ctx[6].px}) - $signed({3'b0, ctx[6].ox, 4'b0}) - 19'sd128;
  assign offset_y = $signed({3'b0, ctx[6].py}) - $signed({3'b0, ctx[6].oy, 4'b0}) - 19'sd128;
  assign far_away = (offset_x > 19'sd32) || (offset_x < -19'sd32) || (offset_y > 19'sd32) || (offset_y < -19'sd32);
  assign origin_x = $signed({1'b0, 13'(({1'b0, ctx[6].px} + 17'd8) >> 4)}) - 14'sd8;
  assign origin_y = $signed({1'b0, 13'(({1'b0, ctx[6].py} + 17'd8) >> 4)}) - 14'sd8;
  assign clamped_x = (origin_x < 0) ? 12'd0 : (origin_x > 14'sd4080) ? 12'd4080 : origin_x[11:0];
  assign clamped_y = (origin_y < 0) ? 12'd0 : (origin_y > 14'sd4080) ? 12'd4080 : origin_y[11:0];

  // CONTEXT STAGES
  logic follower_in_stage;
  logic follower_in_merge;
  logic follower_kill;
  logic follower_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < STAGES; k++) begin
        ctx[k].valid <= 1'b0;
      end
    end else if (phase == 2'd3) begin
      ctx[0] <= prepared;
      for (int k = 1; k < STAGES; k++) begin
        ctx[k] <= ctx[k-1];
      end
      if (follower_in_merge) begin
        ctx[0].live <= prepared.live && !follower_kill;
        if (follower_update) begin
          ctx[0].vx <= ctx[8].vx;
          ctx[0].vy <= ctx[8].vy;
          ctx[0].res <= ctx[8].res;
        end
      end
      if (follower_in_stage) begin
        ctx[1].live <= ctx[0].live && !follower_kill;
        if (follower_update) begin
          ctx[1].vx <= ctx[8].vx;
          ctx[1].vy <= ctx[8].vy;
          ctx[1].res <= ctx[8].res;
        end
      end
      ctx[2].det_positive <= det_positive;
      ctx[2].negative_x <= negative_x_held;
      ctx[2].negative_y <= numerator_negative;
      ctx[5].vy <= vy_value;
      ctx[7].rebase <= far_away;
      ctx[7].new_ox <= clamped_x;
      ctx[7].new_oy <= clamped_y;
      ctx[8].res <= res_value;
    end
    if ((phase == 2'd0) && (ctx[4].kind == ITEM_BATCH) && ctx[4].det_positive) begin
      ctx[4].vx <= solved_vx;
    end
  end

  // END OF STEP
  // verilator lint_off UNUSEDSIGNAL
  context_t last;
  record_t  record_next;
  // verilator lint_on UNUSEDSIGNAL
  logic     finish;
  logic     commit;
  logic     moved;
  logic     retired;
  logic     changed;
  logic     active_next;
  logic [1:0]  gen_next;
  logic [11:0] ox_next;
  logic [11:0] oy_next;
  word_t    word;

  assign last = ctx[STAGES-1];
  assign finish = (phase == 2'd3) && last.valid;
  assign commit = finish && last.live;
  assign moved = (last.kind == ITEM_BATCH) && !retire_by_residual && last.rebase;
  assign retired = retire_by_residual || (last.kind == ITEM_RETIRE);
  assign changed = retired || moved || (last.kind == ITEM_SEED) || (last.kind == ITEM_SPLIT);
  assign active_next = !retired;
  assign gen_next = changed ? last.gen + 2'd1 : last.gen;
  assign ox_next = moved ? last.new_ox : last.ox;
  assign oy_next = moved ? last.new_oy : last.oy;

  always_comb begin
    record_next = '0;
    record_next.active = active_next;
    record_next.tlast = last.tlast;
    record_next.oy = oy_next;
    record_next.ox = ox_next;
    record_next.gen = gen_next;
    record_next.res = last.res;
    record_next.vy = last.vy;
    record_next.vx = last.vx;
    record_next.py = last.py;
    record_next.px = last.px;
  end

  assign upper_write = commit;
  assign upper_data = record_next[255:128];
  assign final_slot = last.slot;

  always_comb begin
    word = '0;
    case (last.kind)
      ITEM_BATCH:  word.kind = retire_by_residual ? KIND_RETIRE : KIND_UPDATE;
      ITEM_SEED:   word.kind = KIND_SEED;
      ITEM_SPLIT:  word.kind = KIND_SPLIT;
      default:     word.kind = KIND_RETIRE;
    endcase
    word.reason = (last.kind == ITEM_RETIRE) ? last.extra[1:0] : REASON_RESIDUAL;
    word.slot = last.slot;
    word.gen = gen_next;
    word.count = last.count;
    word.res = (last.kind == ITEM_SPLIT) ? 12'(last.extra) : last.res;
    word.vy = last.vy;
    word.vx = last.vx;
    word.py = last.py;
    word.px = last.px;
    word.tlast = last.tlast;
  end

  assign word_valid = commit;
  assign word_data = word;

  // CHANGES AND NOTICES
  always_ff @(posedge clk) begin
    if (rst) begin
      chg_valid <= 1'b0;
      note_valid <= 1'b0;
    end else begin
      chg_valid <= commit && changed;
      note_valid <= (finish && (last.kind == ITEM_RETIRE)) || (commit && (retire_by_residual || split_wanted));
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      chg.slot <= last.slot;
      chg.act <= active_next;
      chg.gen <= gen_next;
      chg.ox <= ox_next;
      chg.oy <= oy_next;
      note_kind <= split_wanted ? NOTE_SPLIT : NOTE_FREED;
      note_slot <= last.slot;
    end
  end

  // BUSY SLOTS
  // The busy bit clears with the last record write, so a new read of the slot sees the new record.
  // A slot is set busy in phase 1, from the registered slot. Nothing is accepted before the next
  // phase 0, so the later set is safe and keeps the grant off the busy decode.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      if (finish && !followed[1]) begin
        busy[last.slot[INDEX_W-1:0]] <= 1'b0;
      end
      if (in_valid && (phase == 2'd1)) begin
        busy[in_slot[INDEX_W-1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else if (commit) begin
      written[last.slot[INDEX_W-1:0]] <= 1'b1;
    end
  end

  // REQUEST LOOK-UP
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      request[r] = looked_valid[r] && (!busy[looked_slot[r][INDEX_W-1:0]]
                                       || (finish && !followed[1] && (last.slot == looked_slot[r])));
    end
    for (int l = 0; l < LANES; l++) begin
      request[l] = request[l] || (looked_valid[l] && follow_ok[l]);
    end
  end

  // FOLLOWING BATCHES
  // One slot closes a batch every 32 cycles in a saturated lane at the smallest batch, which is less
  // than the 40 cycles from acceptance to the record write. A lane's batch may therefore be accepted
  // while the slot's previous batch is in ctx[7] or ctx[8]. The follower reads the lower record,
  // written 4 cycles after its predecessor's acceptance, and the upper record as it was before the
  // predecessor. When the predecessor finishes, the follower is in ctx[0] or in the merge: it takes
  // the predecessor's vx, vy and res, or is dropped when the predecessor retired or moved the track,
  // since the lane closed it under the old generation. A follower in ctx[0] writes the lower record
  // while its predecessor is in ctx[8], so that write is held back under the same condition.
  // A command waiting for the slot goes first, so a loaded slot can still be retired or split.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      follow_ok[l] = !(looked_valid[LANES] && (looked_slot[LANES] == looked_slot[l]))
                     && ((ctx[6].valid && (ctx[6].kind == ITEM_BATCH) && (ctx[6].slot == looked_slot[l]))
                         || (ctx[7].valid && (ctx[7].kind == ITEM_BATCH) && !followed[0]
                             && (ctx[7].slot == looked_slot[l])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      followed <= '0;
    end else if (phase == 2'd3) begin
      followed <= {followed[0], 1'b0};
    end else if (accept && !chosen[LANES]) begin
      if (ctx[7].valid && (ctx[7].slot == in_slot_next)) begin
        followed[0] <= 1'b1;
      end
      if (ctx[8].valid && (ctx[8].slot == in_slot_next)) begin
        followed[1] <= 1'b1;
      end
    end
  end

  assign follower_kill = ctx[8].live && (retire_by_residual || ctx[8].rebase);
  assign follower_update = ctx[8].live && !retire_by_residual && !ctx[8].rebase;
  assign follower_in_stage = finish && followed[1] && ctx[0].valid && (ctx[0].slot == ctx[8].slot);
  assign follower_in_merge = finish && followed[1] && in_valid && (in_slot == ctx[8].slot);
  assign follower_dropped = followed[1] && ctx[8].valid && ctx[8].live && (retire_check || ctx[8].rebase)
                            && (ctx[0].slot == ctx[8].slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      looked_valid <= '0;
    end else if (phase == 2'd2) begin
      looked_valid <= offered_valid;
    end
    if (phase == 2'd2) begin
      looked_slot <= offered_slot;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 4'(CREDITS);
    end else begin
      credit <= credit - 4'(in_valid && (phase == 2'd1)) + 4'(word_pop) + 4'(finish && !last.live);
    end
  end

endmodule
