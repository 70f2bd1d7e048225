// ============================================================================
// gate_cell_model.sv
// Behaviour of the engine clock gating cell for formal runs
// ============================================================================

// The enable is latched while the clock is low, as in the kit's cell.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
