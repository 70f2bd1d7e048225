// ============================================================================
// rim_sweep_mult.sv
// Sweep multiplier with Q9.18 rounding and raw mode
// ============================================================================

// Operands are registered here. In rounding mode the result is
// sat(28, (a*b + 2^17) >> 18); in raw mode the low 48 product bits are kept
// for the reciprocal and the loading product.
module rim_sweep_mult (
  input  logic               clk,
  input  logic signed [28:0] a,
  input  logic signed [27:0] b,
  input  logic               raw,
  output logic signed [27:0] result_round,
  output logic signed [47:0] result_raw
);

  logic signed [28:0] a_q;
  logic signed [27:0] b_q;
  logic               raw_q;
  logic               raw_part;

  // ---------------------------------------------------------------------------
  // Operand and partial product stages
  // ---------------------------------------------------------------------------
  logic signed [14:0] b_low;
  logic signed [13:0] b_high;
  logic signed [43:0] part_low;
  logic signed [42:0] part_high;

  always_ff @(posedge clk) begin
    a_q   <= a;
    b_q   <= b;
    raw_q <= raw;
  end

  assign b_low  = $signed({1'b0, b_q[13:0]});
  assign b_high = b_q[27:14];

  always_ff @(posedge clk) begin
    part_low  <= a_q * b_low;
    part_high <= a_q * b_high;
    raw_part  <= raw_q;
  end

  // ---------------------------------------------------------------------------
  // Sum, rounding and saturation
  // ---------------------------------------------------------------------------
  logic signed [57:0] sum;
  logic signed [39:0] shifted;
  logic signed [27:0] saturated;

  always_comb begin
    sum = 58'(part_low)
        + (58'(part_high) <<< 14)
        + (raw_part ? 58'sd0 : 58'sd131072);
    shifted = sum[57:18];
    if (shifted > 40'sd134217727) begin
      saturated = 28'sh7FFFFFF;
    end else if (shifted < -40'sd134217728) begin
      saturated = -28'sh8000000;
    end else begin
      saturated = shifted[27:0];
    end
  end

  always_ff @(posedge clk) begin
    result_round <= saturated;
    result_raw   <= sum[47:0];
  end

endmodule
