// ============================================================================
// prof_gap.sv
// Idle cycles after a packet that was not held
// ============================================================================

module prof_gap (
  input logic         clk,
  input logic         rst_n,
  input logic [8:0]   prof_gate_count,
  input logic [1:0]   pkt_ready,
  input logic [15:0]  pkt_gate,
  input logic [1:0]   pkt_valid,
  input logic [127:0] pkt_data,
  input logic [1:0]   pkt_last,
  input logic         prof_tready
);

  logic        profile_done;
  logic [1:0]  pkt_take;
  logic [63:0] prof_tdata;
  logic        prof_tvalid;
  logic        prof_tlast;
  logic [7:0]  prof_tuser;

  rim_prof_out #(.NUM_ENGINES(2)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .prof_gate_count (prof_gate_count),
    .profile_done    (profile_done),
    .pkt_ready       (pkt_ready),
    .pkt_gate        (pkt_gate),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_last        (pkt_last),
    .pkt_take        (pkt_take),
    .prof_tdata      (prof_tdata),
    .prof_tvalid     (prof_tvalid),
    .prof_tlast      (prof_tlast),
    .prof_tuser      (prof_tuser),
    .prof_tready     (prof_tready)
  );

  // ---------------------------------------------------------------------------
  // Port rule
  // ---------------------------------------------------------------------------
  logic       held_valid       = 1'b0;
  logic       previous_at_once = 1'b0;
  logic [1:0] idle_due         = 2'd0;

  initial assume (!rst_n);

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid       <= 1'b0;
      previous_at_once <= 1'b0;
      idle_due         <= 2'd0;
    end else begin
      if (idle_due != 2'd0)
        idle_due <= idle_due - 2'd1;
      if (prof_tvalid && prof_tready) begin
        if (prof_tlast && previous_at_once && !held_valid)
          idle_due <= 2'd2;
        previous_at_once <= !held_valid;
      end
      held_valid <= prof_tvalid && !prof_tready;
    end
  end

  always @* begin
    if (rst_n && idle_due != 2'd0)
      assert (!prof_tvalid);
  end

endmodule
