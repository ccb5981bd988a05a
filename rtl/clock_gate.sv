// ============================================================================
// clock_gate.sv: latch-based clock gate on the kit cell
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (clk_gated),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
