// Clock select for static mode signals.
module eft_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The selects change only while both clocks are low, so a plain mux cannot cut a pulse.
  assign clk_out = sel ? clk1 : clk0;

endmodule
