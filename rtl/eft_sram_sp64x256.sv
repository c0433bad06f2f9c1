// Single-port 64x256 SRAM with its BIST collar.
module eft_sram_sp64x256
  import eft_pkg::*;
#(
  parameter int BIST_LIMIT = 64
) (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  bist_cmd_t    bist_cmd,
  output logic         bist_fail
);

  // BIST COMMAND
  // Registered once here so the broadcast from the controller is a single flop-to-flop path.
  bist_cmd_t bist;
  logic      bist_in_range;
  logic      bist_ce;
  logic      bist_we;

  always_ff @(posedge clk) begin
    bist <= bist_cmd;
  end

  assign bist_in_range = {1'b0, bist.addr} < 8'(BIST_LIMIT);
  assign bist_ce = (bist.op != BIST_IDLE) && bist_in_range;
  assign bist_we = bist.op == BIST_WRITE;

  // MACRO INPUTS
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  always_comb begin
    if (bist.sel) begin
      macro_ce    = bist_ce;
      macro_we    = bist_we;
      macro_addr  = bist.addr[5:0];
      macro_wdata = {256{bist.value}};
    end else begin
      macro_ce    = ce;
      macro_we    = we;
      macro_addr  = addr;
      macro_wdata = wdata;
    end
    if (test_mode) begin
      macro_ce = 1'b0;
      macro_we = 1'b0;
    end
  end

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

  // READ COMPARE
  logic check;
  logic expect_value;
  logic mismatch;

  always_ff @(posedge clk) begin
    check        <= bist.sel && bist_ce && !bist_we;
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
