// ============================================================================
// rim_scan_phase.sv
// Shared scan heights, cosines and sines
// ============================================================================

module rim_scan_phase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               scan_window,
  input  logic               engine_busy,
  input  logic [15:0]        cfg_scan_start,
  input  logic [15:0]        cfg_scan_step,
  output logic               phase_valid,
  output logic [5:0]         phase_height,
  output logic signed [11:0] phase_cosine [4],
  output logic signed [11:0] phase_sine [4]
);

  localparam int HEIGHTS    = 48;
  localparam int STEP_ANGLE = 201;

  // ---------------------------------------------------------------------------
  // Height round
  // ---------------------------------------------------------------------------
  // The round restarts at height 0 whenever the configuration differs from
  // the copy it runs on. Entries already in the pipeline are then marked
  // invalid, so no engine starts a scan on a phase of the old configuration.
  logic [15:0] start_copy;
  logic [15:0] step_copy;
  logic        changed;
  logic [5:0]  height;
  logic [15:0] theta;
  logic [15:0] theta_three;

  assign changed = (cfg_scan_start != start_copy) || (cfg_scan_step != step_copy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_copy  <= 16'd0;
      step_copy   <= 16'd0;
      height      <= 6'd0;
      theta       <= 16'd0;
      theta_three <= 16'd0;
    end else if (changed) begin
      start_copy  <= cfg_scan_start;
      step_copy   <= cfg_scan_step;
      height      <= 6'd0;
      theta       <= cfg_scan_start;
      theta_three <= cfg_scan_start + {cfg_scan_start[14:0], 1'b0};
    end else if (height == 6'(HEIGHTS - 1)) begin
      height      <= 6'd0;
      theta       <= start_copy;
      theta_three <= start_copy + {start_copy[14:0], 1'b0};
    end else begin
      height      <= height + 6'd1;
      theta       <= theta + step_copy;
      theta_three <= theta_three + step_copy + {step_copy[14:0], 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline clock
  // ---------------------------------------------------------------------------
  // The table and interpolation stages hold while no engine can sample them.
  // scan_window must be high in each cycle that wakes an engine and the three
  // before it (the drain asserts this), and an engine is busy only after a
  // woken or busy cycle, so the registered enable opens the gate two cycles
  // ahead of every engine clock edge and both stages then carry the
  // free-running round.
  logic pipe_enable;
  logic pipe_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_enable <= 1'b0;
    end else begin
      pipe_enable <= scan_window || engine_busy;
    end
  end

  rim_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .clk_out     (pipe_clk)
  );

  // ---------------------------------------------------------------------------
  // Table cosines and sines of d * theta
  // ---------------------------------------------------------------------------
  // 3 theta has its own accumulator, because an adder in front of the table
  // would not fit the cycle.
  logic [15:0]        phase [4];
  logic signed [15:0] table_cosine [4];
  logic signed [15:0] table_sine [4];
  logic [5:0]         fraction [4];
  logic [5:0]         height_table;
  logic               valid_table;

  assign phase[0] = theta;
  assign phase[1] = {theta[14:0], 1'b0};
  assign phase[2] = theta_three;
  assign phase[3] = {theta[13:0], 2'b00};

  for (genvar multiple = 0; multiple < 4; multiple++) begin : g_sincos
    rim_sincos u_sincos (
      .clk     (pipe_clk),
      .phase   (phase[multiple]),
      .cos_out (table_cosine[multiple]),
      .sin_out (table_sine[multiple])
    );

    always_ff @(posedge pipe_clk) begin
      fraction[multiple] <= phase[multiple][5:0];
    end
  end

  // The valid flags stay on the free clock, so a commit that lands while the
  // gate is closed still marks the heights in the pipeline invalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_table <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      valid_table <= !changed;
      phase_valid <= valid_table && !changed;
    end
  end

  always_ff @(posedge pipe_clk) begin
    height_table <= height;
    phase_height <= height_table;
  end

  // ---------------------------------------------------------------------------
  // Interpolation to the full phase, Q10
  // ---------------------------------------------------------------------------
  // cosine = ((c << 11) - (s >> 10)*step + 2^14) >> 15, and the sine alike
  // with (c >> 10), step = (phase & 63) * 201. The correction is at most a
  // tenth of Q10's range, so six bits of the other table value carry it. The
  // product by the fraction comes first, then the constant.
  logic signed [6:0]  fraction_signed [4];
  logic signed [5:0]  sine_top [4];
  logic signed [5:0]  cosine_top [4];
  logic signed [12:0] sine_part [4];
  logic signed [12:0] cosine_part [4];
  logic signed [20:0] sine_step [4];
  logic signed [20:0] cosine_step [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] cosine_sum [4];
  logic signed [27:0] sine_sum [4];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int multiple = 0; multiple < 4; multiple++) begin
      fraction_signed[multiple] = $signed({1'b0, fraction[multiple]});
      sine_top[multiple]    = 6'(table_sine[multiple] >>> 10);
      cosine_top[multiple]  = 6'(table_cosine[multiple] >>> 10);
      sine_part[multiple]   = sine_top[multiple] * fraction_signed[multiple];
      cosine_part[multiple] = cosine_top[multiple] * fraction_signed[multiple];
      sine_step[multiple]   = 21'(sine_part[multiple]) * 21'(STEP_ANGLE);
      cosine_step[multiple] = 21'(cosine_part[multiple]) * 21'(STEP_ANGLE);
      cosine_sum[multiple]  = (28'(table_cosine[multiple]) <<< 11) - 28'(sine_step[multiple])
                            + 28'sd16384;
      sine_sum[multiple]    = (28'(table_sine[multiple]) <<< 11) + 28'(cosine_step[multiple])
                            + 28'sd16384;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int multiple = 0; multiple < 4; multiple++) begin
      phase_cosine[multiple] <= cosine_sum[multiple][26:15];
      phase_sine[multiple]   <= sine_sum[multiple][26:15];
    end
  end

endmodule
