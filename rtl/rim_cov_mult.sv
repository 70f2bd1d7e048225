// ============================================================================
// rim_cov_mult.sv
// Covariance multiplier: operand and partial product stages
// ============================================================================

// The product is a_q * b_q = part_low + (part_mid << 8) + (part_high << 16).
// The caller adds the three parts in its own third stage, together with the
// parts of the other product of the same term, so the two products of a term
// share one carry-propagate adder.
module rim_cov_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  output logic signed [32:0] part_low,
  output logic signed [32:0] part_mid,
  output logic signed [31:0] part_high
);

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic signed [23:0] a_q;
  logic signed [23:0] b_q;

  // Reset keeps the idle multiplier at zero, so nothing toggles after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= 24'sd0;
      b_q <= 24'sd0;
    end else if (load) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic signed [8:0] b_low;
  logic signed [8:0] b_mid;
  logic signed [7:0] b_high;

  assign b_low  = $signed({1'b0, b_q[7:0]});
  assign b_mid  = $signed({1'b0, b_q[15:8]});
  assign b_high = b_q[23:16];

  always_ff @(posedge clk) begin
    part_low  <= a_q * b_low;
    part_mid  <= a_q * b_mid;
    part_high <= a_q * b_high;
  end

endmodule
