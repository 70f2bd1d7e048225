// ============================================================================
// rim_demod.sv
// Carrier phase rotation and coherent sums
// ============================================================================

module rim_demod (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic [8:0]         cfg_gate_count,
  input  logic [6:0]         cfg_coh_len,
  input  logic [79:0]        cfg_phase,
  input  logic               dwell_start_accept,

  input  logic               s_valid,
  input  logic signed [15:0] s_i,
  input  logic signed [15:0] s_q,
  input  logic [7:0]         s_gate,
  input  logic [2:0]         s_carrier,

  output logic [7:0]         mem_addr,
  output logic               mem_read,
  output logic               mem_write,
  output logic [255:0]       mem_wdata,
  // Bits 255:240 of a row are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       mem_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               z_valid,
  output logic [7:0]         z_gate,
  output logic [239:0]       z_data,
  output logic               demod_busy
);

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  // A sample takes cycles t0 (s_valid, row read) to t5 (row write, z_valid).
  // The store's read register holds the row from t2 to the next read, which
  // comes at t8 or later.

  logic [5:1] stage_valid;
  logic       rmw_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[4:1], s_valid};
    end
  end

  assign rmw_active = |stage_valid;
  assign demod_busy = s_valid | rmw_active;

  // ---------------------------------------------------------------------------
  // Pulse counters
  // ---------------------------------------------------------------------------

  logic [5:0] pulse [5];
  logic [5:0] pulse_now;
  logic [6:0] coh_last;
  logic       last_gate;
  logic       pulse_first;
  logic       pulse_final;

  assign coh_last  = cfg_coh_len - 7'd1;
  assign last_gate = {1'b0, s_gate} == cfg_gate_count - 9'd1;

  always_comb begin
    case (s_carrier)
      3'd0:    pulse_now = pulse[0];
      3'd1:    pulse_now = pulse[1];
      3'd2:    pulse_now = pulse[2];
      3'd3:    pulse_now = pulse[3];
      default: pulse_now = pulse[4];
    endcase
  end

  assign pulse_first = pulse_now == 6'd0;
  assign pulse_final = {1'b0, pulse_now} == coh_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 5; c++) begin
        pulse[c] <= 6'd0;
      end
    end else if (dwell_start_accept) begin
      for (int c = 0; c < 5; c++) begin
        pulse[c] <= 6'd0;
      end
    end else if (s_valid && last_gate) begin
      for (int c = 0; c < 5; c++) begin
        if (s_carrier == 3'(c)) begin
          pulse[c] <= pulse_final ? 6'd0 : pulse[c] + 6'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rows started in this dwell
  // ---------------------------------------------------------------------------

  // The store cannot be swept at dwell_start, because a sample may come in
  // the same cycle. A row that no sample of the current dwell has read is
  // taken as zero instead, whatever the last dwell left in it. The dwell's
  // first sample reaches this stage a cycle after the accepted dwell_start,
  // so the clear wins over the bit of a sample in that cycle.
  logic [255:0] row_live;
  logic         live_now;
  logic         live_clk;

  assign live_now = row_live[s_gate];

  rim_clock_gate u_clock_gate_live (
    .clk_in      (clk),
    .enable      (s_valid | dwell_start_accept),
    .test_enable (test_enable),
    .clk_out     (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_live <= '0;
    end else begin
      for (int row = 0; row < 256; row++) begin
        row_live[row] <= (row_live[row] | (s_valid && s_gate == 8'(row))) & ~dwell_start_accept;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample capture (t0)
  // ---------------------------------------------------------------------------

  // These hold from t0 to the next sample, at least eight cycles later.
  logic               sample_clk;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [7:0]         gate;
  logic [2:0]         carrier;
  logic               first;
  logic               live;
  logic               complete;
  logic [15:0]        phase;
  logic [15:0]        phase_select;

  always_comb begin
    case (s_carrier)
      3'd0:    phase_select = cfg_phase[15:0];
      3'd1:    phase_select = cfg_phase[31:16];
      3'd2:    phase_select = cfg_phase[47:32];
      3'd3:    phase_select = cfg_phase[63:48];
      default: phase_select = cfg_phase[79:64];
    endcase
  end

  rim_clock_gate u_clock_gate_sample (
    .clk_in      (clk),
    .enable      (s_valid),
    .test_enable (test_enable),
    .clk_out     (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 16'sd0;
      sample_q <= 16'sd0;
      gate     <= 8'd0;
      carrier  <= 3'd0;
      first    <= 1'b0;
      live     <= 1'b0;
      complete <= 1'b0;
      phase    <= 16'd0;
    end else begin
      sample_i <= s_i;
      sample_q <= s_q;
      gate     <= s_gate;
      carrier  <= s_carrier;
      first    <= pulse_first | ~live_now;
      live     <= live_now;
      complete <= (s_carrier == 3'd4) && pulse_final;
      phase    <= phase_select;
    end
  end

  // ---------------------------------------------------------------------------
  // Sine and cosine (t1)
  // ---------------------------------------------------------------------------

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic               sincos_clk;

  // The table's output register has no enable. Its clock runs only in t1,
  // the cycle after phase is loaded, because t2 is its only reader.
  rim_clock_gate u_clock_gate_sincos (
    .clk_in      (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .clk_out     (sincos_clk)
  );

  rim_sincos u_sincos (
    .clk     (sincos_clk),
    .phase   (phase),
    .cos_out (cosine),
    .sin_out (sine)
  );

  // ---------------------------------------------------------------------------
  // Partial products (t2)
  // ---------------------------------------------------------------------------

  // Each 16x16 product is split at bit 8 of the sine or cosine, so the stage
  // holds a 16x9 multiply and the sum of the halves moves to t3.
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  sine_high;

  assign cosine_low  = signed'({1'b0, cosine[7:0]});
  assign cosine_high = cosine[15:8];
  assign sine_low    = signed'({1'b0, sine[7:0]});
  assign sine_high   = sine[15:8];

  // No reset: read only at t3 and t4, after the t2 load.
  logic               product_clk;
  logic signed [24:0] i_cos_low;
  logic signed [23:0] i_cos_high;
  logic signed [24:0] q_sin_low;
  logic signed [23:0] q_sin_high;
  logic signed [24:0] q_cos_low;
  logic signed [23:0] q_cos_high;
  logic signed [24:0] i_sin_low;
  logic signed [23:0] i_sin_high;

  rim_clock_gate u_clock_gate_product (
    .clk_in      (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .clk_out     (product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos_low  <= sample_i * cosine_low;
    i_cos_high <= sample_i * cosine_high;
    q_sin_low  <= sample_q * sine_low;
    q_sin_high <= sample_q * sine_high;
    q_cos_low  <= sample_q * cosine_low;
    q_cos_high <= sample_q * cosine_high;
    i_sin_low  <= sample_i * sine_low;
    i_sin_high <= sample_i * sine_high;
  end

  // ---------------------------------------------------------------------------
  // Rotated sample and old sum (t3)
  // ---------------------------------------------------------------------------

  // The rounding shift drops bits 13:0
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] rotated_i_full;
  logic signed [31:0] rotated_q_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic signed [23:0] old_i;
  logic signed [23:0] old_q;
  logic [47:0]        old_sum;
  logic               rotate_clk;

  assign rotated_i_full = ((32'(i_cos_high) + 32'(q_sin_high)) <<< 8)
                        + 32'(i_cos_low) + 32'(q_sin_low) + 32'sd8192;
  assign rotated_q_full = ((32'(q_cos_high) - 32'(i_sin_high)) <<< 8)
                        + 32'(q_cos_low) - 32'(i_sin_low) + 32'sd8192;

  always_comb begin
    case (carrier)
      3'd0:    old_sum = mem_rdata[47:0];
      3'd1:    old_sum = mem_rdata[95:48];
      3'd2:    old_sum = mem_rdata[143:96];
      3'd3:    old_sum = mem_rdata[191:144];
      default: old_sum = mem_rdata[239:192];
    endcase
  end

  rim_clock_gate u_clock_gate_rotate (
    .clk_in      (clk),
    .enable      (stage_valid[3]),
    .test_enable (test_enable),
    .clk_out     (rotate_clk)
  );

  // No reset: read only at t4, after the t3 load.
  always_ff @(posedge rotate_clk) begin
    rotated_i <= rotated_i_full[31:14];
    rotated_q <= rotated_q_full[31:14];
    old_i     <= old_sum[23:0];
    old_q     <= old_sum[47:24];
  end

  // ---------------------------------------------------------------------------
  // Coherent sum (t4)
  // ---------------------------------------------------------------------------

  function automatic logic signed [23:0] sat_add(input logic signed [23:0] sum,
                                                 input logic signed [17:0] term);
    logic signed [24:0] total;
    total = 25'(sum) + 25'(term);
    if (total[24] != total[23]) begin
      sat_add = total[24] ? -24'sd8388608 : 24'sd8388607;
    end else begin
      sat_add = total[23:0];
    end
  endfunction

  logic signed [23:0] new_i;
  logic signed [23:0] new_q;
  logic [239:0]       new_row;
  logic               row_clk;
  logic               row_clear;

  assign new_i = first ? 24'(rotated_i) : sat_add(old_i, rotated_i);
  assign new_q = first ? 24'(rotated_q) : sat_add(old_q, rotated_q);

  always_comb begin
    new_row = live ? mem_rdata[239:0] : 240'd0;
    for (int c = 0; c < 5; c++) begin
      if (carrier == 3'(c)) begin
        new_row[48*c+:48] = {new_q, new_i};
      end
    end
  end

  rim_clock_gate u_clock_gate_row (
    .clk_in      (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_enable),
    .clk_out     (row_clk)
  );

  // No reset: z_data is only read with z_valid, after the t4 load.
  always_ff @(posedge row_clk) begin
    z_data <= new_row;
  end

  // A copy of complete taken with the row, so that the store's data pins
  // change only at t5. Its reset value keeps them at zero from the reset
  // sweep to the first row write.
  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_clear <= 1'b1;
    end else begin
      row_clear <= complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Row write and z (t5)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= stage_valid[4] & complete;
    end
  end

  assign z_gate = gate;

  // The interval's last sample clears the row for the next interval.
  assign mem_read  = s_valid;
  assign mem_write = stage_valid[5];
  assign mem_addr  = stage_valid[5] ? gate : s_gate;
  assign mem_wdata = {16'd0, row_clear ? 240'd0 : z_data};

  // ---------------------------------------------------------------------------
  // Slot assertions
  // ---------------------------------------------------------------------------

  // The row write of a sample lands at t5, inside the first seven cycles of
  // its eight-cycle slot.
  /* verilator lint_off SYNCASYNCNET */
  rmw_within_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(s_valid, 5) |-> mem_write && mem_addr == $past(s_gate, 5)
  );

  one_sample_in_rmw: assert property (
    @(posedge clk) disable iff (!rst_n)
    rmw_active |-> !s_valid
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
