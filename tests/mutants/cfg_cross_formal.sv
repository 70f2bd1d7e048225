// ============================================================================
// cfg_cross_formal.sv
// Formal harness of the crossing unit proof
// ============================================================================

// Both pins are low in the first step, so every register with a reset
// starts from it. Clocks, pins and data are free after that, and the
// wrapper stretches each later reset to the specification's minimum.
module cfg_cross_formal (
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
  input  logic        cfg_take_ok,
  input  logic        dwell_open,
  input  logic        drain_active,
  input  logic        refused_event,
  input  logic        overrun_event,
  input  logic        sat_event
);

  initial begin
    assume (!rst_n && !ring_rst_n);
  end

  cfg_cross_proof u_proof (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .reg_gate_count (reg_gate_count),
    .reg_coh_len    (reg_coh_len),
    .reg_phase      (reg_phase),
    .reg_scan_start (reg_scan_start),
    .reg_scan_step  (reg_scan_step),
    .reg_loading    (reg_loading),
    .commit_request (commit_request),
    .commit_busy    (),
    .status_word    (),
    .cfg_take_ok    (cfg_take_ok),
    .dwell_open     (dwell_open),
    .drain_active   (drain_active),
    .refused_event  (refused_event),
    .overrun_event  (overrun_event),
    .sat_event      (sat_event),
    .cfg_gate_count (),
    .cfg_coh_len    (),
    .cfg_phase      (),
    .cfg_scan_start (),
    .cfg_scan_step  (),
    .cfg_loading    (),
    .cfg_valid      (),
    .cfg_landed     ()
  );

endmodule
