// March C- memory BIST controller for every macro of the block.
module eft_mbist
  import eft_pkg::*;
#(
  parameter int MACROS = 22
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              req,
  output bist_cmd_t         cmd,
  input  logic [MACROS-1:0] fail_in,
  output logic              active,
  output logic              rst_func,
  output logic              done,
  output logic [MACROS-1:0] fail
);

  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 6;          // command register, collar register, macro, compare, fail flop, margin

  logic rst;

  assign rst = !rst_n;

  // REQUEST EDGE
  // The synchronizer and the edge flop are never reset and keep following the request during
  // reset, so a request that is already high at reset release starts nothing.
  logic req_sync;
  logic req_last;
  logic start;

  eft_sync u_sync_req (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    req_last <= req_sync;
  end

  assign start = req_sync && !req_last;

  // MARCH SEQUENCE
  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [6:0] address;
  logic       second;                       // second operation of a read-write pair
  logic [2:0] drain_count;
  logic       descending;
  logic       two_ops;
  logic       last_address;
  logic       active_next;

  // Elements 3 and 4 run down, the others up. Elements 0 and 5 have a single operation.
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            done <= 1'b0;
          end
        end
        RUN: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 7'd1 : address + 7'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state <= DRAIN;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
            end
          end
        end
        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            done <= 1'b1;
            fail <= fail_in;
          end
        end
      endcase
    end
  end

  // SELECT AND COMMAND
  // The command's select is loaded with the next select value, so the collars, which register
  // the command once more, change sides at the same edge as the functional reset.
  bist_cmd_t cmd_next;

  always_comb begin
    active_next = active;
    if (rst) begin
      active_next = 1'b0;
    end else if (state == IDLE && start) begin
      active_next = 1'b1;
    end else if (state == DRAIN && drain_count == 3'(DRAIN_CYCLES - 1)) begin
      active_next = 1'b0;
    end

    cmd_next.sel = active_next;
    cmd_next.clear = rst || (state == IDLE && start);
    cmd_next.op = BIST_IDLE;
    cmd_next.addr = address;
    cmd_next.value = 1'b0;
    if (!rst && state == RUN) begin
      if (second || element == 3'd0) begin
        cmd_next.op = BIST_WRITE;
        cmd_next.value = (element == 3'd1) || (element == 3'd3);
      end else begin
        cmd_next.op = BIST_READ;
        cmd_next.value = (element == 3'd2) || (element == 3'd4);
      end
    end
  end

  always_ff @(posedge clk) begin
    active <= active_next;
    cmd <= cmd_next;
    rst_func <= (rst || active) && !test_mode;
  end

endmodule
