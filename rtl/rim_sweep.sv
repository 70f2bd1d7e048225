// ============================================================================
// rim_sweep.sv
// Gate load, diagonal loading and sweep inversion
// ============================================================================

// The matrix is held as 25 real slots in term order (diagonal 0..4, then the
// real and imaginary parts of the pairs (0,1), (0,2) .. (3,4)). Every pivot
// works on index 0 and renumbers the matrix by one place as it writes its
// results back, so all five pivots run the same fixed schedule and the
// indices are back in their original order after the fifth.
module rim_sweep (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [319:0]       drain_data,
  input  logic               drain_row,
  input  logic [7:0]         drain_gate,
  input  logic               drain_load,
  input  logic [15:0]        cfg_loading,
  input  logic               result_take,
  output logic               load_ready,
  output logic               active,
  output logic               result_valid,
  output logic signed [30:0] sum_zero,
  output logic signed [30:0] sum_real [4],
  output logic signed [30:0] sum_imag [4],
  output logic signed [5:0]  exponent,
  output logic               flagged,
  output logic [7:0]         gate
);

  // ---------------------------------------------------------------------------
  // Slot numbering
  // ---------------------------------------------------------------------------
  localparam int SLOTS = 25;

  // Pair slots of row 0, (0,1) to (0,4)
  function automatic int row_real(input int column);
    return 3 + 2 * column;
  endfunction

  // Shift order: diagonal 0 and row 0 first, the pivot chain reads them first
  localparam int SHIFT_ORDER [SLOTS] = '{
    0, 5, 6, 7, 8,
    9, 10, 11, 12, 1,
    2, 3, 4, 13, 14,
    15, 16, 17, 18, 19,
    20, 21, 22, 23, 24
  };

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_RUN,
    STATE_DONE
  } state_t;

  state_t     state;
  logic       prep_active;
  logic [3:0] prep_step;
  logic       sweep_active;
  logic [2:0] round;
  logic [3:0] step;
  logic       sweep_last;

  assign sweep_last = sweep_active && (round == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      load_ready   <= 1'b1;
      prep_active  <= 1'b0;
      prep_step    <= 4'd0;
      sweep_active <= 1'b0;
      round        <= 3'd0;
      step         <= 4'd0;
    end else begin
      if (drain_load && !drain_row) begin
        state      <= STATE_LOAD;
        load_ready <= 1'b0;
      end else if (drain_load && drain_row) begin
        state       <= STATE_RUN;
        prep_active <= 1'b1;
        prep_step   <= 4'd0;
      end else if (state == STATE_DONE && result_take) begin
        state      <= STATE_IDLE;
        load_ready <= 1'b1;
      end

      if (prep_active) begin
        prep_step <= prep_step + 4'd1;
        if (prep_step == 4'd9) begin
          prep_active <= 1'b0;
        end
        if (prep_step == 4'd5) begin
          sweep_active <= 1'b1;
          round        <= 3'd0;
          step         <= 4'd7;
        end
      end

      if (sweep_active) begin
        if (sweep_last) begin
          sweep_active <= 1'b0;
          state        <= STATE_DONE;
        end else if (step == 4'd13) begin
          step  <= 4'd0;
          round <= round + 3'd1;
        end else begin
          step <= step + 4'd1;
        end
      end
    end
  end

  assign active       = (state != STATE_IDLE);
  assign result_valid = (state == STATE_DONE);

  // Pivot in progress (rounds 1..5) and reciprocal of the next pivot (0..4)
  logic pivot_on;
  logic next_on;

  assign pivot_on = sweep_active && (round >= 3'd1) && (round <= 3'd5);
  assign next_on  = sweep_active && (round <= 3'd4);

  // ---------------------------------------------------------------------------
  // Matrix slots and gate attributes
  // ---------------------------------------------------------------------------
  // Slots, u, b and pivot registers carry no reset: each is written before it
  // is read in every gate.
  logic signed [27:0] slot [SLOTS];
  logic signed [27:0] slot_next [SLOTS];
  logic               flag_first;
  logic               flag_second;

  always_ff @(posedge clk) begin
    if (drain_load && !drain_row) begin
      flag_first <= drain_data[312];
      gate       <= drain_gate;
    end
    if (drain_load && drain_row) begin
      flag_second <= drain_data[288];
    end
  end

  assign flagged = flag_first || flag_second;

  // ---------------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------------
  logic signed [28:0] mult_a [4];
  logic signed [27:0] mult_b [4];
  logic               mult_raw;
  logic signed [27:0] mult_round [4];
  logic signed [47:0] mult_raw_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [47:0] raw_unused [1:3];
  /* verilator lint_on UNUSEDSIGNAL */

  rim_sweep_mult u_mult_0 (
    .clk          (clk),
    .a            (mult_a[0]),
    .b            (mult_b[0]),
    .raw          (mult_raw),
    .result_round (mult_round[0]),
    .result_raw   (mult_raw_out)
  );

  for (genvar unit = 1; unit < 4; unit++) begin : g_mult
    rim_sweep_mult u_mult (
      .clk          (clk),
      .a            (mult_a[unit]),
      .b            (mult_b[unit]),
      .raw          (1'b0),
      .result_round (mult_round[unit]),
      .result_raw   (raw_unused[unit])
    );
  end

  // ---------------------------------------------------------------------------
  // Loading and normalisation
  // ---------------------------------------------------------------------------
  logic signed [28:0] trace;
  logic signed [31:0] delta_product;
  logic signed [31:0] delta;

  always_comb begin
    trace = 29'(slot[0]) + 29'(slot[1]) + 29'(slot[2]) + 29'(slot[3]) + 29'(slot[4]);
    delta_product = mult_raw_out[47:16];
    delta = (delta_product < 32'sd1) ? 32'sd1 : delta_product;
  end

  // Bit length of the largest positive diagonal, from the OR of all of them
  logic [26:0] diagonal_or;
  logic [4:0]  largest_bit;
  logic [4:0]  shift_left;

  always_comb begin
    diagonal_or = 27'd0;
    for (int index = 0; index < 5; index++) begin
      if (slot[index] > 28'sd0) begin
        diagonal_or = diagonal_or | slot[index][26:0];
      end
    end
    largest_bit = 5'd0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (diagonal_or[bit_index]) begin
        largest_bit = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_active && prep_step == 4'd4) begin
      exponent   <= 6'sd22 - $signed({1'b0, largest_bit});
      shift_left <= 5'd26 - largest_bit;
    end
  end

  // Five shifters, one group of five slots per cycle: x * 2^(e-5), clamped
  logic signed [27:0] shift_in [5];
  logic signed [27:0] shift_out [5];
  logic [2:0]         shift_group;

  assign shift_group = 3'(prep_step - 4'd5);

  always_comb begin
    for (int unit = 0; unit < 5; unit++) begin
      // The low nine bits fall below the result LSB
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [53:0] widened;
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [44:0] scaled;
      shift_in[unit] = slot[SHIFT_ORDER[unit]];
      for (int group = 1; group < 5; group++) begin
        if (shift_group == 3'(group)) begin
          shift_in[unit] = slot[SHIFT_ORDER[5 * group + unit]];
        end
      end
      widened = 54'(shift_in[unit]) <<< shift_left;
      scaled  = widened[53:9];
      if (scaled > 45'sd134217727) begin
        shift_out[unit] = 28'sh7FFFFFF;
      end else if (scaled < -45'sd134217728) begin
        shift_out[unit] = -28'sh8000000;
      end else begin
        shift_out[unit] = scaled[27:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pivot reciprocal
  // ---------------------------------------------------------------------------
  logic signed [27:0] pivot_value;
  logic [4:0]         pivot_top;
  logic [22:0]        pivot_mantissa_next;
  logic [22:0]        pivot_mantissa;
  logic [4:0]         pivot_k;
  logic [22:0]        seed_value;
  logic [22:0]        seed;
  logic [23:0]        pivot_y;
  logic [24:0]        correction;
  logic [49:0]        reciprocal_wide;
  logic signed [27:0] reciprocal;
  logic signed [27:0] reciprocal_q;

  always_comb begin
    pivot_value = (slot[0] < 28'sd1) ? 28'sd1 : slot[0];
    pivot_top = 5'd0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (pivot_value[bit_index]) begin
        pivot_top = 5'(bit_index);
      end
    end
    if (pivot_top <= 5'd22) begin
      pivot_mantissa_next = 23'(pivot_value << (5'd22 - pivot_top));
    end else begin
      pivot_mantissa_next = 23'(pivot_value >>> (pivot_top - 5'd22));
    end
  end

  always_ff @(posedge clk) begin
    if (next_on && step == 4'd7) begin
      pivot_mantissa <= pivot_mantissa_next;
      pivot_k        <= pivot_top;
    end
    if (next_on && step == 4'd8) begin
      seed <= seed_value;
    end
  end

  rim_recip_table u_seed (
    .index (pivot_mantissa[21:15]),
    .value (seed_value)
  );

  // Newton term from m*y0; then r = y << (13 - k) clamped, or y >> (k - 13).
  // Truncation leaves y just under 2^22 for the top 32 mantissas, so y is
  // raised to 2^22 there.
  always_comb begin
    correction      = 25'h1000000 - 25'(mult_raw_out[46:22]) - 25'(|mult_raw_out[21:0]);
    pivot_y         = (mult_raw_out[46:45] == 2'b00) ? 24'h400000 : mult_raw_out[46:23];
    reciprocal_wide = (50'(pivot_y) << (5'd26 - pivot_k)) >> 13;
    if (reciprocal_wide > 50'd134217727) begin
      reciprocal = 28'sh7FFFFFF;
    end else begin
      reciprocal = $signed(reciprocal_wide[27:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Column of the pivot and its scaled copy
  // ---------------------------------------------------------------------------
  // u = conj(row 0); the negated imaginary part needs a 29th bit for -2^27.
  logic signed [27:0] u_real [4];
  logic signed [28:0] u_imag [4];
  logic signed [27:0] b_real [4];
  logic signed [27:0] b_imag [4];

  always_ff @(posedge clk) begin
    if (pivot_on && step == 4'd0) begin
      for (int column = 0; column < 4; column++) begin
        u_real[column] <= slot[row_real(column + 1)];
        u_imag[column] <= -29'(slot[row_real(column + 1) + 1]);
      end
      reciprocal_q <= reciprocal;
    end
    if (step == 4'd3) begin
      b_real[0] <= mult_round[0];
      b_imag[0] <= mult_round[1];
      b_real[1] <= mult_round[2];
      b_imag[1] <= mult_round[3];
    end
    if (step == 4'd4) begin
      b_real[2] <= mult_round[0];
      b_imag[2] <= mult_round[1];
      b_real[3] <= mult_round[2];
      b_imag[3] <= mult_round[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier schedule
  // ---------------------------------------------------------------------------
  // Steps of one pivot (b_i of column i, (i,j) an update, R1 and R2 the
  // reciprocal products of the next pivot on multiplier 0):
  //   0 b1 b2   1 b3 b4   3 (1,1) (2,2)   4 (1,2)   5 (1,3)   6 (1,4)
  //   7 (2,3)   8 R1 (3,3)   9 (2,4)   10 (3,4)   11 R2 (4,4)
  // Each result is combined three steps after its issue.
  localparam logic [3:0] TAG_NONE  = 4'd0;
  localparam logic [3:0] TAG_D12   = 4'd1;
  localparam logic [3:0] TAG_P12   = 4'd2;
  localparam logic [3:0] TAG_P13   = 4'd3;
  localparam logic [3:0] TAG_P14   = 4'd4;
  localparam logic [3:0] TAG_P23   = 4'd5;
  localparam logic [3:0] TAG_D3    = 4'd6;
  localparam logic [3:0] TAG_P24   = 4'd7;
  localparam logic [3:0] TAG_P34   = 4'd8;
  localparam logic [3:0] TAG_D4    = 4'd9;

  logic [3:0] tag_issue;
  logic [3:0] tag_pipe [3];

  // The specification orients every off-diagonal update by the original
  // indices: b of the lower index times u of the higher. Where the
  // renumbering has put them the other way round (i <= 4-k < j for pivot k),
  // b_j and u_i are used, and lane B adds instead of subtracting because the
  // slot holds the conjugate.
  logic [2:0] boundary;

  assign boundary = 3'd5 - round;

  function automatic logic flipped(input logic [2:0] row, input logic [2:0] column,
                                   input logic [2:0] limit);
    return (row <= limit) && (column > limit);
  endfunction

  // Off-diagonal update (i,j), indices from 1: b and u entries it reads
  function automatic logic [3:0] pair_indexes(input logic [2:0] row, input logic [2:0] column,
                                              input logic [2:0] limit);
    if (flipped(row, column, limit)) begin
      return {2'(column - 3'd1), 2'(row - 3'd1)};
    end
    return {2'(row - 3'd1), 2'(column - 3'd1)};
  endfunction

  logic       pair_issue;
  logic [2:0] pair_issue_row;
  logic [2:0] pair_issue_column;
  logic [1:0] pair_b_index;
  logic [1:0] pair_u_index;

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      mult_a[unit] = 29'sd0;
      mult_b[unit] = 28'sd0;
    end
    mult_raw          = 1'b0;
    tag_issue         = TAG_NONE;
    pair_issue        = 1'b0;
    pair_issue_row    = 3'd1;
    pair_issue_column = 3'd2;

    if (prep_active && prep_step == 4'd0) begin
      mult_a[0] = trace;
      mult_b[0] = $signed({12'd0, cfg_loading});
      mult_raw  = 1'b1;
    end

    if (next_on && step == 4'd8) begin
      mult_a[0] = $signed({6'd0, pivot_mantissa});
      mult_b[0] = $signed({5'd0, seed_value});
      mult_raw  = 1'b1;
    end
    if (next_on && step == 4'd11) begin
      mult_a[0] = $signed({6'd0, seed});
      mult_b[0] = $signed({3'd0, correction});
      mult_raw  = 1'b1;
    end

    if (pivot_on) begin
      case (step)
        4'd0: begin
          mult_a[0] = 29'(slot[row_real(1)]);
          mult_a[1] = -29'(slot[row_real(1) + 1]);
          mult_a[2] = 29'(slot[row_real(2)]);
          mult_a[3] = -29'(slot[row_real(2) + 1]);
          for (int unit = 0; unit < 4; unit++) begin
            mult_b[unit] = reciprocal;
          end
        end
        4'd1: begin
          mult_a[0] = 29'(u_real[2]);
          mult_a[1] = u_imag[2];
          mult_a[2] = 29'(u_real[3]);
          mult_a[3] = u_imag[3];
          for (int unit = 0; unit < 4; unit++) begin
            mult_b[unit] = reciprocal_q;
          end
        end
        4'd3: begin
          mult_a[0] = 29'(u_real[0]);
          mult_a[1] = u_imag[0];
          mult_a[2] = 29'(u_real[1]);
          mult_a[3] = u_imag[1];
          for (int unit = 0; unit < 4; unit++) begin
            mult_b[unit] = mult_round[unit];
          end
          tag_issue = TAG_D12;
        end
        4'd4: begin
          pair_issue        = 1'b1;
          pair_issue_row    = 3'd1;
          pair_issue_column = 3'd2;
          tag_issue         = TAG_P12;
        end
        4'd5: begin
          pair_issue        = 1'b1;
          pair_issue_row    = 3'd1;
          pair_issue_column = 3'd3;
          tag_issue         = TAG_P13;
        end
        4'd6: begin
          pair_issue        = 1'b1;
          pair_issue_row    = 3'd1;
          pair_issue_column = 3'd4;
          tag_issue         = TAG_P14;
        end
        4'd7: begin
          pair_issue        = 1'b1;
          pair_issue_row    = 3'd2;
          pair_issue_column = 3'd3;
          tag_issue         = TAG_P23;
        end
        4'd8: begin
          mult_a[2] = 29'(u_real[2]);
          mult_b[2] = b_real[2];
          mult_a[3] = u_imag[2];
          mult_b[3] = b_imag[2];
          tag_issue = TAG_D3;
        end
        4'd9: begin
          pair_issue        = 1'b1;
          pair_issue_row    = 3'd2;
          pair_issue_column = 3'd4;
          tag_issue         = TAG_P24;
        end
        4'd10: begin
          pair_issue        = 1'b1;
          pair_issue_row    = 3'd3;
          pair_issue_column = 3'd4;
          tag_issue         = TAG_P34;
        end
        4'd11: begin
          mult_a[2] = 29'(u_real[3]);
          mult_b[2] = b_real[3];
          mult_a[3] = u_imag[3];
          mult_b[3] = b_imag[3];
          tag_issue = TAG_D4;
        end
        default: begin
        end
      endcase
    end

    {pair_b_index, pair_u_index} = pair_indexes(pair_issue_row, pair_issue_column, boundary);
    if (pair_issue) begin
      mult_a[0] = 29'(u_real[pair_u_index]);
      mult_b[0] = b_real[pair_b_index];
      mult_a[1] = u_imag[pair_u_index];
      mult_b[1] = b_imag[pair_b_index];
      mult_a[2] = 29'(u_real[pair_u_index]);
      mult_b[2] = b_imag[pair_b_index];
      mult_a[3] = u_imag[pair_u_index];
      mult_b[3] = b_real[pair_b_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe[0] <= TAG_NONE;
      tag_pipe[1] <= TAG_NONE;
      tag_pipe[2] <= TAG_NONE;
    end else begin
      tag_pipe[0] <= tag_issue;
      tag_pipe[1] <= tag_pipe[0];
      tag_pipe[2] <= tag_pipe[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Combine and write back
  // ---------------------------------------------------------------------------
  // Lane A takes multipliers 0 and 1, lane B multipliers 2 and 3. An update
  // of (i,j) reads slot (i,j) and writes slot (i-1,j-1).
  function automatic logic signed [27:0] sat28(input logic signed [29:0] value);
    if (value > 30'sd134217727) begin
      return 28'sh7FFFFFF;
    end
    if (value < -30'sd134217728) begin
      return -28'sh8000000;
    end
    return value[27:0];
  endfunction

  // Lane sources are 5-bit indexes; the read goes through 32 entries, the
  // unused top ones zero, so no index can pass the end of the slots.
  logic signed [27:0] slot_read [32];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      slot_read[index] = (index < SLOTS) ? slot[index % SLOTS] : 28'sd0;
    end
  end

  logic               lane_a_on;
  logic               lane_b_on;
  logic               lane_b_diagonal;
  logic               lane_b_add;
  logic [2:0]         pair_row;
  logic [2:0]         pair_column;
  logic [4:0]         lane_a_source;
  logic [4:0]         lane_a_target;
  logic [4:0]         lane_b_source;
  logic [4:0]         lane_b_target;
  logic signed [27:0] lane_a_sum;
  logic signed [27:0] lane_b_sum;
  logic signed [27:0] lane_a_result;
  logic signed [27:0] lane_b_result;

  always_comb begin
    lane_a_on       = 1'b1;
    lane_b_on       = 1'b1;
    lane_b_diagonal = 1'b0;
    pair_row        = 3'd0;
    pair_column     = 3'd0;
    lane_a_source   = 5'd0;
    lane_a_target   = 5'd0;
    lane_b_source   = 5'd0;
    lane_b_target   = 5'd0;
    case (tag_pipe[2])
      TAG_D12: begin
        lane_a_source   = 5'd1;
        lane_a_target   = 5'd0;
        lane_b_source   = 5'd2;
        lane_b_target   = 5'd1;
        lane_b_diagonal = 1'b1;
      end
      TAG_P12: begin
        pair_row      = 3'd1;
        pair_column   = 3'd2;
        lane_a_source = 5'd13;
        lane_a_target = 5'd5;
      end
      TAG_P13: begin
        pair_row      = 3'd1;
        pair_column   = 3'd3;
        lane_a_source = 5'd15;
        lane_a_target = 5'd7;
      end
      TAG_P14: begin
        pair_row      = 3'd1;
        pair_column   = 3'd4;
        lane_a_source = 5'd17;
        lane_a_target = 5'd9;
      end
      TAG_P23: begin
        pair_row      = 3'd2;
        pair_column   = 3'd3;
        lane_a_source = 5'd19;
        lane_a_target = 5'd13;
      end
      TAG_D3: begin
        lane_a_on       = 1'b0;
        lane_b_source   = 5'd3;
        lane_b_target   = 5'd2;
        lane_b_diagonal = 1'b1;
      end
      TAG_P24: begin
        pair_row      = 3'd2;
        pair_column   = 3'd4;
        lane_a_source = 5'd21;
        lane_a_target = 5'd15;
      end
      TAG_P34: begin
        pair_row      = 3'd3;
        pair_column   = 3'd4;
        lane_a_source = 5'd23;
        lane_a_target = 5'd19;
      end
      TAG_D4: begin
        lane_a_on       = 1'b0;
        lane_b_source   = 5'd4;
        lane_b_target   = 5'd3;
        lane_b_diagonal = 1'b1;
      end
      default: begin
        lane_a_on = 1'b0;
        lane_b_on = 1'b0;
      end
    endcase
    lane_b_add = !lane_b_diagonal && flipped(pair_row, pair_column, boundary);
    if (!lane_b_diagonal) begin
      lane_b_source = lane_a_source + 5'd1;
      lane_b_target = lane_a_target + 5'd1;
    end

    lane_a_sum = sat28(30'(mult_round[0]) + 30'(mult_round[1]));
    if (lane_b_diagonal) begin
      lane_b_sum = sat28(30'(mult_round[2]) + 30'(mult_round[3]));
    end else begin
      lane_b_sum = sat28(30'(mult_round[2]) - 30'(mult_round[3]));
    end
    lane_a_result = sat28(30'(slot_read[lane_a_source]) - 30'(lane_a_sum));
    if (lane_b_add) begin
      lane_b_result = sat28(30'(slot_read[lane_b_source]) + 30'(lane_b_sum));
    end else begin
      lane_b_result = sat28(30'(slot_read[lane_b_source]) - 30'(lane_b_sum));
    end
  end

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      slot_next[index] = slot[index];
    end

    // Record beats
    if (drain_load && !drain_row) begin
      for (int index = 0; index < 13; index++) begin
        slot_next[index] = 28'(signed'(drain_data[24 * index +: 24]));
      end
    end
    if (drain_load && drain_row) begin
      for (int index = 0; index < 12; index++) begin
        slot_next[13 + index] = 28'(signed'(drain_data[24 * index +: 24]));
      end
    end

    // Diagonal loading and normalisation
    if (prep_active && prep_step == 4'd3) begin
      for (int index = 0; index < 5; index++) begin
        slot_next[index] = 28'(slot[index] + delta);
      end
    end
    if (prep_active && prep_step >= 4'd5) begin
      for (int unit = 0; unit < 5; unit++) begin
        for (int group = 0; group < 5; group++) begin
          if (shift_group == 3'(group)) begin
            slot_next[SHIFT_ORDER[5 * group + unit]] = shift_out[unit];
          end
        end
      end
    end

    // Sweep results
    if (lane_a_on) begin
      slot_next[lane_a_target] = lane_a_result;
    end
    if (lane_b_on) begin
      slot_next[lane_b_target] = lane_b_result;
    end
    if (pivot_on && step == 4'd13) begin
      slot_next[11] = b_real[0];
      slot_next[12] = b_imag[0];
      slot_next[17] = b_real[1];
      slot_next[18] = b_imag[1];
      slot_next[21] = b_real[2];
      slot_next[22] = b_imag[2];
      slot_next[23] = b_real[3];
      slot_next[24] = b_imag[3];
    end
    if (sweep_active && round >= 3'd2 && step == 4'd0) begin
      slot_next[4] = -reciprocal_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      slot[index] <= slot_next[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Diagonal sums of -W
  // ---------------------------------------------------------------------------
  always_comb begin
    sum_zero    = -(31'(slot[0]) + 31'(slot[1]) + 31'(slot[2]) + 31'(slot[3]) + 31'(slot[4]));
    sum_real[0] = -(31'(slot[5]) + 31'(slot[13]) + 31'(slot[19]) + 31'(slot[23]));
    sum_imag[0] = -(31'(slot[6]) + 31'(slot[14]) + 31'(slot[20]) + 31'(slot[24]));
    sum_real[1] = -(31'(slot[7]) + 31'(slot[15]) + 31'(slot[21]));
    sum_imag[1] = -(31'(slot[8]) + 31'(slot[16]) + 31'(slot[22]));
    sum_real[2] = -(31'(slot[9]) + 31'(slot[17]));
    sum_imag[2] = -(31'(slot[10]) + 31'(slot[18]));
    sum_real[3] = -31'(slot[11]);
    sum_imag[3] = -31'(slot[12]);
  end

endmodule
