// ============================================================================
// rim_sweep_mult.sv
// Sweep multiplier with Q7.13 rounding and raw mode
// ============================================================================

// Operands are registered here. In rounding mode the result is
// sat(20, (a*b + 2^12) >> 13); in raw mode the low 36 product bits are kept
// for the reciprocal and the loading product. Raw mode skips the clamp, so
// the rounded result register holds bits 32:13 of the raw product and only
// the bits on either side of it have registers of their own.
module rim_sweep_mult (
  input  logic               clk,
  input  logic signed [20:0] a,
  input  logic signed [19:0] b,
  input  logic               raw,
  output logic signed [19:0] result_round,
  output logic        [35:0] result_raw
);

  logic signed [20:0] a_q;
  logic signed [19:0] b_q;
  logic               raw_q;
  logic               raw_part;

  // ---------------------------------------------------------------------------
  // Operand and partial product stages
  // ---------------------------------------------------------------------------
  logic signed [10:0] b_low;
  logic signed [9:0]  b_high;
  logic signed [31:0] part_low;
  logic signed [30:0] part_high;

  always_ff @(posedge clk) begin
    a_q   <= a;
    b_q   <= b;
    raw_q <= raw;
  end

  assign b_low  = $signed({1'b0, b_q[9:0]});
  assign b_high = b_q[19:10];

  always_ff @(posedge clk) begin
    part_low  <= a_q * b_low;
    part_high <= a_q * b_high;
    raw_part  <= raw_q;
  end

  // ---------------------------------------------------------------------------
  // Sum, rounding and saturation
  // ---------------------------------------------------------------------------
  logic signed [40:0] sum;
  logic signed [27:0] shifted;
  logic signed [19:0] saturated;
  logic        [2:0]  raw_high;
  logic        [12:0] raw_low;

  always_comb begin
    sum = 41'(part_low)
        + (41'(part_high) <<< 10)
        + (raw_part ? 41'sd0 : 41'sd4096);
    shifted = sum[40:13];
    if (raw_part) begin
      saturated = shifted[19:0];
    end else if (shifted > 28'sd524287) begin
      saturated = 20'sh7FFFF;
    end else if (shifted < -28'sd524288) begin
      saturated = -20'sh80000;
    end else begin
      saturated = shifted[19:0];
    end
  end

  always_ff @(posedge clk) begin
    result_round <= saturated;
    raw_high     <= sum[35:33];
    raw_low      <= sum[12:0];
  end

  assign result_raw = {raw_high, result_round, raw_low};

endmodule
