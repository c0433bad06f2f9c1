// Clock select for static mode signals, built from kit cells.
module eft_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // Kit cells keep the select visible to timing, so case analysis on sel cuts the other clock.
  // The selects change only while both clocks are low, so the mux cannot cut a pulse.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
