// ============================================================================
// rim_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module rim_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_second;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan mode takes the raw pin so that the tester controls every reset.
  assign rst_out_n = scan_mode ? rst_in_n : stage_second;

endmodule
