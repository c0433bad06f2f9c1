// Stagger delay line for the shift clock groups.
module eft_clk_delay #(
  parameter int STAGES = 8
) (
  input  logic clk_in,
  output logic clk_out
);

  // Eight HB4xp67 stages give at least 270 ps at the fast corner (33.8 ps per stage at the
  // smallest slew and load of the FF table), which keeps the 200 ps stagger with margin.
  // The cells must stay dont_touch in synthesis and repair, and must keep the RVT flavour.
  logic [STAGES:0] tap;

  assign tap[0] = clk_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    HB4xp67_ASAP7_75t_R u_cell (
      .A (tap[i]),
      .Y (tap[i+1])
    );
  end

  assign clk_out = tap[STAGES];

endmodule
