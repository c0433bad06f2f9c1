// Two-port 128x64 register file with its BIST collar.
module eft_sram_tp128x64
  import eft_pkg::*;
#(
  parameter int BIST_LIMIT = 128
) (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  input  bist_cmd_t   bist_cmd,
  output logic        bist_fail
);

  // BIST COMMAND
  // Registered once here so the broadcast from the controller is a single flop-to-flop path.
  bist_cmd_t bist;
  logic      bist_in_range;
  logic      bist_ren;
  logic      bist_wen;

  always_ff @(posedge clk) begin
    bist <= bist_cmd;
  end

  assign bist_in_range = {1'b0, bist.addr} < 8'(BIST_LIMIT);
  assign bist_ren = (bist.op == BIST_READ) && bist_in_range;
  assign bist_wen = (bist.op == BIST_WRITE) && bist_in_range;

  // MACRO INPUTS
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  always_comb begin
    if (bist.sel) begin
      macro_ren   = bist_ren;
      macro_raddr = bist.addr;
      macro_wen   = bist_wen;
      macro_waddr = bist.addr;
      macro_wdata = {64{bist.value}};
    end else begin
      macro_ren   = ren;
      macro_raddr = raddr;
      macro_wen   = wen;
      macro_waddr = waddr;
      macro_wdata = wdata;
    end
    if (test_mode) begin
      macro_ren = 1'b0;
      macro_wen = 1'b0;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  assign rdata = macro_rdata;

  // READ COMPARE
  logic check;
  logic expect_value;
  logic mismatch;

  always_ff @(posedge clk) begin
    check        <= bist.sel && bist_ren;
    expect_value <= bist.value;
  end

  assign mismatch = expect_value ? !(&macro_rdata) : |macro_rdata;

  always_ff @(posedge clk) begin
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
