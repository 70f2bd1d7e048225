// ============================================================================
// buffer_proof.sv
// Gate engine harness of the packet gate proof
// ============================================================================

// The reset is low up to the first clk edge, so every register with a reset
// starts from it. Every input is free after that, and scan mode stays off.
module buffer_proof (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [319:0]       drain_data,
  input  logic               drain_row,
  input  logic [7:0]         drain_gate,
  input  logic               drain_load,
  input  logic [15:0]        cfg_loading,
  input  logic               phase_valid,
  input  logic [5:0]         phase_height,
  input  logic signed [11:0] phase_cosine [4],
  input  logic signed [11:0] phase_sine [4],
  input  logic               pkt_take
);

  logic run_started = 1'b0;

  always_ff @(posedge clk) begin
    run_started <= 1'b1;
  end

  always_comb begin
    if (!run_started) begin
      start_in_reset: assume (!rst_n);
    end
  end

  logic        load_ready;
  logic        busy;
  logic        pkt_ready;
  logic [7:0]  pkt_gate;
  logic        pkt_valid;
  logic [63:0] pkt_data;
  logic        pkt_last;

  rim_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .drain_data   (drain_data),
    .drain_row    (drain_row),
    .drain_gate   (drain_gate),
    .drain_load   (drain_load),
    .cfg_loading  (cfg_loading),
    .phase_valid  (phase_valid),
    .phase_height (phase_height),
    .phase_cosine (phase_cosine),
    .phase_sine   (phase_sine),
    .load_ready   (load_ready),
    .busy         (busy),
    .pkt_ready    (pkt_ready),
    .pkt_gate     (pkt_gate),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_last     (pkt_last),
    .pkt_take     (pkt_take)
  );

endmodule
