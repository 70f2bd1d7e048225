// ============================================================================
// rim_cov_acc.sv
// Covariance accumulator: outer product terms, record update
// ============================================================================

// Every term is built from squares. A diagonal term is |z_k|^2. For a pair,
// |z_m + z_n|^2 and |z_m + j z_n|^2 exceed |z_m|^2 + |z_n|^2 by twice the
// real and the imaginary part of z_m conj(z_n), so both parts follow exactly
// from two squares each once the diagonal sums are held.
//
// Schedule of one z, by the phase bit that is set (phase[k] is cycle k+1
// after the z_valid cycle):
//   phase 0..7    issue: three lanes start one term each, lane D one square
//   phase 2..9    lane adders; diagonal sums are held from phase 2 or 3 on
//   phase 3..10   scaled pair terms enter the lane delay lines
//   phase 6, 7    read row 0 (bank 0), read row 1 (bank 1)
//   phase 9, 10   add row 0, row 1 as they arrive; the write data register
//                 takes the sums
//   phase 10, 11  write bank 0, write bank 1
// A later z comes at least 8 cycles after, so its first diagonal sums
// replace the held ones at the end of phase 10 at the earliest, and its first
// scaled terms appear in phase 11, after both adds.
module rim_cov_acc (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  input  logic           z_valid,
  input  logic [7:0]     z_gate,
  input  logic [239:0]   z_data,

  output logic [1:0]     mem_bank,
  output logic           mem_write,
  output logic [7:0]     mem_addr,
  output logic [319:0]   mem_wdata,
  input  logic [319:0]   mem_rdata,

  output logic           acc_busy,
  output logic           sat_event
);

  // Assertions are disabled through their own net, because lint takes rst_n
  // in a disable clause as a synchronous use of an asynchronous reset.
  logic in_reset;

  assign in_reset = ~rst_n;

  localparam int ROW0   = 13;
  localparam int LANES  = 3;
  localparam int ISSUES = 8;
  localparam int PHASES = 12;

  // ---------------------------------------------------------------------------
  // Term schedule
  // ---------------------------------------------------------------------------

  // Lanes 0..2 take the diagonal sums of carriers 0, 1, 2 in issue 0, lane 0
  // that of carrier 4 in issue 1, and lane D that of carrier 3 in issues 0
  // and 1. Every other slot takes one pair term. A row 1 term that shares a
  // record column with a row 0 term follows it on the same lane one issue
  // later, so both reach the add from the same delay stage.
  localparam int LANE_D_TERM = 3;
  localparam int DELAY       = 6;

  localparam int SCHEDULE [LANES][ISSUES] = '{
    '{0, 4, 11, 24, 12, 13, 14, 15},
    '{1, 5, 18,  6, 19,  7, 20, 16},
    '{2, 8, 21,  9, 22, 10, 23, 17}
  };

  function automatic int issue_of(int term);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int issue = 0; issue < ISSUES; issue++) begin
        if (SCHEDULE[lane][issue] == term) begin
          return issue;
        end
      end
    end
    return -1;
  endfunction

  function automatic int lane_of(int term);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int issue = 0; issue < ISSUES; issue++) begin
        if (SCHEDULE[lane][issue] == term) begin
          return lane;
        end
      end
    end
    return -1;
  endfunction

  // Delay stage that holds a pair term during its add: row 0 adds in
  // phase 9, row 1 in phase 10. Stage 0 is the scaled lane sum, which is
  // valid in phase issue + 3, and stage s holds it s cycles later.
  function automatic int stage_of(int term);
    return ((term < ROW0) ? 6 : 7) - issue_of(term);
  endfunction

  function automatic int pair_first(int pair);
    return (pair < 4) ? 0 : (pair < 7) ? 1 : (pair < 9) ? 2 : 3;
  endfunction

  function automatic int pair_second(int pair);
    case (pair)
      0:       return 1;
      1, 4:    return 2;
      2, 5, 7: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic bit is_diagonal(int term);
    return term < 5;
  endfunction

  // Component index 2k is I of carrier k, 2k+1 is Q. Square 0 of a pair term
  // is of I_m + I_n (real) or I_m - Q_n (imaginary), square 1 of Q_m + Q_n or
  // Q_m + I_n. A diagonal term squares I_k and Q_k alone.
  function automatic int first_of(int term, int square);
    if (is_diagonal(term)) begin
      return 2 * term + square;
    end
    return 2 * pair_first((term - 5) / 2) + square;
  endfunction

  function automatic int second_of(int term, int square);
    int  n;
    bit  imaginary;
    n         = pair_second((term - 5) / 2);
    imaginary = ((term - 5) % 2) == 1;
    return imaginary ? 2 * n + 1 - square : 2 * n + square;
  endfunction

  function automatic bit subtracts(int term, int square);
    return !is_diagonal(term) && ((term - 5) % 2) == 1 && square == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Phase counter
  // ---------------------------------------------------------------------------

  logic [239:0]      z_q;
  logic [7:0]        gate_q;
  logic [7:0]        rmw_gate;
  logic [PHASES-1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[PHASES-2:0], z_valid};
    end
  end

  assign acc_busy = z_valid | (|phase);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  // Each window holds the edges, counted from one z, whose loads are read
  // later. No other load of the ungated registers is ever read, so z that
  // overlap only need the union of their windows.
  logic input_clk;
  logic square_clk;
  logic lane_clk;
  logic diagonal_clk;
  logic wdata_clk;

  rim_clock_gate u_input_gate (
    .clk_in      (clk),
    .enable      (z_valid),
    .test_enable (test_enable),
    .clk_out     (input_clk)
  );

  // Operands are issued in phases 0 to 7 and squared one edge later, and the
  // lane sums of phases 2 to 9 read the squares.
  rim_clock_gate u_square_gate (
    .clk_in      (clk),
    .enable      (|phase[8:0]),
    .test_enable (test_enable),
    .clk_out     (square_clk)
  );

  // sum_high takes the pair sums of phases 3 to 9, and the last delay stage
  // the row 1 add reads is loaded at the end of phase 9. rmw_gate loads in
  // phase 6, inside the window.
  rim_clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (|phase[9:3]),
    .test_enable (test_enable),
    .clk_out     (lane_clk)
  );

  // The diagonal sums load in phase 2 or 3 under their own phase bit, and
  // lane D in both.
  rim_clock_gate u_diagonal_gate (
    .clk_in      (clk),
    .enable      (phase[2] | phase[3]),
    .test_enable (test_enable),
    .clk_out     (diagonal_clk)
  );

  // The adds of phases 9 and 10 load row 0 and row 1, which the store takes
  // with the writes of phases 10 and 11.
  rim_clock_gate u_wdata_gate (
    .clk_in      (clk),
    .enable      (phase[9] | phase[10]),
    .test_enable (test_enable),
    .clk_out     (wdata_clk)
  );

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // No reset: z_q and gate_q are read in phases that follow their load.
  always_ff @(posedge input_clk) begin
    z_q    <= z_data;
    gate_q <= z_gate;
  end

  always_ff @(posedge lane_clk) begin
    if (phase[6]) begin
      rmw_gate <= gate_q;
    end
  end

  logic signed [23:0] component [10];

  for (genvar c = 0; c < 10; c++) begin : g_component
    assign component[c] = z_q[24*c+23:24*c];
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  // Outside the issue phases every operand is zero.
  logic signed [23:0] first    [LANES][2];
  logic signed [23:0] second   [LANES][2];
  logic               subtract [LANES][2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int square = 0; square < 2; square++) begin
        first[lane][square]    = 24'sd0;
        second[lane][square]   = 24'sd0;
        subtract[lane][square] = 1'b0;
        for (int issue = 0; issue < ISSUES; issue++) begin
          if (phase[issue]) begin
            first[lane][square] = first[lane][square]
                                | component[first_of(SCHEDULE[lane][issue], square)];
            if (!is_diagonal(SCHEDULE[lane][issue])) begin
              second[lane][square] = second[lane][square]
                                   | component[second_of(SCHEDULE[lane][issue], square)];
            end
            subtract[lane][square] = subtract[lane][square]
                                   | subtracts(SCHEDULE[lane][issue], square);
          end
        end
      end
    end
  end

  logic signed [23:0] first_d;

  assign first_d = phase[0] ? component[2*LANE_D_TERM]
                 : phase[1] ? component[2*LANE_D_TERM+1]
                 : 24'sd0;

  // ---------------------------------------------------------------------------
  // Squarers
  // ---------------------------------------------------------------------------

  logic [48:0] square [LANES][2];
  logic [48:0] square_d;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar s = 0; s < 2; s++) begin : g_square
      rim_cov_mult u_mult (
        .clk      (square_clk),
        .x        (first[lane][s]),
        .y        (second[lane][s]),
        .subtract (subtract[lane][s]),
        .square   (square[lane][s])
      );
    end
  end

  rim_cov_mult u_mult_d (
    .clk      (square_clk),
    .x        (first_d),
    .y        (24'sd0),
    .subtract (1'b0),
    .square   (square_d)
  );

  // ---------------------------------------------------------------------------
  // Lane sums and held diagonal sums
  // ---------------------------------------------------------------------------

  // A diagonal sum is held with its rounding constant, as D' = |z_k|^2 + 2^15.
  // A pair sum is then s0 + s1 - D'_m - D'_n + 2^17 = 2 x + 2^16, where x is
  // the real or imaginary part, so it scales with a shift of 17 instead of 16.
  localparam logic [49:0] ROUND_DIAGONAL = 50'd32768;
  localparam logic [49:0] ROUND_PAIR     = 50'd131072;

  logic [47:0] held [5];
  logic [47:0] held_m   [LANES];
  logic [47:0] held_n   [LANES];
  logic [49:0] rounding [LANES];
  logic [49:0] lane_sum [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held_m[lane]   = '0;
      held_n[lane]   = '0;
      rounding[lane] = '0;
      for (int issue = 0; issue < ISSUES; issue++) begin
        if (phase[issue+2]) begin
          if (is_diagonal(SCHEDULE[lane][issue])) begin
            rounding[lane] = rounding[lane] | ROUND_DIAGONAL;
          end else begin
            rounding[lane] = rounding[lane] | ROUND_PAIR;
            held_m[lane]   = held_m[lane] | held[pair_first((SCHEDULE[lane][issue] - 5) / 2)];
            held_n[lane]   = held_n[lane] | held[pair_second((SCHEDULE[lane][issue] - 5) / 2)];
          end
        end
      end
      lane_sum[lane] = 50'(square[lane][0]) + 50'(square[lane][1])
                     - 50'(held_m[lane]) - 50'(held_n[lane]) + rounding[lane];
    end
  end

  // No reset: every register below is written in the phase before its use.
  logic signed [32:0] sum_high [LANES];

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_high[lane] <= lane_sum[lane][49:17];
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_held
    if (k != LANE_D_TERM) begin : g_lane_sum
      always_ff @(posedge diagonal_clk) begin
        if (phase[issue_of(k)+2]) begin
          held[k] <= lane_sum[lane_of(k)][47:0];
        end
      end
    end
  end

  // Lane D adds its first square in phase 2 and its second in phase 3, and
  // then holds D'_3 until the next z.
  logic [47:0] sum_d;

  always_ff @(posedge diagonal_clk) begin
    sum_d <= 48'(square_d + (phase[2] ? ROUND_DIAGONAL[48:0] : 49'(sum_d)));
  end

  assign held[LANE_D_TERM] = sum_d;

  // ---------------------------------------------------------------------------
  // Pair term scaling and delay lines
  // ---------------------------------------------------------------------------

  logic signed [23:0] scaled      [LANES];
  logic               scaled_flag [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!sum_high[lane][32] && (|sum_high[lane][31:23])) begin
        scaled[lane]      = 24'sh7FFFFF;
        scaled_flag[lane] = 1'b1;
      end else if (sum_high[lane][32] && !(&sum_high[lane][31:23])) begin
        scaled[lane]      = 24'sh800000;
        scaled_flag[lane] = 1'b1;
      end else begin
        scaled[lane]      = sum_high[lane][23:0];
        scaled_flag[lane] = 1'b0;
      end
    end
  end

  // No reset and no enable: the lanes shift on every edge of their window,
  // and a pair term stands in a fixed stage during its add (stage_of).
  logic signed [23:0] delay_term [LANES][DELAY];
  logic               delay_flag [LANES][DELAY];
  logic signed [23:0] shift_term [LANES][1:DELAY-1];
  logic               shift_flag [LANES][1:DELAY-1];

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = 1; stage < DELAY; stage++) begin
        shift_term[lane][stage] <= delay_term[lane][stage-1];
        shift_flag[lane][stage] <= delay_flag[lane][stage-1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      delay_term[lane][0] = scaled[lane];
      delay_flag[lane][0] = scaled_flag[lane];
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_term[lane][stage] = shift_term[lane][stage];
        delay_flag[lane][stage] = shift_flag[lane][stage];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Diagonal term scaling
  // ---------------------------------------------------------------------------

  // Diagonal terms are scaled from the held sums during the row 0 add.
  logic signed [23:0] diagonal      [5];
  logic               diagonal_flag [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      if (|held[k][47:39]) begin
        diagonal[k]      = 24'sh7FFFFF;
        diagonal_flag[k] = 1'b1;
      end else begin
        diagonal[k]      = held[k][39:16];
        diagonal_flag[k] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record update
  // ---------------------------------------------------------------------------

  logic               add_row1;
  logic signed [23:0] addend     [ROW0];
  logic signed [23:0] total      [ROW0];
  logic [ROW0-1:0]    add_clamp;
  logic [ROW0-1:0]    row_mask;
  logic               old_flag;
  logic               new_flag;

  assign add_row1 = phase[10];
  assign row_mask = add_row1 ? {1'b0, {(ROW0-1){1'b1}}} : {ROW0{1'b1}};
  assign old_flag = add_row1 ? mem_rdata[288] : mem_rdata[312];

  logic signed [23:0] old_value [ROW0];
  logic signed [24:0] sum       [ROW0];

  always_comb begin
    for (int j = 0; j < ROW0; j++) begin
      old_value[j] = mem_rdata[24*j+23 -: 24];
      if (add_row1 && j < ROW0 - 1) begin
        addend[j] = delay_term[lane_of(ROW0+j)][stage_of(ROW0+j)];
      end else if (j < 5) begin
        addend[j] = diagonal[j];
      end else begin
        addend[j] = delay_term[lane_of(j)][stage_of(j)];
      end
      sum[j] = 25'(old_value[j]) + 25'(addend[j]);
      if (sum[j][24] != sum[j][23]) begin
        total[j]     = sum[j][24] ? 24'sh800000 : 24'sh7FFFFF;
        add_clamp[j] = 1'b1;
      end else begin
        total[j]     = sum[j][23:0];
        add_clamp[j] = 1'b0;
      end
    end
  end

  logic [ROW0-1:0] term_clamp;

  always_comb begin
    for (int j = 0; j < ROW0; j++) begin
      if (add_row1 && j < ROW0 - 1) begin
        term_clamp[j] = delay_flag[lane_of(ROW0+j)][stage_of(ROW0+j)];
      end else if (j < 5) begin
        term_clamp[j] = diagonal_flag[j];
      end else begin
        term_clamp[j] = delay_flag[lane_of(j)][stage_of(j)];
      end
    end
  end

  assign new_flag = old_flag | (|((add_clamp | term_clamp) & row_mask));

  logic [311:0] total_bits;

  for (genvar j = 0; j < ROW0; j++) begin : g_total
    assign total_bits[24*j+23:24*j] = total[j];
  end

  // No reset: the store only takes the data in phases 10 and 11.
  always_ff @(posedge wdata_clk) begin
    if (add_row1) begin
      mem_wdata <= {31'd0, new_flag, total_bits[287:0]};
    end else begin
      mem_wdata <= {7'd0, new_flag, total_bits};
    end
  end

  logic flag_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_set  <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      flag_set  <= (phase[9] | phase[10]) & new_flag & ~old_flag;
      sat_event <= flag_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Store requests
  // ---------------------------------------------------------------------------

  assign mem_bank  = {phase[7] | phase[11], phase[6] | phase[10]};
  assign mem_write = phase[10] | phase[11];
  assign mem_addr  = phase[6] ? gate_q : rmw_gate;

  // ---------------------------------------------------------------------------
  // Slot rule
  // ---------------------------------------------------------------------------

  z_spacing: assert property (
    @(posedge clk) disable iff (in_reset)
    z_valid |-> !(|phase[6:0])
  );

endmodule
