// ============================================================================
// rim_sincos.sv
// Registered Q14 cosine and sine of a phase
// ============================================================================

module rim_sincos (
  input  logic               clk,
  // The table resolves 1024 steps of a turn, so phase[5:0] is dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [15:0] cos_out,
  output logic signed [15:0] sin_out
);

  logic [1:0]         quadrant;
  logic [14:0]        near_value;
  logic [14:0]        far_value;
  logic signed [15:0] near_signed;
  logic signed [15:0] far_signed;
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  assign quadrant = phase[15:14];

  rim_sin_table u_table (
    .index     (phase[13:6]),
    .sin_value (near_value),
    .cos_value (far_value)
  );

  assign near_signed = $signed({1'b0, near_value});
  assign far_signed  = $signed({1'b0, far_value});

  // Quadrant folding
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_next = far_signed;
        sin_next = near_signed;
      end
      2'd1: begin
        cos_next = -near_signed;
        sin_next = far_signed;
      end
      2'd2: begin
        cos_next = -far_signed;
        sin_next = -near_signed;
      end
      default: begin
        cos_next = near_signed;
        sin_next = -far_signed;
      end
    endcase
  end

  // Output register, no reset: a pure datapath stage
  always_ff @(posedge clk) begin
    cos_out <= cos_next;
    sin_out <= sin_next;
  end

endmodule
