// IEEE 1149.1 test access port with IDCODE, BYPASS and memory BIST control.
module eft_tap #(
  parameter int MACROS = 22
) (
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              tdo_en,
  output logic              bist_req,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0EF7_0001;
  localparam int          STATUS_BITS  = MACROS + 1;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // CONTROLLER
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir;
  logic [3:0] ir_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  logic select_idcode;
  logic select_run;
  logic select_status;

  assign select_idcode = ir == IR_IDCODE;
  assign select_run = ir == IR_MBIST_RUN;
  assign select_status = ir == IR_MBIST_STATUS;

  // BIST STATUS FROM THE CORE
  // The fail bits rise and clear with done, and a core reset can clear both while done is still on its
  // way through the synchronizer. They are sampled once, at the first edge that sees the synchronized
  // done, and done reads 1 only three edges later, once the synchronizer shows that done was still high
  // an edge after that sample. A capture that shows done therefore shows the run's fail bits, and one
  // that does not shows none.
  logic              done_sync;
  logic [1:0]        done_age;
  logic              done_seen;
  logic [MACROS-1:0] fail_sample;

  eft_sync u_sync_done (
    .clk (tck),
    .rst (state == TEST_LOGIC_RESET),
    .d   (bist_done),
    .q   (done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_age <= '0;
      done_seen <= 1'b0;
      fail_sample <= '0;
    end else if (!done_sync) begin
      done_age <= '0;
      done_seen <= 1'b0;
      fail_sample <= '0;
    end else begin
      if (done_age == 2'd0) begin
        fail_sample <= bist_fail;
      end
      if (done_age != 2'd3) begin
        done_age <= done_age + 2'd1;
      end
      done_seen <= done_age == 2'd3;
    end
  end

  // DATA REGISTERS
  logic [31:0]            idcode_shift;
  logic                   bypass_shift;
  logic                   run_shift;
  logic [STATUS_BITS-1:0] status_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= '0;
      bypass_shift <= 1'b0;
      run_shift <= 1'b0;
      status_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
      run_shift <= bist_req;
      status_shift <= {fail_sample & {MACROS{done_seen}}, done_seen};
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass_shift <= tdi;
      run_shift <= tdi;
      status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
    end
  end

  // BIST REQUEST
  // A TAP reset, by trst_n or by TMS, lowers the request and so never starts a run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_req <= 1'b0;
    end else if (state == UPDATE_DR && select_run) begin
      bist_req <= run_shift;
    end
  end

  // TEST DATA OUTPUT
  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (select_idcode) begin
      tdo_next = idcode_shift[0];
    end else if (select_run) begin
      tdo_next = run_shift;
    end else if (select_status) begin
      tdo_next = status_shift[0];
    end else begin
      tdo_next = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= tdo_next;
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
