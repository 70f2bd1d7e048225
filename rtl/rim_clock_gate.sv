// ============================================================================
// rim_clock_gate.sv
// Clock gate on the kit's scan gating cell
// ============================================================================

module rim_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk_in),
    .GCLK (clk_out)
  );

endmodule
