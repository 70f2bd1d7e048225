// ============================================================================
// rim_recip.sv
// Pipelined table and Newton reciprocal
// ============================================================================

// A value of x below 1 is taken as 1. Outputs y and k belong to the x
// presented three edges earlier.
module rim_recip #(
  parameter int X_WIDTH = 21
) (
  input  logic                      clk,
  input  logic signed [X_WIDTH-1:0] x,
  output logic [11:0]               y,
  output logic [4:0]                k
);

  // ---------------------------------------------------------------------------
  // Normalisation into [2^11, 2^12) and seed
  // ---------------------------------------------------------------------------
  logic [X_WIDTH-2:0]  clamped;
  logic [4:0]          top_bit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [X_WIDTH+9:0]  aligned;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]         mantissa_next;
  logic [11:0]         seed_value;

  always_comb begin
    clamped = (x < X_WIDTH'(1)) ? (X_WIDTH-1)'(1) : x[X_WIDTH-2:0];
    top_bit = 5'd0;
    for (int bit_index = 0; bit_index < X_WIDTH - 1; bit_index++) begin
      if (clamped[bit_index]) begin
        top_bit = 5'(bit_index);
      end
    end
    aligned       = {clamped, 11'd0} >> top_bit;
    mantissa_next = aligned[11:0];
  end

  rim_recip_table u_table (
    .index (mantissa_next[10:4]),
    .value (seed_value)
  );

  logic [11:0] mantissa;
  logic [11:0] seed;
  logic [4:0]  k_seed;

  always_ff @(posedge clk) begin
    mantissa <= mantissa_next;
    seed     <= seed_value;
    k_seed   <= top_bit;
  end

  // ---------------------------------------------------------------------------
  // Seed error m * y0 - 2^23
  // ---------------------------------------------------------------------------
  // Over every mantissa the error lies in [-2^15, 2^15), so the low 16 bits
  // of the product hold it exactly.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] error_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [4:0] error_high;
  logic              error_exact;
  logic [11:0]       seed_error;
  logic [4:0]        k_error;

  assign error_product = mantissa * seed;

  always_ff @(posedge clk) begin
    error_high  <= error_product[15:11];
    error_exact <= (error_product[10:0] == 11'd0);
    seed_error  <= seed;
    k_error     <= k_seed;
  end

  // ---------------------------------------------------------------------------
  // Newton step
  // ---------------------------------------------------------------------------
  // t = (2^24 - m*y0) >> 11 = 2^12 + ~error_high + error_exact, so
  // y = (y0 * t) >> 12 sums three partial terms. The increment enters the
  // product as one more row instead of an adder in front of it.
  logic signed [12:0] seed_signed;
  logic signed [4:0]  error_inverse;
  logic signed [17:0] correction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    seed_signed   = $signed({1'b0, seed_error});
    error_inverse = ~error_high;
    correction    = seed_signed * error_inverse;
    scaled        = (26'(seed_signed) <<< 12) + 26'(correction)
                  + (error_exact ? 26'(seed_signed) : 26'sd0);
  end

  // Over every mantissa y lies in [2^11, 2^12)
  always_ff @(posedge clk) begin
    y <= scaled[23:12];
    k <= k_error;
  end

endmodule
