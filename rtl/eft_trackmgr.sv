// Track manager: slot states, seed and split placement, retire requests.
module eft_trackmgr
  import eft_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              seed_valid,
  input  logic [23:0]       seed_data,
  output logic              seed_pop,

  input  logic              host_retire_valid,
  input  logic [SLOT_W-1:0] host_retire_slot,

  input  logic              inact_valid,
  input  logic [SLOT_W-1:0] inact_slot,

  input  logic              note_valid,
  input  note_kind_t        note_kind,
  input  logic [SLOT_W-1:0] note_slot,

  input  logic              chg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  change_t           chg,              // generation unused here
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              cmd_valid,
  input  logic              cmd_ready,
  output cmd_t              cmd
);

  localparam int SLOTS = 16 * LANES;

  typedef enum logic [2:0] {
    IDLE,
    PICK,
    BOUNDS,
    COMPARE,
    OVERLAP,
    PLACE,
    SEND
  } state_t;

  typedef enum logic [1:0] {
    REQUEST_HOST,
    REQUEST_IDLE,
    REQUEST_SPLIT,
    REQUEST_SEED
  } request_t;

  state_t state;
  request_t  kind;
  logic   sent;

  assign sent = cmd_valid && cmd_ready;

  // SLOT STATES
  // busy runs from the seed command to the solver's NOTE_FREED, and retiring
  // marks a busy slot whose RETIRE command has gone out.
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] retiring;
  logic [SLOTS-1:0] busy_next;
  logic [SLOTS-1:0] retiring_next;
  logic [SLOTS-1:0] freed;

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      freed[t] = note_valid && (note_kind == NOTE_FREED) && (note_slot == SLOT_W'(t));
    end
  end

  logic placed;

  assign placed = sent && ((kind == REQUEST_SEED) || (kind == REQUEST_SPLIT));

  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      busy_next[t] = busy[t];
      retiring_next[t] = retiring[t];
      if (sent && (cmd.slot == SLOT_W'(t))) begin
        busy_next[t] = busy[t] || placed;
        retiring_next[t] = busy[t] && !placed;
      end
      if (freed[t]) begin
        busy_next[t] = 1'b0;
        retiring_next[t] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      retiring <= '0;
    end else begin
      busy <= busy_next;
      retiring <= retiring_next;
    end
  end

  // REQUEST BITMAPS
  // Retire requests live only while their slot is busy and not yet retiring,
  // so a request for a free or retiring slot is dropped.
  logic [SLOTS-1:0] host_request;
  logic [SLOTS-1:0] idle_request;
  logic [SLOTS-1:0] split_request;
  logic [SLOTS-1:0] split_taken;
  logic [SLOTS-1:0] live_next;

  assign live_next = busy_next & ~retiring_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_request <= '0;
      idle_request <= '0;
      split_request <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        host_request[t] <= (host_request[t] || (host_retire_valid && (host_retire_slot == SLOT_W'(t))))
                           && live_next[t];
        idle_request[t] <= (idle_request[t] || (inact_valid && (inact_slot == SLOT_W'(t))))
                           && live_next[t];
        split_request[t] <= ((split_request[t] && !split_taken[t])
                             || (note_valid && (note_kind == NOTE_SPLIT) && (note_slot == SLOT_W'(t))))
                            && busy_next[t];
      end
    end
  end

  // ORIGIN COPY
  // Our own seeds and splits enter the copy when they are sent, so the next
  // placement already sees them; the solver's changes follow later.
  logic [SLOTS-1:0] track_active;
  logic [11:0]      origin_x [SLOTS];
  logic [11:0]      origin_y [SLOTS];
  always_ff @(posedge clk) begin
    if (rst) begin
      track_active <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        if (placed && (cmd.slot == SLOT_W'(t))) begin
          track_active[t] <= 1'b1;
        end else if (chg_valid && (chg.slot == SLOT_W'(t))) begin
          track_active[t] <= chg.act;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < SLOTS; t++) begin
      if (placed && (cmd.slot == SLOT_W'(t))) begin
        origin_x[t] <= cmd.ox;
        origin_y[t] <= cmd.oy;
      end else if (chg_valid && (chg.slot == SLOT_W'(t))) begin
        origin_x[t] <= chg.ox;
        origin_y[t] <= chg.oy;
      end
    end
  end

  // REQUEST CHOICE
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    return bits & (~bits + SLOTS'(1));
  endfunction

  logic [SLOTS-1:0] choice;                  // picked slot, one-hot
  logic [SLOTS-1:0] choice_next;
  request_t            kind_next;
  logic             start;

  always_comb begin
    start = 1'b1;
    kind_next = REQUEST_SEED;
    choice_next = '0;
    if (host_request != '0) begin
      kind_next = REQUEST_HOST;
      choice_next = lowest(host_request);
    end else if (idle_request != '0) begin
      kind_next = REQUEST_IDLE;
      choice_next = lowest(idle_request);
    end else if (split_request != '0) begin
      kind_next = REQUEST_SPLIT;
      choice_next = lowest(split_request);
    end else if (!seed_valid) begin
      start = 1'b0;
    end
  end

  assign split_taken = (state == IDLE) && start && (kind_next == REQUEST_SPLIT) ? choice_next : '0;

  // CHOSEN SLOT AND TARGET ORIGIN
  logic [SLOT_W-1:0] choice_slot;
  logic [11:0]       parent_x;
  logic [11:0]       parent_y;
  logic              choice_live;
  logic [11:0]       seed_x;
  logic [11:0]       seed_y;

  always_comb begin
    choice_slot = '0;
    parent_x = '0;
    parent_y = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (choice[t]) begin
        choice_slot = choice_slot | SLOT_W'(t);
        parent_x = parent_x | origin_x[t];
        parent_y = parent_y | origin_y[t];
      end
    end
    choice_live = |(choice & busy & ~retiring);
  end

  function automatic logic [11:0] seed_origin(input logic [11:0] centre);
    if (centre < 12'd8) begin
      return '0;
    end else if (centre > 12'd4088) begin
      return 12'd4080;
    end else begin
      return centre - 12'd8;
    end
  endfunction

  assign seed_x = seed_origin(seed_data[11:0]);
  assign seed_y = seed_origin(seed_data[23:12]);

  // PLACEMENT
  // Patches overlap when both origin distances are below 16. The target's
  // neighbouring 16-pixel blocks are registered a cycle ahead (below and above,
  // with a ninth bit that no origin matches at the edges), so the slot compare
  // has no carry chain.
  function automatic logic close_by(input logic [11:0] target, input logic [8:0] below,
                                    input logic [8:0] above, input logic [11:0] origin);
    logic [8:0] block;
    block = {1'b0, origin[11:4]};
    return (block == {1'b0, target[11:4]})
           || ((block == below) && (target[3:0] < origin[3:0]))
           || ((block == above) && (origin[3:0] < target[3:0]));
  endfunction

  logic [11:0]      target_x;
  logic [11:0]      target_y;
  logic [8:0]       below_x;
  logic [8:0]       below_y;
  logic [8:0]       above_x;
  logic [8:0]       above_y;
  logic [LANES-1:0] exclude;                 // parent lane of a split
  logic [SLOTS-1:0] near;                    // active tracks whose patch overlaps the target
  logic [SLOTS-1:0] near_now;
  logic [LANES-1:0] lane_overlap;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] overlap_now;
  logic [LANES-1:0] free_now;

  // The slot compares and the lane reduction take one cycle each, because the
  // 64 comparator pairs behind the wide target fan-out fill a core cycle alone.
  always_comb begin
    for (int t = 0; t < SLOTS; t++) begin
      near_now[t] = track_active[t]
                    && close_by(target_x, below_x, above_x, origin_x[t])
                    && close_by(target_y, below_y, above_y, origin_y[t]);
    end
    for (int l = 0; l < LANES; l++) begin
      overlap_now[l] = |near[16*l +: 16];
      free_now[l] = !(&busy[16*l +: 16]);
    end
  end

  logic [LANES-1:0] lane_others;
  logic [LANES-1:0] lane_candidates;
  logic [LANES-1:0] lane_clear;
  logic [LANES-1:0] lane_pick;
  logic [15:0]      lane_slots;
  logic [15:0]      slot_pick;
  logic [SLOT_W-1:0] place_slot;

  always_comb begin
    lane_others = lane_free & ~exclude;
    lane_candidates = (lane_others != '0) ? lane_others : (lane_free & exclude);
    lane_clear = lane_candidates & ~lane_overlap;
    lane_pick = (lane_clear != '0) ? lane_clear : lane_candidates;
    lane_pick = lane_pick & (~lane_pick + LANES'(1));
    lane_slots = '0;
    place_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_pick[l]) begin
        lane_slots = lane_slots | ~busy[16*l +: 16];
        place_slot = place_slot | SLOT_W'(16 * l);
      end
    end
    slot_pick = lane_slots & (~lane_slots + 16'd1);
    for (int k = 0; k < 16; k++) begin
      if (slot_pick[k]) begin
        place_slot = place_slot | SLOT_W'(k);
      end
    end
  end

  // COMMAND SEQUENCE
  // cmd_valid is its own flop, equal to state SEND, to keep the state decode
  // off the cmd_ready paths into the slot tables.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cmd_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PICK;
          end
        end
        PICK: begin
          if (((kind == REQUEST_SEED) && seed_valid) || ((kind == REQUEST_SPLIT) && choice_live)) begin
            state <= BOUNDS;
          end else if (((kind == REQUEST_HOST) || (kind == REQUEST_IDLE)) && choice_live) begin
            state <= SEND;
            cmd_valid <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        BOUNDS: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= OVERLAP;
        end
        OVERLAP: begin
          state <= PLACE;
        end
        PLACE: begin
          state <= (lane_candidates != '0) ? SEND : IDLE;
          cmd_valid <= (lane_candidates != '0);
        end
        default: begin
          if (cmd_ready) begin
            state <= IDLE;
            cmd_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        kind <= kind_next;
        choice <= choice_next;
      end
      PICK: begin
        cmd.slot <= choice_slot;
        cmd.parent <= choice_slot;
        cmd.ox <= '0;
        cmd.oy <= '0;
        cmd.reason <= (kind == REQUEST_HOST) ? REASON_HOST : REASON_INACTIVITY;
        target_x <= (kind == REQUEST_SPLIT) ? parent_x : seed_x;
        target_y <= (kind == REQUEST_SPLIT) ? parent_y : seed_y;
        for (int l = 0; l < LANES; l++) begin
          exclude[l] <= (kind == REQUEST_SPLIT) && (choice_slot[SLOT_W-1:4] == (SLOT_W-4)'(l));
        end
        case (kind)
          REQUEST_SEED: cmd.op <= CMD_SEED;
          REQUEST_SPLIT: cmd.op <= CMD_SPLIT;
          default: cmd.op <= CMD_RETIRE;
        endcase
      end
      BOUNDS: begin
        below_x <= {1'b0, target_x[11:4]} - 9'd1;
        below_y <= {1'b0, target_y[11:4]} - 9'd1;
        above_x <= {1'b0, target_x[11:4]} + 9'd1;
        above_y <= {1'b0, target_y[11:4]} + 9'd1;
      end
      COMPARE: begin
        near <= near_now;
      end
      OVERLAP: begin
        lane_overlap <= overlap_now;
        lane_free <= free_now;
      end
      PLACE: begin
        cmd.slot <= place_slot;
        cmd.ox <= target_x;
        cmd.oy <= target_y;
        cmd.reason <= '0;
      end
      default: begin
      end
    endcase
  end

  // The head is popped in the cycle the solver takes its seed.
  assign seed_pop = sent && (kind == REQUEST_SEED) && seed_valid;

endmodule
