// ============================================================================
// engine_reset_proof.sv
// One engine with its reset, load and clock gate
// ============================================================================

// Engine n as rim_top drives it in functional mode. The drain's load enable
// for the engine (drain_load, also eng_wake) is formed within the cycle from
// the engine's load_ready and three registers of u_drain (engine_q[n], armed
// and row1_beat), which u_drain's own reset clears. That reset is released
// by rim_reset_sync u_rst_drain from core_rst_n. The three registers are
// kept here with free inputs, so the proof covers every load the drain can
// make. The shared phases and test_enable are as in mode func.
module engine_reset_proof (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               engine_next,
  input  logic               armed_next,
  input  logic               row1_next,
  input  logic [319:0]       drain_data,
  input  logic               drain_row,
  input  logic [7:0]         drain_gate,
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

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_drain_n;
  logic rst_engine_n;

  rim_reset_sync u_rst_drain (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_drain_n)
  );

  rim_reset_sync u_rst_engine (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_engine_n)
  );

  // ---------------------------------------------------------------------------
  // Load enable and clock gate
  // ---------------------------------------------------------------------------

  logic engine_q;
  logic armed;
  logic row1_beat;
  logic drain_load;
  logic engine_clk;

  always_ff @(posedge clk or negedge rst_drain_n) begin
    if (!rst_drain_n) begin
      engine_q  <= 1'b0;
      armed     <= 1'b0;
      row1_beat <= 1'b0;
    end else begin
      engine_q  <= engine_next;
      armed     <= armed_next;
      row1_beat <= row1_next;
    end
  end

  assign drain_load = engine_q & ((armed & load_ready) | row1_beat);

  rim_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (drain_load | busy),
    .test_enable (1'b0),
    .clk_out     (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  rim_engine u_engine (
    .clk          (engine_clk),
    .rst_n        (rst_engine_n),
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
