// Latch-based clock gate built from the kit's integrated gating cell.
module eft_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (clk_out)
  );

endmodule
