// ============================================================================
// rim_cov_acc.sv
// Covariance accumulator: outer product terms, record update
// ============================================================================

// Schedule of one z, in cycles after the z_valid cycle (phase[k] is cycle k+1):
//   phase 0..7    issue: three lanes start one term each, lane D one product
//   phase 2..9    third stage adds the two products of a term
//   phase 3..10   scaled terms are written to the term registers
//   phase 6, 7    read row 0 (bank 0), read row 1 (bank 1)
//   phase 9, 10   transport register takes row 0, row 1
//   phase 10, 11  add row 0 and write bank 0, add row 1 and write bank 1
// Row 0 terms are complete after phase 6 and row 1 terms after phase 10. A
// later z comes at least 8 cycles after, so it overwrites a term register only
// after the add that reads it.
module rim_cov_acc (
  input  logic           clk,
  input  logic           rst_n,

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

  localparam int TERMS  = 25;
  localparam int ROW0   = 13;
  localparam int LANES  = 3;
  localparam int ISSUES = 8;
  localparam int PHASES = 12;

  // ---------------------------------------------------------------------------
  // Term schedule
  // ---------------------------------------------------------------------------

  // Lanes 0..2 take terms 0..11 in issues 0..3 and terms 13..24 in issues
  // 4..7. Lane D takes term 12 in issues 0 and 1.
  function automatic int term_of(int issue, int lane);
    return 3 * issue + lane + ((issue >= 4) ? 1 : 0);
  endfunction

  function automatic int issue_of(int term);
    return (term < 12) ? term / 3 : (term - 13) / 3 + 4;
  endfunction

  function automatic int lane_of(int term);
    return (term < 12) ? term % 3 : (term - 13) % 3;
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

  // Component index 2k is I of carrier k, 2k+1 is Q. Operands 0 and 1 form
  // the first product, 2 and 3 the second.
  function automatic int operand_of(int term, int operand);
    int first;
    int second;
    bit imaginary;
    if (term < 5) begin
      return 2 * term + operand / 2;
    end
    first     = pair_first((term - 5) / 2);
    second    = pair_second((term - 5) / 2);
    imaginary = ((term - 5) % 2) == 1;
    case (operand)
      0:       return imaginary ? 2 * first + 1 : 2 * first;
      1:       return 2 * second;
      2:       return imaginary ? 2 * first : 2 * first + 1;
      default: return 2 * second + 1;
    endcase
  endfunction

  function automatic bit subtracts(int term);
    return term >= 5 && ((term - 5) % 2) == 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register and phase counter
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

  // No reset: z_q and gate_q are read in phases that follow their load.
  always_ff @(posedge clk) begin
    if (z_valid) begin
      z_q    <= z_data;
      gate_q <= z_gate;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[6]) begin
      rmw_gate <= gate_q;
    end
  end

  assign acc_busy = z_valid | (|phase);

  logic signed [23:0] component [10];

  for (genvar c = 0; c < 10; c++) begin : g_component
    assign component[c] = z_q[24*c+23:24*c];
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  logic               issue_active;
  logic signed [23:0] operand [LANES][4];
  logic               subtract_issue [LANES];

  assign issue_active = |phase[ISSUES-1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      subtract_issue[lane] = 1'b0;
      for (int op = 0; op < 4; op++) begin
        operand[lane][op] = 24'sd0;
      end
      for (int issue = 0; issue < ISSUES; issue++) begin
        if (phase[issue]) begin
          subtract_issue[lane] = subtracts(term_of(issue, lane));
          for (int op = 0; op < 4; op++) begin
            operand[lane][op] = operand[lane][op] | component[operand_of(term_of(issue, lane), op)];
          end
        end
      end
    end
  end

  logic signed [23:0] operand_d_a;
  logic signed [23:0] operand_d_b;

  assign operand_d_a = phase[0] ? component[operand_of(12, 0)] : component[operand_of(12, 2)];
  assign operand_d_b = phase[0] ? component[operand_of(12, 1)] : component[operand_of(12, 3)];

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------

  logic signed [32:0] part_low  [2*LANES+1];
  logic signed [32:0] part_mid  [2*LANES+1];
  logic signed [31:0] part_high [2*LANES+1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar product = 0; product < 2; product++) begin : g_product
      rim_cov_mult u_mult (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (issue_active),
        .a         (operand[lane][2*product]),
        .b         (operand[lane][2*product+1]),
        .part_low  (part_low[2*lane+product]),
        .part_mid  (part_mid[2*lane+product]),
        .part_high (part_high[2*lane+product])
      );
    end
  end

  rim_cov_mult u_mult_d (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (phase[0] | phase[1]),
    .a         (operand_d_a),
    .b         (operand_d_b),
    .part_low  (part_low[2*LANES]),
    .part_mid  (part_mid[2*LANES]),
    .part_high (part_high[2*LANES])
  );

  // ---------------------------------------------------------------------------
  // Term sums with rounding
  // ---------------------------------------------------------------------------

  // A subtracted product enters as its three inverted parts plus three, so
  // both products and the rounding constant go through one adder tree.
  function automatic logic signed [48:0] part_sum(input logic signed [32:0] low,
                                                  input logic signed [32:0] mid,
                                                  input logic signed [31:0] high,
                                                  input logic               invert,
                                                  input logic signed [48:0] base);
    logic signed [48:0] mask;
    mask = {49{invert}};
    return base
         + (49'(low) ^ mask)
         + ((49'(mid) <<< 8) ^ mask)
         + ((49'(high) <<< 16) ^ mask)
         + (invert ? 49'sd3 : 49'sd0);
  endfunction

  localparam logic signed [48:0] ROUNDING = 49'sd32768;

  logic               subtract_operand [LANES];
  logic               subtract_part    [LANES];
  logic signed [48:0] term_sum         [LANES+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        subtract_operand[lane] <= 1'b0;
        subtract_part[lane]    <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_active) begin
          subtract_operand[lane] <= subtract_issue[lane];
        end
        subtract_part[lane] <= subtract_operand[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      term_sum[lane] <= part_sum(part_low[2*lane], part_mid[2*lane], part_high[2*lane],
                                 1'b0, ROUNDING)
                      + part_sum(part_low[2*lane+1], part_mid[2*lane+1], part_high[2*lane+1],
                                 subtract_part[lane], 49'sd0);
    end
  end

  // Lane D adds its first product in phase 2 and subtracts the second in
  // phase 3.
  always_ff @(posedge clk) begin
    if (phase[2] | phase[3]) begin
      term_sum[LANES] <= part_sum(part_low[2*LANES], part_mid[2*LANES], part_high[2*LANES],
                                  phase[3], phase[2] ? ROUNDING : term_sum[LANES]);
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling and term registers
  // ---------------------------------------------------------------------------

  logic signed [23:0] scaled      [LANES+1];
  logic               scaled_flag [LANES+1];

  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      // term_sum >>> 16 lies in 33 bits; it fits 24 bits when bits 48:39 agree
      if (!term_sum[lane][48] && (|term_sum[lane][47:39])) begin
        scaled[lane]      = 24'sh7FFFFF;
        scaled_flag[lane] = 1'b1;
      end else if (term_sum[lane][48] && !(&term_sum[lane][47:39])) begin
        scaled[lane]      = 24'sh800000;
        scaled_flag[lane] = 1'b1;
      end else begin
        scaled[lane]      = term_sum[lane][39:16];
        scaled_flag[lane] = 1'b0;
      end
    end
  end

  logic signed [23:0] term      [TERMS];
  logic               term_flag [TERMS];

  // No reset: a term register is written in its phase before any add reads it.
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    localparam int SOURCE = (t == 12) ? LANES : lane_of(t);
    localparam int WRITE  = (t == 12) ? 4 : issue_of(t) + 3;

    always_ff @(posedge clk) begin
      if (phase[WRITE]) begin
        term[t]      <= scaled[SOURCE];
        term_flag[t] <= scaled_flag[SOURCE];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record update
  // ---------------------------------------------------------------------------

  logic [319:0] transport;

  // No reset: transport is loaded in phases 9 and 10 and read in 10 and 11.
  always_ff @(posedge clk) begin
    if (phase[9] | phase[10]) begin
      transport <= mem_rdata;
    end
  end

  logic               add_row1;
  logic signed [23:0] addend     [ROW0];
  logic signed [23:0] total      [ROW0];
  logic [ROW0-1:0]    add_clamp;
  logic [ROW0-1:0]    row_mask;
  logic               old_flag;
  logic               new_flag;

  assign add_row1 = phase[11];
  assign row_mask = add_row1 ? {1'b0, {(ROW0-1){1'b1}}} : {ROW0{1'b1}};
  assign old_flag = add_row1 ? transport[288] : transport[312];

  logic signed [23:0] old_value [ROW0];
  logic signed [24:0] sum       [ROW0];

  always_comb begin
    for (int j = 0; j < ROW0; j++) begin
      old_value[j] = transport[24*j+23 -: 24];
      if (j < ROW0 - 1) begin
        addend[j] = add_row1 ? term[ROW0+j] : term[j];
      end else begin
        addend[j] = term[j];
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
      if (j < ROW0 - 1) begin
        term_clamp[j] = add_row1 ? term_flag[ROW0+j] : term_flag[j];
      end else begin
        term_clamp[j] = term_flag[j];
      end
    end
  end

  assign new_flag = old_flag | (|((add_clamp | term_clamp) & row_mask));

  logic [311:0] total_bits;

  for (genvar j = 0; j < ROW0; j++) begin : g_total
    assign total_bits[24*j+23:24*j] = total[j];
  end

  always_comb begin
    if (add_row1) begin
      mem_wdata = {31'd0, new_flag, total_bits[287:0]};
    end else begin
      mem_wdata = {7'd0, new_flag, total_bits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= (phase[10] | phase[11]) & new_flag & ~old_flag;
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
