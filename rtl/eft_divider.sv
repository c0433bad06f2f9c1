// Radix-4 restoring divider with several copies started in turn.
module eft_divider #(
  parameter int COPIES = 3,
  parameter int HIGH_W = 38,
  parameter int DEN_W  = 24,
  parameter int QUOT_W = 16                 // even
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [HIGH_W-1:0] high,           // numerator >> QUOT_W
  input  logic [QUOT_W-1:0] low,            // numerator bits below
  input  logic [DEN_W-1:0]  den,
  output logic [QUOT_W-1:0] quotient,
  output logic              overflow        // quotient needs more than QUOT_W bits
);

  localparam int STEPS = QUOT_W / 2;
  localparam int STEP_W = $clog2(STEPS + 1);
  localparam int COPY_W = (COPIES > 1) ? $clog2(COPIES) : 1;
  localparam int WIDE_W = (HIGH_W > DEN_W) ? HIGH_W : DEN_W;

  logic [COPY_W-1:0] next_copy;

  logic [DEN_W-1:0]  remainder [COPIES];
  logic [QUOT_W-1:0] pending   [COPIES];    // numerator bits not yet shifted in
  logic [QUOT_W-1:0] digits    [COPIES];
  logic [DEN_W-1:0]  den_one   [COPIES];
  logic [DEN_W+1:0]  den_three [COPIES];
  logic [STEP_W-1:0] steps     [COPIES];
  logic [COPIES-1:0] done;
  logic [COPIES-1:0] too_big;

  // OVERFLOW CHECK AT LOAD
  logic [WIDE_W-1:0] high_wide;
  logic [WIDE_W-1:0] den_wide;
  logic              start_overflow;

  assign high_wide = WIDE_W'(high);
  assign den_wide = WIDE_W'(den);
  assign start_overflow = high_wide >= den_wide;

  // COPY POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      next_copy <= '0;
    end else if (start) begin
      if (32'(next_copy) == COPIES - 1) begin
        next_copy <= '0;
      end else begin
        next_copy <= next_copy + 1'b1;
      end
    end
  end

  // COPIES
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [DEN_W+1:0] partial;
    logic [DEN_W+2:0] minus_one;
    logic [DEN_W+2:0] minus_two;
    logic [DEN_W+2:0] minus_three;
    logic [1:0]       digit;
    logic [DEN_W-1:0] remainder_next;
    logic             load;

    assign load = start && (32'(next_copy) == c);
    assign partial = {remainder[c], pending[c][QUOT_W-1 -: 2]};
    assign minus_one = {1'b0, partial} - {3'b0, den_one[c]};
    assign minus_two = {1'b0, partial} - {2'b0, den_one[c], 1'b0};
    assign minus_three = {1'b0, partial} - {1'b0, den_three[c]};

    always_comb begin
      if (!minus_three[DEN_W+2]) begin
        digit = 2'd3;
        remainder_next = minus_three[DEN_W-1:0];
      end else if (!minus_two[DEN_W+2]) begin
        digit = 2'd2;
        remainder_next = minus_two[DEN_W-1:0];
      end else if (!minus_one[DEN_W+2]) begin
        digit = 2'd1;
        remainder_next = minus_one[DEN_W-1:0];
      end else begin
        digit = 2'd0;
        remainder_next = partial[DEN_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        steps[c] <= '0;
        done[c] <= 1'b0;
      end else begin
        done[c] <= (32'(steps[c]) == 1);
        if (load) begin
          steps[c] <= STEP_W'(STEPS);
        end else if (steps[c] != '0) begin
          steps[c] <= steps[c] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        remainder[c] <= high[DEN_W-1:0];
        pending[c] <= low;
        digits[c] <= '0;
        den_one[c] <= den;
        den_three[c] <= {1'b0, den, 1'b0} + {2'b0, den};
        too_big[c] <= start_overflow;
      end else if (steps[c] != '0) begin
        remainder[c] <= remainder_next;
        pending[c] <= {pending[c][QUOT_W-3:0], 2'b00};
        digits[c] <= {digits[c][QUOT_W-3:0], digit};
      end
    end
  end

  // RESULT OF THE COPY THAT FINISHED
  // The result is registered once more so that it leaves the divider from a flop, a cycle after the
  // last step, and the copy mux stays off the user's path.
  logic [QUOT_W-1:0] finished_quotient;
  logic              finished_overflow;

  always_comb begin
    finished_quotient = '0;
    finished_overflow = 1'b0;
    for (int c = 0; c < COPIES; c++) begin
      finished_quotient = finished_quotient | (digits[c] & {QUOT_W{done[c]}});
      finished_overflow = finished_overflow | (too_big[c] & done[c]);
    end
  end

  always_ff @(posedge clk) begin
    quotient <= finished_quotient;
    overflow <= finished_overflow;
  end

endmodule
