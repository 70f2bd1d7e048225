// ============================================================================
// rim_engine.sv
// Gate engine: inversion and Capon scan
// ============================================================================

module rim_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [319:0]       drain_data,
  input  logic               drain_row,
  input  logic [7:0]         drain_gate,
  input  logic               drain_load,
  input  logic [15:0]        cfg_loading,
  input  logic               phase_valid,
  input  logic [5:0]         phase_height,
  input  logic signed [11:0] phase_cosine [4],
  input  logic signed [11:0] phase_sine [4],
  output logic               load_ready,
  output logic               busy,
  output logic               pkt_ready,
  output logic [7:0]         pkt_gate,
  output logic               pkt_valid,
  output logic [63:0]        pkt_data,
  output logic               pkt_last,
  input  logic               pkt_take
);

  logic               sweep_active;
  logic               result_valid;
  logic               result_take;
  logic signed [22:0] sum_zero;
  logic signed [22:0] sum_real [4];
  logic signed [22:0] sum_imag [4];
  logic signed [5:0]  exponent;
  logic               flagged;
  logic [7:0]         gate;
  logic [7:0]         scan_gate;
  logic               scan_active;
  logic               power_valid;
  logic [5:0]         power_height;
  logic [15:0]        power;
  logic               buffer_empty;

  // ---------------------------------------------------------------------------
  // Load and inversion
  // ---------------------------------------------------------------------------
  rim_sweep u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .drain_data   (drain_data),
    .drain_row    (drain_row),
    .drain_gate   (drain_gate),
    .drain_load   (drain_load),
    .cfg_loading  (cfg_loading),
    .result_take  (result_take),
    .load_ready   (load_ready),
    .active       (sweep_active),
    .result_valid (result_valid),
    .sum_zero     (sum_zero),
    .sum_real     (sum_real),
    .sum_imag     (sum_imag),
    .exponent     (exponent),
    .flagged      (flagged),
    .gate         (gate)
  );

  // A finished gate moves to the scan only when the previous packet has left,
  // so a stalled profile port holds the sweep and, through it, load_ready.
  assign result_take = result_valid && !scan_active && buffer_empty;

  always_ff @(posedge clk) begin
    if (result_take) begin
      scan_gate <= gate;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan and packet
  // ---------------------------------------------------------------------------
  rim_scan u_scan (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (result_take),
    .sum_zero     (sum_zero),
    .sum_real     (sum_real),
    .sum_imag     (sum_imag),
    .exponent     (exponent),
    .flagged      (flagged),
    .phase_valid  (phase_valid),
    .phase_height (phase_height),
    .phase_cosine (phase_cosine),
    .phase_sine   (phase_sine),
    .active       (scan_active),
    .power_valid  (power_valid),
    .power_height (power_height),
    .power        (power)
  );

  rim_packet_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .power_valid  (power_valid),
    .power_height (power_height),
    .power        (power),
    .gate_in      (scan_gate),
    .pkt_take     (pkt_take),
    .empty        (buffer_empty),
    .pkt_ready    (pkt_ready),
    .pkt_gate     (pkt_gate),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_last     (pkt_last)
  );

  // Clock enable term: a gate in the sweep, the scan or the buffer
  assign busy = sweep_active || scan_active || !buffer_empty;

endmodule
