// ============================================================================
// rim_scan.sv
// Capon scan over 48 heights
// ============================================================================

module rim_scan (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic signed [22:0] sum_zero,
  input  logic signed [22:0] sum_real [4],
  input  logic signed [22:0] sum_imag [4],
  input  logic signed [5:0]  exponent,
  input  logic               flagged,
  input  logic               phase_valid,
  input  logic [5:0]         phase_height,
  input  logic signed [11:0] phase_cosine [4],
  input  logic signed [11:0] phase_sine [4],
  output logic               active,
  output logic               power_valid,
  output logic [5:0]         power_height,
  output logic [15:0]        power
);

  localparam int HEIGHTS = 48;
  localparam int LATENCY = 5;
  localparam int VALUES  = 9;

  // ---------------------------------------------------------------------------
  // Shared phases, registered at the engine
  // ---------------------------------------------------------------------------
  logic               valid_local;
  logic [5:0]         height_local;
  logic signed [11:0] cosine [4];
  logic signed [11:0] sine [4];

  always_ff @(posedge clk) begin
    valid_local  <= phase_valid;
    height_local <= phase_height;
    cosine       <= phase_cosine;
    sine         <= phase_sine;
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // The scan takes the heights as they come, from whichever is next, so it
  // never waits for the round. Only a phase of an old configuration holds
  // the first issue back.
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_MEASURE,
    PHASE_SHIFT,
    PHASE_ISSUE
  } phase_t;

  phase_t             scan_phase;
  logic [2:0]         shift_left;
  logic [5:0]         issue_count;
  logic [5:0]         output_count;
  logic [LATENCY-1:0] valid_pipe;
  logic [2:0]         shift_measured;
  logic               issuing;
  logic               first_issue;

  assign issuing     = (scan_phase == PHASE_ISSUE) && (valid_local || issue_count != 6'd0);
  assign first_issue = issuing && (issue_count == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_phase   <= PHASE_IDLE;
      shift_left   <= 3'd0;
      issue_count  <= 6'd0;
      output_count <= 6'd0;
      power_height <= 6'd0;
      active       <= 1'b0;
      valid_pipe   <= '0;
    end else begin
      case (scan_phase)
        PHASE_MEASURE: begin
          shift_left <= shift_measured;
          scan_phase <= (shift_measured == 3'd0) ? PHASE_ISSUE : PHASE_SHIFT;
        end
        PHASE_SHIFT: begin
          shift_left <= (shift_left >= 3'd4) ? shift_left - 3'd4 : shift_left - 3'd1;
          if (shift_left == 3'd1 || shift_left == 3'd4) begin
            scan_phase <= PHASE_ISSUE;
          end
        end
        PHASE_ISSUE: begin
          if (issuing) begin
            issue_count <= issue_count + 6'd1;
            if (issue_count == 6'(HEIGHTS - 1)) begin
              scan_phase <= PHASE_IDLE;
            end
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

      // Words leave in height order from the first issued height
      if (first_issue) begin
        power_height <= height_local;
      end else if (power_valid) begin
        power_height <= (power_height == 6'(HEIGHTS - 1)) ? 6'd0 : power_height + 6'd1;
      end

      valid_pipe <= {valid_pipe[LATENCY-2:0], issuing};
      if (power_valid) begin
        output_count <= output_count + 6'd1;
        if (output_count == 6'(HEIGHTS - 1)) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign power_valid = valid_pipe[LATENCY-1];

  // ---------------------------------------------------------------------------
  // Gate values and the shared cut to 16-bit mantissas
  // ---------------------------------------------------------------------------
  // The values are held for the whole scan and cut in place, by four or one
  // places a cycle, before the first height is issued. Their registers are
  // clocked only to load and to shift.
  logic signed [22:0] hold [VALUES];
  logic signed [5:0]  hold_exponent;
  logic               hold_flagged;
  logic signed [7:0]  base_exponent;
  logic               hold_clk;

  rim_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (start || scan_phase == PHASE_SHIFT),
    .test_enable (test_enable),
    .clk_out     (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (start) begin
      hold[0] <= sum_zero;
      for (int index = 0; index < 4; index++) begin
        hold[1 + 2 * index] <= sum_real[index];
        hold[2 + 2 * index] <= sum_imag[index];
      end
      hold_exponent <= exponent;
      hold_flagged  <= flagged;
    end else begin
      for (int index = 0; index < VALUES; index++) begin
        hold[index] <= (shift_left >= 3'd4) ? hold[index] >>> 4 : hold[index] >>> 1;
      end
    end
  end

  // g = max(0, L - 15), L the longest bit length of v or ~v
  logic [21:0] magnitude_or;
  logic [4:0]  longest;

  always_comb begin
    magnitude_or = 22'd0;
    for (int index = 0; index < VALUES; index++) begin
      magnitude_or = magnitude_or | (hold[index][21:0] ^ {22{hold[index][22]}});
    end
    longest = 5'd0;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (magnitude_or[bit_index]) begin
        longest = 5'(bit_index + 1);
      end
    end
    shift_measured = (longest > 5'd15) ? 3'(longest - 5'd15) : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (scan_phase == PHASE_MEASURE) begin
      base_exponent <= 8'sd35 - 8'(hold_exponent) - $signed({5'd0, shift_measured});
    end
  end

  // ---------------------------------------------------------------------------
  // Denominator
  // ---------------------------------------------------------------------------
  // D = ((S0 << 10) + 2T) >> 10, taken as (S0 * 2^9 + T) >> 9. With 16-bit
  // values and Q10 phases |T| <= 2^28, so D fits 21 bits. The sum is split
  // over two stages.
  logic signed [15:0] mantissa [VALUES];
  logic signed [27:0] real_product [4];
  logic signed [27:0] imag_product [4];
  logic signed [31:0] partial_next [2];
  logic signed [31:0] partial [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] numerator;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] denominator;

  always_comb begin
    for (int index = 0; index < VALUES; index++) begin
      mantissa[index] = hold[index][15:0];
    end
    partial_next[0] = 32'(mantissa[0]) <<< 9;
    partial_next[1] = 32'sd0;
    for (int multiple = 0; multiple < 4; multiple++) begin
      real_product[multiple] = mantissa[1 + 2 * multiple] * cosine[multiple];
      imag_product[multiple] = mantissa[2 + 2 * multiple] * sine[multiple];
      partial_next[multiple / 2] = partial_next[multiple / 2]
                                 + 32'(real_product[multiple]) - 32'(imag_product[multiple]);
    end
  end

  always_ff @(posedge clk) begin
    partial[0] <= partial_next[0];
    partial[1] <= partial_next[1];
  end

  assign numerator = 33'(partial[0]) + 33'(partial[1]);

  always_ff @(posedge clk) begin
    denominator <= numerator[29:9];
  end

  // ---------------------------------------------------------------------------
  // Reciprocal and power word
  // ---------------------------------------------------------------------------
  // y lies in [2^11, 2^12); bit 11 is implied
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] reciprocal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  top_bit;

  rim_recip #(
    .X_WIDTH (21)
  ) u_recip (
    .clk (clk),
    .x   (denominator),
    .y   (reciprocal),
    .k   (top_bit)
  );

  logic signed [7:0] power_exponent;

  always_comb begin
    power_exponent = base_exponent - $signed({3'd0, top_bit});
    if (hold_flagged || power_exponent > 8'sd31) begin
      power = 16'hFFFF;
    end else if (power_exponent < 8'sd0) begin
      power = 16'h0000;
    end else begin
      power = {power_exponent[4:0], reciprocal[10:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Phase rule
  // ---------------------------------------------------------------------------
  // The configuration never changes during a scan, so every issued height
  // carries a phase of the configuration the scan started on.
  logic in_reset;

  assign in_reset = ~rst_n;

  phase_held_in_scan: assert property (
    @(posedge clk) disable iff (in_reset)
    (scan_phase == PHASE_ISSUE && issue_count != 6'd0) |-> valid_local
  );

endmodule
