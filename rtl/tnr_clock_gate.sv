module tnr_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  // the gate stays open during reset, so gated flops see clock edges while the reset is low
  // a simulation that starts with the internal reset already low has no reset edge otherwise
  assign open = enable | ~reset_n;

  sg13g2_slgcp_1 u_cell (
    .GCLK(gated_clk),
    .GATE(open),
    .CLK(clk),
    .SCE(test_enable)
  );

endmodule
