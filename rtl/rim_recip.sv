// ============================================================================
// rim_recip.sv
// Pipelined table and Newton reciprocal
// ============================================================================

// A value of x below 1 is taken as 1. Outputs y and k belong to the x
// presented five edges earlier.
module rim_recip #(
  parameter int X_WIDTH = 23
) (
  input  logic                      clk,
  input  logic signed [X_WIDTH-1:0] x,
  output logic [22:0]               y,
  output logic [4:0]                k
);

  // ---------------------------------------------------------------------------
  // Normalisation into [2^22, 2^23)
  // ---------------------------------------------------------------------------
  // A positive x of X_WIDTH bits has its top bit at X_WIDTH-2 or below, so
  // the mantissa is always a left shift of x.
  logic [X_WIDTH-2:0] clamped;
  logic [4:0]         top_bit;
  logic [22:0]        mantissa_next;

  always_comb begin
    clamped = (x < X_WIDTH'(1)) ? (X_WIDTH-1)'(1) : x[X_WIDTH-2:0];
    top_bit = 5'd0;
    for (int bit_index = 0; bit_index < X_WIDTH - 1; bit_index++) begin
      if (clamped[bit_index]) begin
        top_bit = 5'(bit_index);
      end
    end
    mantissa_next = 23'(clamped) << (5'd22 - top_bit);
  end

  logic [22:0] mantissa;
  logic [4:0]  k_norm;

  always_ff @(posedge clk) begin
    mantissa <= mantissa_next;
    k_norm   <= top_bit;
  end

  // ---------------------------------------------------------------------------
  // Seed
  // ---------------------------------------------------------------------------
  logic [22:0] seed_value;
  logic [22:0] seed;
  logic [22:0] mantissa_seed;
  logic [4:0]  k_seed;

  rim_recip_table u_table (
    .index (mantissa[21:15]),
    .value (seed_value)
  );

  always_ff @(posedge clk) begin
    seed          <= seed_value;
    mantissa_seed <= mantissa;
    k_seed        <= k_norm;
  end

  // ---------------------------------------------------------------------------
  // Seed error m * y0 - 2^45
  // ---------------------------------------------------------------------------
  // The seed is within 1/257 of 2^45 / m, so the error lies in (-2^37, 2^37)
  // and the low 38 bits of the product give it exactly.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [47:0] error_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]        seed_error;
  logic [4:0]         k_error;

  rim_mult #(
    .A_WIDTH (24),
    .B_WIDTH (24)
  ) u_error (
    .clk     (clk),
    .a       ($signed({1'b0, mantissa_seed})),
    .b       ($signed({1'b0, seed})),
    .product (error_product)
  );

  always_ff @(posedge clk) begin
    seed_error <= seed;
    k_error    <= k_seed;
  end

  // ---------------------------------------------------------------------------
  // Newton step
  // ---------------------------------------------------------------------------
  // t = (2^46 - m*y0) >> 22 = 2^23 + delta, delta = floor(-error / 2^22),
  // so y = (y0 * t) >> 23 = y0 + floor(y0 * delta / 2^23). |delta| < 2^15.
  logic signed [16:0] delta;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [40:0] step_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]        seed_step;
  logic [4:0]         k_step;

  always_comb begin
    delta = 17'(signed'(~error_product[37:22])) + 17'(error_product[21:0] == 22'd0);
  end

  // delta is formed in front of the multiplier, so it is registered first
  logic signed [16:0] delta_q;
  logic [22:0]        seed_delta;
  logic [4:0]         k_delta;

  always_ff @(posedge clk) begin
    delta_q    <= delta;
    seed_delta <= seed_error;
    k_delta    <= k_error;
  end

  rim_mult #(
    .A_WIDTH (24),
    .B_WIDTH (17)
  ) u_step (
    .clk     (clk),
    .a       ($signed({1'b0, seed_delta})),
    .b       (delta_q),
    .product (step_product)
  );

  always_ff @(posedge clk) begin
    seed_step <= seed_delta;
    k_step    <= k_delta;
  end

  // ---------------------------------------------------------------------------
  // Sum and clamp
  // ---------------------------------------------------------------------------
  // Truncation leaves y just under 2^22 for the top 32 mantissas
  logic [22:0] sum;

  always_comb begin
    sum = seed_step + 23'(signed'(step_product[38:23]));
  end

  always_ff @(posedge clk) begin
    y <= sum[22] ? sum[22:0] : 23'h400000;
    k <= k_step;
  end

endmodule
