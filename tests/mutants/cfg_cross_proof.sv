// ============================================================================
// cfg_cross_proof.sv
// Crossing unit with its resets, for the mutant proofs
// ============================================================================

// A reset request is stretched until both clocks have ticked the
// specification's minimum reset length (50 clk and 8 ring_clk cycles) after
// it. The proof then sees every legal reset of either domain, alone or with
// the other, and no shorter one.
module proof_reset_hold (
  input  logic clk,
  input  logic ring_clk,
  input  logic request_n,
  output logic reset_n
);

  logic [5:0] core_count;
  logic [3:0] ring_count;

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      core_count <= 6'd0;
    end else if (core_count != 6'd50) begin
      core_count <= core_count + 6'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge request_n) begin
    if (!request_n) begin
      ring_count <= 4'd0;
    end else if (ring_count != 4'd8) begin
      ring_count <= ring_count + 4'd1;
    end
  end

  assign reset_n = request_n && core_count == 6'd50 && ring_count == 4'd8;

endmodule

// Resets as in rim_top: the core pin through u_rst_core and u_rst_cfg, the
// ring pin through u_rst_ring, functional mode
module cfg_cross_proof (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [8:0]  reg_gate_count,
  input  logic [6:0]  reg_coh_len,
  input  logic [79:0] reg_phase,
  input  logic [15:0] reg_scan_start,
  input  logic [15:0] reg_scan_step,
  input  logic [15:0] reg_loading,
  input  logic        commit_request,
  output logic        commit_busy,
  output logic [5:0]  status_word,
  input  logic        cfg_take_ok,
  input  logic        dwell_open,
  input  logic        drain_active,
  input  logic        refused_event,
  input  logic        overrun_event,
  input  logic        sat_event,
  output logic [8:0]  cfg_gate_count,
  output logic [6:0]  cfg_coh_len,
  output logic [79:0] cfg_phase,
  output logic [15:0] cfg_scan_start,
  output logic [15:0] cfg_scan_step,
  output logic [15:0] cfg_loading,
  output logic        cfg_valid,
  output logic        cfg_landed
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_pin_n;
  logic ring_pin_n;
  logic core_rst_n;
  logic rst_cfg_n;
  logic ring_core_rst_n;

  proof_reset_hold u_hold_core (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .request_n (rst_n),
    .reset_n   (core_pin_n)
  );

  proof_reset_hold u_hold_ring (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .request_n (ring_rst_n),
    .reset_n   (ring_pin_n)
  );

  rim_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (core_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  rim_reset_sync u_rst_cfg (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_cfg_n)
  );

  rim_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (ring_core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Crossing unit
  // ---------------------------------------------------------------------------

  rim_cfg_cross u_cfg (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .reg_gate_count (reg_gate_count),
    .reg_coh_len    (reg_coh_len),
    .reg_phase      (reg_phase),
    .reg_scan_start (reg_scan_start),
    .reg_scan_step  (reg_scan_step),
    .reg_loading    (reg_loading),
    .commit_request (commit_request),
    .commit_busy    (commit_busy),
    .status_word    (status_word),
    .clk            (clk),
    .rst_n          (rst_cfg_n),
    .cfg_take_ok    (cfg_take_ok),
    .dwell_open     (dwell_open),
    .drain_active   (drain_active),
    .refused_event  (refused_event),
    .overrun_event  (overrun_event),
    .sat_event      (sat_event),
    .cfg_gate_count (cfg_gate_count),
    .cfg_coh_len    (cfg_coh_len),
    .cfg_phase      (cfg_phase),
    .cfg_scan_start (cfg_scan_start),
    .cfg_scan_step  (cfg_scan_step),
    .cfg_loading    (cfg_loading),
    .cfg_valid      (cfg_valid),
    .cfg_landed     (cfg_landed)
  );

endmodule
