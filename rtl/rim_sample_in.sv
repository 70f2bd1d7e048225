// ============================================================================
// rim_sample_in.sv
// Sample and dwell strobe port registers, sample filters
// ============================================================================

module rim_sample_in (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              smp_valid,
  input  logic signed [15:0] smp_i,
  input  logic signed [15:0] smp_q,
  input  logic [7:0]        smp_gate,
  input  logic [2:0]        smp_carrier,
  input  logic              dwell_start,
  input  logic              dwell_end,

  input  logic [8:0]        cfg_gate_count,
  input  logic              dwell_open,
  input  logic              dwell_start_accept,

  output logic              dwell_start_q,
  output logic              dwell_end_q,
  output logic              s_valid,
  output logic signed [15:0] s_i,
  output logic signed [15:0] s_q,
  output logic [7:0]        s_gate,
  output logic [2:0]        s_carrier,
  output logic              overrun_event
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic              smp_valid_q;
  logic signed [15:0] smp_i_q;
  logic signed [15:0] smp_q_q;
  logic [7:0]        smp_gate_q;
  logic [2:0]        smp_carrier_q;

  // The port registers stay on the free clock. A gate enabled by smp_valid
  // would end these port paths on a clock pin early in the tree, outside the
  // skew that the port budgets assume.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q   <= 1'b0;
      smp_i_q       <= 16'sd0;
      smp_q_q       <= 16'sd0;
      smp_gate_q    <= 8'd0;
      smp_carrier_q <= 3'd0;
      dwell_start_q <= 1'b0;
      dwell_end_q   <= 1'b0;
    end else begin
      smp_valid_q   <= smp_valid;
      smp_i_q       <= smp_i;
      smp_q_q       <= smp_q;
      smp_gate_q    <= smp_gate;
      smp_carrier_q <= smp_carrier;
      dwell_start_q <= dwell_start;
      dwell_end_q   <= dwell_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Filters
  // ---------------------------------------------------------------------------

  logic       in_window;
  logic       gate_ok;
  logic       carrier_ok;
  logic       rate_ok;
  logic       eligible;
  logic       accept;
  logic [2:0] holdoff;

  assign in_window  = dwell_open | dwell_start_accept;
  assign gate_ok    = {1'b0, smp_gate_q} < cfg_gate_count;
  assign carrier_ok = smp_carrier_q <= 3'd4;
  assign rate_ok    = holdoff == 3'd0;

  // The rate rule is applied last, so only a sample that passes every other
  // filter can count as an overrun.
  assign eligible = smp_valid_q & in_window & gate_ok & carrier_ok;
  assign accept   = eligible & rate_ok;

  // Cycles until the next sample may be accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (accept) begin
      holdoff <= 3'd7;
    end else if (!rate_ok) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted sample
  // ---------------------------------------------------------------------------

  logic sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid       <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      s_valid       <= accept;
      overrun_event <= eligible & ~rate_ok;
    end
  end

  rim_clock_gate u_clock_gate_sample (
    .clk_in      (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .clk_out     (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_i       <= 16'sd0;
      s_q       <= 16'sd0;
      s_gate    <= 8'd0;
      s_carrier <= 3'd0;
    end else begin
      s_i       <= smp_i_q;
      s_q       <= smp_q_q;
      s_gate    <= smp_gate_q;
      s_carrier <= smp_carrier_q;
    end
  end

endmodule
