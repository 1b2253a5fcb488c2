// ===========================================================================
// seq_clock_gate.sv : regional clock gate with test enable
// ===========================================================================

module seq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // the latch opens while clk is low, so enable is taken before each edge
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
