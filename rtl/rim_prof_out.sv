// ============================================================================
// rim_prof_out.sv
// Gate-ordered packet merge and AXI4-Stream output
// ============================================================================

module rim_prof_out #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic [8:0]                prof_gate_count,
  output logic                      profile_done,

  input  logic [NUM_ENGINES-1:0]    pkt_ready,
  input  logic [NUM_ENGINES*8-1:0]  pkt_gate,
  input  logic [NUM_ENGINES-1:0]    pkt_valid,
  input  logic [NUM_ENGINES*64-1:0] pkt_data,
  input  logic [NUM_ENGINES-1:0]    pkt_last,
  output logic [NUM_ENGINES-1:0]    pkt_take,

  output logic [63:0]               prof_tdata,
  output logic                      prof_tvalid,
  output logic                      prof_tlast,
  output logic [7:0]                prof_tuser,
  input  logic                      prof_tready
);

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  logic [7:0]             expected_gate;
  logic                   final_gate;
  logic [NUM_ENGINES-1:0] grant;
  logic                   packet_gap;
  logic [NUM_ENGINES-1:0] gate_match;
  logic [NUM_ENGINES-1:0] grant_next;
  logic                   skid_valid;

  always_comb begin
    for (int n = 0; n < NUM_ENGINES; n++) begin
      gate_match[n] = pkt_ready[n] && (pkt_gate[8*n +: 8] == expected_gate);
    end
  end

  // Lowest matching engine; two engines never hold the same gate.
  always_comb begin
    grant_next = '0;
    for (int n = NUM_ENGINES - 1; n >= 0; n--) begin
      if (gate_match[n]) begin
        grant_next    = '0;
        grant_next[n] = 1'b1;
      end
    end
  end

  assign pkt_take = skid_valid ? '0 : grant;

  // ---------------------------------------------------------------------------
  // Beat select
  // ---------------------------------------------------------------------------

  logic        beat_move;
  logic [63:0] beat_data;
  logic        beat_last;

  always_comb begin
    beat_move = 1'b0;
    beat_data = '0;
    beat_last = 1'b0;
    for (int n = 0; n < NUM_ENGINES; n++) begin
      if (grant[n]) begin
        beat_move = pkt_valid[n] && pkt_take[n];
        beat_data = pkt_data[64*n +: 64];
        beat_last = pkt_last[n];
      end
    end
  end

  // One idle cycle after each packet, so a pkt_ready that falls one cycle
  // after the last beat is never taken for the next gate (gate count 1 wraps
  // the expected gate back to the same value).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant         <= '0;
      packet_gap    <= 1'b0;
      expected_gate <= '0;
      final_gate    <= 1'b0;
    end else begin
      packet_gap <= 1'b0;
      if (grant == '0) begin
        if (!packet_gap) begin
          grant      <= grant_next;
          final_gate <= ({1'b0, expected_gate} == prof_gate_count - 9'd1);
        end
      end else if (beat_move && beat_last) begin
        grant         <= '0;
        packet_gap    <= 1'b1;
        expected_gate <= final_gate ? 8'd0 : expected_gate + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register slice
  // ---------------------------------------------------------------------------

  // A skid entry takes the beat that arrives while the output stalls, so
  // prof_tready only steers register enables.
  logic        out_done;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [7:0]  skid_user;
  logic        skid_done;
  logic        out_load;
  logic        slice_clk;

  assign out_load = !prof_tvalid || prof_tready;

  // With no grant, no skid entry and prof_tvalid low, the slice already holds
  // what a load would write (tvalid, tdata, tlast and out_done at 0, tuser at
  // expected_gate, which moves only under a grant), so its clock may stop.
  // The skid registers load only under a grant.
  rim_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (skid_valid || grant != '0 || prof_tvalid),
    .test_enable (test_enable),
    .clk_out     (slice_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (beat_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_tvalid <= 1'b0;
      prof_tdata  <= '0;
      prof_tlast  <= 1'b0;
      prof_tuser  <= '0;
      out_done    <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        prof_tvalid <= 1'b1;
        prof_tdata  <= skid_data;
        prof_tlast  <= skid_last;
        prof_tuser  <= skid_user;
        out_done    <= skid_done;
      end else begin
        prof_tvalid <= beat_move;
        prof_tdata  <= beat_data;
        prof_tlast  <= beat_last;
        prof_tuser  <= expected_gate;
        out_done    <= beat_last && final_gate;
      end
    end
  end

  // Skid data is written before skid_valid is set, so it needs no reset.
  always_ff @(posedge slice_clk) begin
    if (!out_load && beat_move) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
      skid_user <= expected_gate;
      skid_done <= beat_last && final_gate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_done <= 1'b0;
    end else begin
      profile_done <= prof_tvalid && prof_tready && prof_tlast && out_done;
    end
  end

endmodule
