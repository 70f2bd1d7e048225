// ============================================================================
// rim_mult.sv
// Registered signed product
// ============================================================================

// The whole product is formed in one stage, so both operands must come
// straight from registers; product is valid one edge after them.
module rim_mult #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  always_ff @(posedge clk) begin
    product <= a * b;
  end

endmodule
