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
  output logic signed [22:0] sum_zero,
  output logic signed [22:0] sum_real [4],
  output logic signed [22:0] sum_imag [4],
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

  // Normalisation order, one slot a cycle, in the order of the first
  // pivot's reads. The pivots start in cycle 1, and slot 0, which they read
  // then, and slot 18, which they read in cycle 25, have no cycle to spare.
  localparam int SHIFT_CYCLES = 25;
  localparam int SHIFT_ORDER [SHIFT_CYCLES] = '{
    0,  5,  6,  7,  8,  11, 12, 9,  10, 1,  2,  13, 14,
    3,  19, 20, 4,  24, 15, 16, 21, 22, 23, 17, 18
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

  // First normalisation step and last step of a pivot
  localparam logic [4:0] SHIFT_START = 5'd4;
  localparam logic [3:0] LAST_STEP   = 4'd14;

  state_t     state;
  logic       prep_active;
  logic [4:0] prep_step;
  logic       sweep_active;
  logic [2:0] round;
  logic [3:0] step;
  logic       sweep_last;

  // The last pivot's updates finish in step 2 of round 6
  assign sweep_last = sweep_active && (round == 3'd6) && (step == 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      load_ready   <= 1'b1;
      prep_active  <= 1'b0;
      prep_step    <= 5'd0;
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
        prep_step   <= 5'd0;
      end else if (state == STATE_DONE && result_take) begin
        state      <= STATE_IDLE;
        load_ready <= 1'b1;
      end

      if (prep_active) begin
        prep_step <= prep_step + 5'd1;
        if (prep_step == SHIFT_START + 5'(SHIFT_CYCLES - 1)) begin
          prep_active <= 1'b0;
        end
        if (prep_step == SHIFT_START) begin
          sweep_active <= 1'b1;
          round        <= 3'd0;
          step         <= 4'd8;
        end
      end

      if (sweep_active) begin
        if (sweep_last) begin
          sweep_active <= 1'b0;
          state        <= STATE_DONE;
        end else if (step == LAST_STEP) begin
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

  // Pivot in progress (rounds 1..5), reciprocal of the next pivot (0..4) and
  // the last updates of the previous pivot, which run into steps 0..2
  logic pivot_on;
  logic next_on;
  logic tail_on;

  assign pivot_on = sweep_active && (round >= 3'd1) && (round <= 3'd5);
  assign next_on  = sweep_active && (round <= 3'd4);
  assign tail_on  = sweep_active && (round >= 3'd2);

  // ---------------------------------------------------------------------------
  // Matrix slots and gate attributes
  // ---------------------------------------------------------------------------
  // Slots, u, b and pivot registers carry no reset: each is written before it
  // is read in every gate.
  logic signed [19:0] slot [SLOTS];
  logic signed [19:0] slot_next [SLOTS];
  logic               flag_first;
  logic               flag_second;

  // Upper bits of the record terms (23:20) and of the loaded diagonal
  // (27:20). They are read only until a slot is normalised, and from then on
  // the slot holds its Q7.13 value alone.
  logic signed [7:0]  diagonal_high [5];
  logic signed [7:0]  diagonal_high_next [5];
  logic signed [3:0]  pair_high [SLOTS - 5];
  logic signed [27:0] loaded [SLOTS];

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      loaded[index] = $signed({diagonal_high[index], slot[index]});
    end
    for (int index = 5; index < SLOTS; index++) begin
      loaded[index] = 28'($signed({pair_high[index - 5], slot[index]}));
    end
  end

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
  logic signed [20:0] mult_a [3];
  logic signed [19:0] mult_b [3];
  logic               mult_raw;
  logic signed [19:0] mult_round [3];
  logic        [35:0] mult_raw_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        [35:0] raw_unused [1:2];
  /* verilator lint_on UNUSEDSIGNAL */

  rim_sweep_mult u_mult_0 (
    .clk          (clk),
    .a            (mult_a[0]),
    .b            (mult_b[0]),
    .raw          (mult_raw),
    .result_round (mult_round[0]),
    .result_raw   (mult_raw_out)
  );

  for (genvar unit = 1; unit < 3; unit++) begin : g_mult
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
  // The product takes the trace cut to its top 20 bits and LOADING raised to
  // at least 4096, and is rounded up. A trace of zero or less enters as zero,
  // because delta is 1 for every such trace whatever the cut. The same adder
  // forms the diagonal sum for the scan, from the slots alone once the gate
  // is loaded.
  logic signed [26:0] trace_term [5];
  logic signed [26:0] trace;
  logic [2:0]         trace_cut;
  logic [19:0]        trace_kept;
  logic [15:0]        loading;
  logic [2:0]         loading_cut;
  logic [35:0]        delta_round;
  logic [35:0]        delta_product;
  logic [25:0]        delta;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      trace_term[index] = (state == STATE_LOAD) ? 27'(loaded[index]) : 27'(slot[index]);
    end
    trace = trace_term[0] + trace_term[1] + trace_term[2] + trace_term[3] + trace_term[4];
    trace_cut = 3'd0;
    for (int bit_index = 20; bit_index < 26; bit_index++) begin
      if (trace[bit_index]) begin
        trace_cut = 3'(bit_index - 19);
      end
    end
    trace_kept = (trace > 27'sd0) ? 20'(trace >> trace_cut) : 20'd0;
    loading    = (cfg_loading < 16'd4096) ? 16'd4096 : cfg_loading;

    delta_round   = (36'd1 << (5'd16 - 5'(loading_cut))) - 36'd1;
    delta_product = (mult_raw_out + delta_round) >> (5'd16 - 5'(loading_cut));
    delta = (delta_product == 36'd0) ? 26'd1 : delta_product[25:0];
  end

  always_ff @(posedge clk) begin
    if (drain_load && drain_row) begin
      loading_cut <= trace_cut;
    end
  end

  // Bit length of the largest positive diagonal, from the OR of all of them
  logic [26:0] diagonal_or;
  logic [4:0]  largest_bit;
  logic [4:0]  shift_left;

  always_comb begin
    diagonal_or = 27'd0;
    for (int index = 0; index < 5; index++) begin
      if (loaded[index] > 28'sd0) begin
        diagonal_or = diagonal_or | loaded[index][26:0];
      end
    end
    largest_bit = 5'd0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (diagonal_or[bit_index]) begin
        largest_bit = 5'(bit_index);
      end
    end
  end

  // e = 22 - top, four below the shift
  assign exponent = $signed({1'b0, shift_left}) - 6'sd4;

  always_ff @(posedge clk) begin
    if (prep_active && prep_step == 5'd3) begin
      shift_left <= 5'd26 - largest_bit;
    end
  end

  // x * 2^(12 - top), clamped
  logic signed [27:0] shift_in;
  logic signed [19:0] shift_out;
  logic [4:0]         shift_cycle;

  assign shift_cycle = prep_step - SHIFT_START;

  always_comb begin
    // The low 14 bits fall below the result LSB
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [53:0] widened;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [39:0] scaled;
    shift_in = 28'sd0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (shift_cycle == 5'(cycle)) begin
        shift_in = loaded[SHIFT_ORDER[cycle]];
      end
    end
    widened = 54'(shift_in) <<< shift_left;
    scaled  = widened[53:14];
    if (scaled > 40'sd524287) begin
      shift_out = 20'sh7FFFF;
    end else if (scaled < -40'sd524288) begin
      shift_out = -20'sh80000;
    end else begin
      shift_out = scaled[19:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Pivot reciprocal
  // ---------------------------------------------------------------------------
  logic signed [19:0] pivot_value;
  logic [4:0]         pivot_top;
  logic [11:0]        pivot_mantissa_next;
  logic [11:0]        pivot_mantissa;
  logic [4:0]         pivot_k;
  logic [11:0]        seed_value;
  logic [11:0]        pivot_y;
  logic [13:0]        correction;
  logic [32:0]        reciprocal_wide;
  logic signed [19:0] reciprocal;
  logic signed [19:0] reciprocal_q;

  always_comb begin
    pivot_value = (slot[0] < 20'sd1) ? 20'sd1 : slot[0];
    pivot_top = 5'd0;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (pivot_value[bit_index]) begin
        pivot_top = 5'(bit_index);
      end
    end
    if (pivot_top <= 5'd11) begin
      pivot_mantissa_next = 12'(pivot_value << (5'd11 - pivot_top));
    end else begin
      pivot_mantissa_next = 12'(pivot_value >>> (pivot_top - 5'd11));
    end
  end

  always_ff @(posedge clk) begin
    if (next_on && step == 4'd8) begin
      pivot_mantissa <= pivot_mantissa_next;
      pivot_k        <= pivot_top;
    end
  end

  rim_recip_table u_seed (
    .index (pivot_mantissa[10:4]),
    .value (seed_value)
  );

  // Newton term t = (2^24 - m*y0) >> 11 from m*y0, y = (y0*t) >> 12, then
  // r = y << (14 - k) clamped, or y >> (k - 14). y stays within 2^11 ..
  // 2^12 - 1 for every mantissa.
  always_comb begin
    correction      = 14'h2000 - 14'(mult_raw_out[23:11]) - 14'(|mult_raw_out[10:0]);
    pivot_y         = mult_raw_out[23:12];
    reciprocal_wide = (33'(pivot_y) << (5'd18 - pivot_k)) >> 4;
    if (reciprocal_wide > 33'd524287) begin
      reciprocal = 20'sh7FFFF;
    end else begin
      reciprocal = $signed(reciprocal_wide[19:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Column of the pivot and its scaled copy
  // ---------------------------------------------------------------------------
  // u = conj(row 0), read from the slots of row 0. The (1,2) update
  // rewrites (0,1) in steps 8 and 9, so u1 is copied in step 14 of the round
  // before, when (0,1) already holds it. The other slots of row 0 are
  // rewritten only after the pivot's last read of them.
  logic signed [19:0] first_real;
  logic signed [19:0] first_imag;
  logic signed [19:0] u_real [4];
  logic signed [19:0] row_imag [4];
  logic signed [19:0] b_real [4];
  logic signed [19:0] b_imag [4];

  always_comb begin
    u_real[0]   = first_real;
    row_imag[0] = first_imag;
    for (int column = 1; column < 4; column++) begin
      u_real[column]   = slot[row_real(column + 1)];
      row_imag[column] = slot[row_real(column + 1) + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (next_on && step == LAST_STEP) begin
      first_real <= slot[row_real(1)];
      first_imag <= slot[row_real(1) + 1];
    end
    if (pivot_on && step == 4'd0) begin
      reciprocal_q <= reciprocal;
    end

    // b1, b2, b4 and b3 leave the multipliers in steps 3 to 6
    if (pivot_on) begin
      case (step)
        4'd3: begin
          b_real[0] <= mult_round[0];
          b_imag[0] <= mult_round[1];
        end
        4'd4: begin
          b_real[1] <= mult_round[0];
          b_imag[1] <= mult_round[1];
        end
        4'd5: begin
          b_real[3] <= mult_round[0];
          b_imag[3] <= mult_round[1];
        end
        4'd6: begin
          b_real[2] <= mult_round[0];
          b_imag[2] <= mult_round[1];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier schedule
  // ---------------------------------------------------------------------------
  // Lane A runs multipliers 0 and 1 side by side. Lane B runs multiplier 2
  // and pairs each product with the one issued a cycle before it, or with
  // multiplier 1 while multiplier 0 forms R1 and R2. Issue steps of one pivot
  // (b_i of column i, (i,j) an update, R1 and R2 the reciprocal products of
  // the next pivot on multiplier 0):
  //   lane A  0 b1  1 b2  2 b4  3 b3  4 (2,2)  5 (1,2)  6 (3,3)  7 (2,3)
  //           8 (4,4)  9 R1  10 (1,3)  11 (2,4)  12 R2  13 (3,4)  14 (1,4)
  //   lane B  3-4 (1,1)  5-6 (1,2)  7-8 (2,3)  9 (3,4)  10-11 (1,3)
  //           12 (2,4)  13-14 (1,4)
  // Each result is combined three steps after its (last) issue, so the last
  // ones land in steps 0..2 of the next pivot. Row 0 is read in place, which
  // sets the order: (1,3) and (1,4) rewrite u2 and u3 after every read of
  // them, and the next pivot takes b4 before b3 because (1,4) lands in its
  // step 2.
  localparam logic [3:0] TAG_NONE = 4'd0;
  localparam logic [3:0] TAG_D1   = 4'd1;
  localparam logic [3:0] TAG_D2   = 4'd2;
  localparam logic [3:0] TAG_D3   = 4'd3;
  localparam logic [3:0] TAG_D4   = 4'd4;
  localparam logic [3:0] TAG_P12  = 4'd5;
  localparam logic [3:0] TAG_P13  = 4'd6;
  localparam logic [3:0] TAG_P14  = 4'd7;
  localparam logic [3:0] TAG_P23  = 4'd8;
  localparam logic [3:0] TAG_P24  = 4'd9;
  localparam logic [3:0] TAG_P34  = 4'd10;

  logic [3:0] tag_a_next;
  logic [3:0] tag_b_next;
  logic       add_b_next;
  logic [3:0] tag_a;
  logic [3:0] tag_b;
  logic       add_b;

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

  // Lane A update of step: diagonal or pair (row, column)
  logic       a_issue;
  logic       a_diagonal;
  logic [2:0] a_row;
  logic [2:0] a_column;
  logic [1:0] a_b_index;
  logic [1:0] a_u_index;

  // Lane B update of step: first or second product of (row, column), or
  // both at once on multipliers 1 and 2
  logic       b_issue;
  logic       b_second;
  logic       b_both;
  logic       b_diagonal;
  logic [2:0] b_row;
  logic [2:0] b_column;
  logic [1:0] b_b_index;
  logic [1:0] b_u_index;

  always_comb begin
    a_issue    = 1'b0;
    a_diagonal = 1'b0;
    a_row      = 3'd1;
    a_column   = 3'd2;
    if (pivot_on) begin
      case (step)
        4'd4: begin
          a_issue    = 1'b1;
          a_diagonal = 1'b1;
          a_row      = 3'd2;
        end
        4'd5: begin
          a_issue    = 1'b1;
        end
        4'd6: begin
          a_issue    = 1'b1;
          a_diagonal = 1'b1;
          a_row      = 3'd3;
        end
        4'd7: begin
          a_issue    = 1'b1;
          a_row      = 3'd2;
          a_column   = 3'd3;
        end
        4'd8: begin
          a_issue    = 1'b1;
          a_diagonal = 1'b1;
          a_row      = 3'd4;
        end
        4'd10: begin
          a_issue    = 1'b1;
          a_column   = 3'd3;
        end
        4'd11: begin
          a_issue    = 1'b1;
          a_row      = 3'd2;
          a_column   = 3'd4;
        end
        4'd13: begin
          a_issue    = 1'b1;
          a_row      = 3'd3;
          a_column   = 3'd4;
        end
        4'd14: begin
          a_issue    = 1'b1;
          a_column   = 3'd4;
        end
        default: begin
        end
      endcase
    end
    if (a_diagonal) begin
      a_b_index = 2'(a_row - 3'd1);
      a_u_index = 2'(a_row - 3'd1);
    end else begin
      {a_b_index, a_u_index} = pair_indexes(a_row, a_column, boundary);
    end

    // Column of b_i in steps 0..3
    case (step)
      4'd0:    a_u_index = 2'd0;
      4'd1:    a_u_index = 2'd1;
      4'd2:    a_u_index = 2'd3;
      4'd3:    a_u_index = 2'd2;
      default: begin
      end
    endcase
  end

  always_comb begin
    b_issue    = 1'b0;
    b_second   = 1'b0;
    b_both     = 1'b0;
    b_diagonal = 1'b0;
    b_row      = 3'd1;
    b_column   = 3'd2;
    if (pivot_on) begin
      case (step)
        4'd3, 4'd4: begin
          b_issue    = 1'b1;
          b_second   = (step == 4'd4);
          b_diagonal = 1'b1;
        end
        4'd5, 4'd6: begin
          b_issue  = 1'b1;
          b_second = (step == 4'd6);
        end
        4'd7, 4'd8: begin
          b_issue  = 1'b1;
          b_second = (step == 4'd8);
          b_row    = 3'd2;
          b_column = 3'd3;
        end
        4'd9: begin
          b_issue  = 1'b1;
          b_second = 1'b1;
          b_both   = 1'b1;
          b_row    = 3'd3;
          b_column = 3'd4;
        end
        4'd10, 4'd11: begin
          b_issue  = 1'b1;
          b_second = (step == 4'd11);
          b_column = 3'd3;
        end
        4'd12: begin
          b_issue  = 1'b1;
          b_second = 1'b1;
          b_both   = 1'b1;
          b_row    = 3'd2;
          b_column = 3'd4;
        end
        4'd13, 4'd14: begin
          b_issue  = 1'b1;
          b_second = (step == 4'd14);
          b_column = 3'd4;
        end
        default: begin
        end
      endcase
    end
    if (b_diagonal) begin
      b_b_index = 2'(b_row - 3'd1);
      b_u_index = 2'(b_row - 3'd1);
    end else begin
      {b_b_index, b_u_index} = pair_indexes(b_row, b_column, boundary);
    end
  end

  // Operands. The negated imaginary part of u needs a 21st bit for -2^19.
  logic signed [20:0] lane_a_u_real;
  logic signed [20:0] lane_a_u_imag;
  logic signed [20:0] lane_b_u_real;
  logic signed [20:0] lane_b_u_imag;

  assign lane_a_u_real = 21'(u_real[a_u_index]);
  assign lane_a_u_imag = -21'(row_imag[a_u_index]);
  assign lane_b_u_real = 21'(u_real[b_u_index]);
  assign lane_b_u_imag = -21'(row_imag[b_u_index]);

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      mult_a[unit] = 21'sd0;
      mult_b[unit] = 20'sd0;
    end
    mult_raw = 1'b0;

    // The loading product starts with the second beat; the diagonal came
    // with the first
    if (drain_load && drain_row) begin
      mult_a[0] = $signed({1'b0, trace_kept});
      mult_b[0] = $signed({4'd0, loading});
      mult_raw  = 1'b1;
    end

    if (next_on && step == 4'd9) begin
      mult_a[0] = $signed({9'd0, pivot_mantissa});
      mult_b[0] = $signed({8'd0, seed_value});
      mult_raw  = 1'b1;
    end
    // The mantissa holds until the next step 8, so the table still gives
    // the seed of step 9
    if (next_on && step == 4'd12) begin
      mult_a[0] = $signed({9'd0, seed_value});
      mult_b[0] = $signed({6'd0, correction});
      mult_raw  = 1'b1;
    end

    // b_i = u_i * r
    if (pivot_on && step <= 4'd3) begin
      mult_a[0] = lane_a_u_real;
      mult_a[1] = lane_a_u_imag;
      mult_b[0] = (step == 4'd0) ? reciprocal : reciprocal_q;
      mult_b[1] = (step == 4'd0) ? reciprocal : reciprocal_q;
    end

    // (2,2) and (3,3) are issued as b2 and b3 come out of the multipliers
    if (a_issue) begin
      mult_a[0] = lane_a_u_real;
      mult_a[1] = lane_a_u_imag;
      if (step == 4'd4 || step == 4'd6) begin
        mult_b[0] = mult_round[0];
        mult_b[1] = mult_round[1];
      end else begin
        mult_b[0] = b_real[a_b_index];
        mult_b[1] = b_imag[a_b_index];
      end
    end

    // First product: Re u * Im b, or Im u * Im b for (1,1) with b1 as it
    // comes out of multiplier 1. Second product: Im u * Re b, or Re u * Re b.
    if (b_both) begin
      mult_a[1] = lane_b_u_real;
      mult_b[1] = b_imag[b_b_index];
    end
    if (b_issue) begin
      if (b_second == b_diagonal) begin
        mult_a[2] = lane_b_u_real;
      end else begin
        mult_a[2] = lane_b_u_imag;
      end
      if (b_second) begin
        mult_b[2] = b_real[b_b_index];
      end else if (b_diagonal) begin
        mult_b[2] = mult_round[1];
      end else begin
        mult_b[2] = b_imag[b_b_index];
      end
    end
  end

  // Updates combined in the next step, issued two steps before this one.
  // The last two of a pivot are combined in the next round, whose boundary
  // is one lower.
  always_comb begin
    tag_a_next = TAG_NONE;
    tag_b_next = TAG_NONE;
    add_b_next = 1'b0;
    if (pivot_on) begin
      case (step)
        4'd6: begin
          tag_a_next = TAG_D2;
          tag_b_next = TAG_D1;
        end
        4'd7: begin
          tag_a_next = TAG_P12;
        end
        4'd8: begin
          tag_a_next = TAG_D3;
          tag_b_next = TAG_P12;
          add_b_next = flipped(3'd1, 3'd2, boundary);
        end
        4'd9: begin
          tag_a_next = TAG_P23;
        end
        4'd10: begin
          tag_a_next = TAG_D4;
          tag_b_next = TAG_P23;
          add_b_next = flipped(3'd2, 3'd3, boundary);
        end
        4'd11: begin
          tag_b_next = TAG_P34;
          add_b_next = flipped(3'd3, 3'd4, boundary);
        end
        4'd12: begin
          tag_a_next = TAG_P13;
        end
        4'd13: begin
          tag_a_next = TAG_P24;
          tag_b_next = TAG_P13;
          add_b_next = flipped(3'd1, 3'd3, boundary);
        end
        4'd14: begin
          tag_b_next = TAG_P24;
          add_b_next = flipped(3'd2, 3'd4, boundary);
        end
        default: begin
        end
      endcase
    end
    if (tail_on) begin
      case (step)
        4'd0: begin
          tag_a_next = TAG_P34;
        end
        4'd1: begin
          tag_a_next = TAG_P14;
          tag_b_next = TAG_P14;
          add_b_next = flipped(3'd1, 3'd4, boundary + 3'd1);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= TAG_NONE;
      tag_b <= TAG_NONE;
      add_b <= 1'b0;
    end else begin
      tag_a <= tag_a_next;
      tag_b <= tag_b_next;
      add_b <= add_b_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Combine and write back
  // ---------------------------------------------------------------------------
  // An update of (i,j) reads slot (i,j) and writes slot (i-1,j-1). Lane A
  // gives diagonals and real parts, lane B (1,1) and imaginary parts.
  function automatic logic signed [19:0] sat20(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'sh7FFFF;
    end
    if (value < -22'sd524288) begin
      return -20'sh80000;
    end
    return value[19:0];
  endfunction

  // Lane B's first product, one cycle old, or from multiplier 1 for (2,4)
  // and (3,4)
  logic signed [19:0] first_product;
  logic signed [19:0] lane_b_first;

  always_ff @(posedge clk) begin
    first_product <= mult_round[2];
  end

  assign lane_b_first = (tag_b == TAG_P24 || tag_b == TAG_P34) ? mult_round[1] : first_product;

  logic               lane_a_on;
  logic               lane_b_on;
  logic [4:0]         lane_a_source;
  logic [4:0]         lane_a_target;
  logic [4:0]         lane_b_source;
  logic [4:0]         lane_b_target;
  logic signed [19:0] lane_a_read;
  logic signed [19:0] lane_b_read;
  logic signed [19:0] lane_a_sum;
  logic signed [19:0] lane_b_sum;
  logic signed [19:0] lane_a_result;
  logic signed [19:0] lane_b_result;

  always_comb begin
    lane_a_on     = 1'b1;
    lane_a_source = 5'd0;
    lane_a_target = 5'd0;
    case (tag_a)
      TAG_D2: begin
        lane_a_source = 5'd2;
        lane_a_target = 5'd1;
      end
      TAG_D3: begin
        lane_a_source = 5'd3;
        lane_a_target = 5'd2;
      end
      TAG_D4: begin
        lane_a_source = 5'd4;
        lane_a_target = 5'd3;
      end
      TAG_P12: begin
        lane_a_source = 5'd13;
        lane_a_target = 5'd5;
      end
      TAG_P13: begin
        lane_a_source = 5'd15;
        lane_a_target = 5'd7;
      end
      TAG_P14: begin
        lane_a_source = 5'd17;
        lane_a_target = 5'd9;
      end
      TAG_P23: begin
        lane_a_source = 5'd19;
        lane_a_target = 5'd13;
      end
      TAG_P24: begin
        lane_a_source = 5'd21;
        lane_a_target = 5'd15;
      end
      TAG_P34: begin
        lane_a_source = 5'd23;
        lane_a_target = 5'd19;
      end
      default: begin
        lane_a_on = 1'b0;
      end
    endcase

    lane_b_on     = 1'b1;
    lane_b_source = 5'd0;
    lane_b_target = 5'd0;
    case (tag_b)
      TAG_D1: begin
        lane_b_source = 5'd1;
        lane_b_target = 5'd0;
      end
      TAG_P12: begin
        lane_b_source = 5'd14;
        lane_b_target = 5'd6;
      end
      TAG_P13: begin
        lane_b_source = 5'd16;
        lane_b_target = 5'd8;
      end
      TAG_P14: begin
        lane_b_source = 5'd18;
        lane_b_target = 5'd10;
      end
      TAG_P23: begin
        lane_b_source = 5'd20;
        lane_b_target = 5'd14;
      end
      TAG_P24: begin
        lane_b_source = 5'd22;
        lane_b_target = 5'd16;
      end
      TAG_P34: begin
        lane_b_source = 5'd24;
        lane_b_target = 5'd20;
      end
      default: begin
        lane_b_on = 1'b0;
      end
    endcase

    lane_a_read = 20'sd0;
    lane_b_read = 20'sd0;
    for (int index = 0; index < SLOTS; index++) begin
      if (lane_a_source == 5'(index)) begin
        lane_a_read = slot[index];
      end
      if (lane_b_source == 5'(index)) begin
        lane_b_read = slot[index];
      end
    end

    lane_a_sum = sat20(22'(mult_round[0]) + 22'(mult_round[1]));
    if (tag_b == TAG_D1) begin
      lane_b_sum = sat20(22'(lane_b_first) + 22'(mult_round[2]));
    end else begin
      lane_b_sum = sat20(22'(lane_b_first) - 22'(mult_round[2]));
    end
    lane_a_result = sat20(22'(lane_a_read) - 22'(lane_a_sum));
    if (add_b) begin
      lane_b_result = sat20(22'(lane_b_read) + 22'(lane_b_sum));
    end else begin
      lane_b_result = sat20(22'(lane_b_read) - 22'(lane_b_sum));
    end
  end

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      slot_next[index] = slot[index];
    end
    for (int index = 0; index < 5; index++) begin
      diagonal_high_next[index] = diagonal_high[index];
    end

    // Record beats
    if (drain_load && !drain_row) begin
      for (int index = 0; index < 13; index++) begin
        slot_next[index] = drain_data[24 * index +: 20];
      end
      for (int index = 0; index < 5; index++) begin
        diagonal_high_next[index] = 8'(signed'(drain_data[24 * index + 20 +: 4]));
      end
    end
    if (drain_load && drain_row) begin
      for (int index = 0; index < 12; index++) begin
        slot_next[13 + index] = drain_data[24 * index +: 20];
      end
    end

    // Diagonal loading and normalisation
    if (prep_active && prep_step == 5'd2) begin
      for (int index = 0; index < 5; index++) begin
        {diagonal_high_next[index], slot_next[index]} = loaded[index] + $signed({2'b00, delta});
      end
    end
    if (prep_active && prep_step >= SHIFT_START) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        if (shift_cycle == 5'(cycle)) begin
          slot_next[SHIFT_ORDER[cycle]] = shift_out;
        end
      end
    end

    // Sweep results. b1 becomes row 0 of the next pivot and goes back at
    // once; b2..b4 wait for the previous pivot's last reads of their slots.
    if (lane_a_on) begin
      slot_next[lane_a_target] = lane_a_result;
    end
    if (lane_b_on) begin
      slot_next[lane_b_target] = lane_b_result;
    end
    if (pivot_on && step == LAST_STEP) begin
      slot_next[11] = b_real[0];
      slot_next[12] = b_imag[0];
    end
    if (tail_on && step == 4'd2) begin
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
    for (int index = 0; index < 5; index++) begin
      diagonal_high[index] <= diagonal_high_next[index];
    end
    if (drain_load && !drain_row) begin
      for (int index = 5; index < 13; index++) begin
        pair_high[index - 5] <= drain_data[24 * index + 20 +: 4];
      end
    end
    if (drain_load && drain_row) begin
      for (int index = 0; index < 12; index++) begin
        pair_high[index + 8] <= drain_data[24 * index + 20 +: 4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Diagonal sums of -W
  // ---------------------------------------------------------------------------
  always_comb begin
    sum_zero    = -23'(trace);
    sum_real[0] = -(23'(slot[5]) + 23'(slot[13]) + 23'(slot[19]) + 23'(slot[23]));
    sum_imag[0] = -(23'(slot[6]) + 23'(slot[14]) + 23'(slot[20]) + 23'(slot[24]));
    sum_real[1] = -(23'(slot[7]) + 23'(slot[15]) + 23'(slot[21]));
    sum_imag[1] = -(23'(slot[8]) + 23'(slot[16]) + 23'(slot[22]));
    sum_real[2] = -(23'(slot[9]) + 23'(slot[17]));
    sum_imag[2] = -(23'(slot[10]) + 23'(slot[18]));
    sum_real[3] = -23'(slot[11]);
    sum_imag[3] = -23'(slot[12]);
  end

endmodule
