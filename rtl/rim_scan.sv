// ============================================================================
// rim_scan.sv
// Capon scan over 48 heights
// ============================================================================

module rim_scan (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [30:0] sum_zero,
  input  logic signed [30:0] sum_real [4],
  input  logic signed [30:0] sum_imag [4],
  input  logic signed [5:0]  exponent,
  input  logic               flagged,
  input  logic [15:0]        cfg_scan_start,
  input  logic [15:0]        cfg_scan_step,
  output logic               active,
  output logic               power_valid,
  output logic [15:0]        power
);

  localparam int HEIGHTS = 48;
  localparam int LATENCY = 8;
  localparam int VALUES  = 9;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_MEASURE,
    PHASE_SHIFT,
    PHASE_ISSUE
  } phase_t;

  phase_t             scan_phase;
  logic [3:0]         shift_left;
  logic [5:0]         issue_count;
  logic [5:0]         output_count;
  logic [LATENCY-1:0] valid_pipe;
  logic [3:0]         shift_measured;
  logic               issuing;

  assign issuing = (scan_phase == PHASE_ISSUE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_phase   <= PHASE_IDLE;
      shift_left   <= 4'd0;
      issue_count  <= 6'd0;
      output_count <= 6'd0;
      active       <= 1'b0;
      valid_pipe   <= '0;
      power_valid  <= 1'b0;
    end else begin
      case (scan_phase)
        PHASE_MEASURE: begin
          shift_left <= shift_measured;
          scan_phase <= (shift_measured == 4'd0) ? PHASE_ISSUE : PHASE_SHIFT;
        end
        PHASE_SHIFT: begin
          shift_left <= (shift_left >= 4'd4) ? shift_left - 4'd4 : shift_left - 4'd1;
          if (shift_left == 4'd1 || shift_left == 4'd4) begin
            scan_phase <= PHASE_ISSUE;
          end
        end
        PHASE_ISSUE: begin
          issue_count <= issue_count + 6'd1;
          if (issue_count == 6'(HEIGHTS - 1)) begin
            scan_phase <= PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (start) begin
        scan_phase   <= PHASE_MEASURE;
        issue_count  <= 6'd0;
        output_count <= 6'd0;
        active       <= 1'b1;
      end

      valid_pipe  <= {valid_pipe[LATENCY-2:0], issuing};
      power_valid <= valid_pipe[LATENCY-1];
      if (power_valid) begin
        output_count <= output_count + 6'd1;
        if (output_count == 6'(HEIGHTS - 1)) begin
          active <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gate values and the shared cut to 18-bit mantissas
  // ---------------------------------------------------------------------------
  // The values are held for the whole scan and cut in place, by four or one
  // places a cycle, before the first height is issued.
  logic signed [30:0] hold [VALUES];
  logic signed [5:0]  hold_exponent;
  logic               hold_flagged;
  logic signed [7:0]  base_exponent;

  always_ff @(posedge clk) begin
    if (start) begin
      hold[0] <= sum_zero;
      for (int index = 0; index < 4; index++) begin
        hold[1 + 2 * index] <= sum_real[index];
        hold[2 + 2 * index] <= sum_imag[index];
      end
      hold_exponent <= exponent;
      hold_flagged  <= flagged;
    end else if (scan_phase == PHASE_SHIFT) begin
      for (int index = 0; index < VALUES; index++) begin
        hold[index] <= (shift_left >= 4'd4) ? hold[index] >>> 4 : hold[index] >>> 1;
      end
    end
  end

  // g = max(0, L - 17), L the longest bit length of v or ~v
  logic [29:0] magnitude_or;
  logic [4:0]  longest;

  always_comb begin
    magnitude_or = 30'd0;
    for (int index = 0; index < VALUES; index++) begin
      magnitude_or = magnitude_or | (hold[index][29:0] ^ {30{hold[index][30]}});
    end
    longest = 5'd0;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      if (magnitude_or[bit_index]) begin
        longest = 5'(bit_index + 1);
      end
    end
    shift_measured = (longest > 5'd17) ? 4'(longest - 5'd17) : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (scan_phase == PHASE_MEASURE) begin
      base_exponent <= 8'sd40 - 8'(hold_exponent) - $signed({4'd0, shift_measured});
    end
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  // theta and 3 theta advance as two accumulators; 2 theta and 4 theta are
  // shifts of theta.
  logic [15:0] theta;
  logic [15:0] theta_three;
  logic [15:0] phase [4];

  always_ff @(posedge clk) begin
    if (start) begin
      theta       <= cfg_scan_start;
      theta_three <= cfg_scan_start + {cfg_scan_start[14:0], 1'b0};
    end else if (issuing) begin
      theta       <= theta + cfg_scan_step;
      theta_three <= theta_three + cfg_scan_step + {cfg_scan_step[14:0], 1'b0};
    end
  end

  assign phase[0] = theta;
  assign phase[1] = {theta[14:0], 1'b0};
  assign phase[2] = theta_three;
  assign phase[3] = {theta[13:0], 2'b00};

  logic signed [15:0] cosine [4];
  logic signed [15:0] sine [4];

  for (genvar multiple = 0; multiple < 4; multiple++) begin : g_sincos
    rim_sincos u_sincos (
      .clk     (clk),
      .phase   (phase[multiple]),
      .cos_out (cosine[multiple]),
      .sin_out (sine[multiple])
    );
  end

  // ---------------------------------------------------------------------------
  // Denominator
  // ---------------------------------------------------------------------------
  // D = ((S0 << 14) + 2T) >> 14, taken as (S0 * 2^13 + T) >> 13. With 18-bit
  // values |T| < 2^34, so D fits 23 bits. The sum is split over two stages.
  logic signed [36:0] partial_next [2];
  logic signed [36:0] partial [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [37:0] numerator;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [22:0] denominator;

  always_comb begin
    partial_next[0] = 37'(hold[0][17:0]) <<< 13;
    partial_next[1] = 37'sd0;
    for (int multiple = 0; multiple < 4; multiple++) begin
      partial_next[multiple / 2] = partial_next[multiple / 2]
                                 + 37'(signed'(hold[1 + 2 * multiple][17:0]) * cosine[multiple])
                                 - 37'(signed'(hold[2 + 2 * multiple][17:0]) * sine[multiple]);
    end
  end

  always_ff @(posedge clk) begin
    partial[0] <= partial_next[0];
    partial[1] <= partial_next[1];
  end

  assign numerator = 38'(partial[0]) + 38'(partial[1]);

  always_ff @(posedge clk) begin
    denominator <= numerator[35:13];
  end

  // ---------------------------------------------------------------------------
  // Reciprocal and power word
  // ---------------------------------------------------------------------------
  // y lies in [2^22, 2^23); bit 22 is implied and bits 10:0 are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] mantissa;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  top_bit;

  rim_recip #(
    .X_WIDTH (23)
  ) u_recip (
    .clk (clk),
    .x   (denominator),
    .y   (mantissa),
    .k   (top_bit)
  );

  logic signed [7:0] power_exponent;
  logic [15:0]       power_next;

  always_comb begin
    power_exponent = base_exponent - $signed({3'd0, top_bit});
    if (hold_flagged || power_exponent > 8'sd31) begin
      power_next = 16'hFFFF;
    end else if (power_exponent < 8'sd0) begin
      power_next = 16'h0000;
    end else begin
      power_next = {power_exponent[4:0], mantissa[21:11]};
    end
  end

  // The packet buffer registers the word, so it leaves here unregistered
  assign power = power_next;

endmodule
