// ============================================================================
// sweep_proof.sv
// Sweep with the drain's loads, for the mutant proofs
// ============================================================================

// The drain starts a gate on an engine only while its load_ready is high and
// sends the two record beats on consecutive edges. The engine clock runs on
// both beats and whenever the sweep is not idle, and an idle sweep without a
// beat holds its state, so a free clock here covers the gated one. The data,
// the loading factor and result_take are free.
module sweep_proof (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_request,
  input  logic [319:0]       drain_data,
  input  logic [7:0]         drain_gate,
  input  logic [15:0]        cfg_loading,
  input  logic               result_take,
  output logic               load_ready,
  output logic               active,
  output logic               result_valid,
  output logic signed [22:0] sum_zero,
  output logic signed [22:0] sum_real [4],
  output logic signed [22:0] sum_imag [4],
  output logic signed [5:0]  exponent,
  output logic               flagged,
  output logic [7:0]         gate
);

  logic first_beat;
  logic second_beat;

  assign first_beat = load_request && load_ready && !second_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else begin
      second_beat <= first_beat;
    end
  end

  rim_sweep u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .drain_data   (drain_data),
    .drain_row    (second_beat),
    .drain_gate   (drain_gate),
    .drain_load   (first_beat || second_beat),
    .cfg_loading  (cfg_loading),
    .result_take  (result_take),
    .load_ready   (load_ready),
    .active       (active),
    .result_valid (result_valid),
    .sum_zero     (sum_zero),
    .sum_real     (sum_real),
    .sum_imag     (sum_imag),
    .exponent     (exponent),
    .flagged      (flagged),
    .gate         (gate)
  );

endmodule
