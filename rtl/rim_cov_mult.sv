// ============================================================================
// rim_cov_mult.sv
// Covariance squarer: operand pre-add and square stages
// ============================================================================

module rim_cov_mult (
  input  logic               clk,
  input  logic signed [23:0] x,
  input  logic signed [23:0] y,
  input  logic               subtract,
  output logic        [48:0] square
);

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  // No reset and no load enable: the caller gates clk to the edges whose
  // operand and square it reads.
  logic signed [24:0] operand_q;

  always_ff @(posedge clk) begin
    operand_q <= subtract ? 25'(x) - 25'(y) : 25'(x) + 25'(y);
  end

  // ---------------------------------------------------------------------------
  // Square register
  // ---------------------------------------------------------------------------

  // The square lies in 0..2^48, so it is exact modulo 2^49.
  logic signed [48:0] operand_wide;

  assign operand_wide = 49'(operand_q);

  always_ff @(posedge clk) begin
    square <= operand_wide * operand_wide;
  end

endmodule
