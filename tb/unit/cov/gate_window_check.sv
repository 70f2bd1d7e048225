// ============================================================================
// gate_window_check.sv
// Clock gate closed outside its load window
// ============================================================================

// window is formed by the bench for the cycle before each clk edge. At an
// edge outside it the gated clock must not rise and the registers behind the
// gate must keep their value.
module gate_window_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             window,
  input  logic             gated_clk,
  input  logic [WIDTH-1:0] registers
);

  logic in_reset;
  int   edges;

  assign in_reset = ~rst_n;

  initial begin
    edges = 0;
  end

  always @(posedge gated_clk) begin
    edges <= edges + 1;
  end

  gate_closed: assert property (
    @(posedge clk) disable iff (in_reset)
    !$past(window) |-> $stable(edges) && $stable(registers)
  );

endmodule
