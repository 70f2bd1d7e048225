// ============================================================================
// gate_scan_tb.sv
// Scan shift through every chain of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module gate_scan_tb;

  localparam int  CHAINS     = 8;
  localparam int  LENGTH_MAX = 4096;
  localparam int  GAP        = 16;
  localparam int  SNAPSHOTS  = 32;
  localparam int  STREAM_MAX = 3 * LENGTH_MAX + GAP + SNAPSHOTS + 64;
  localparam real SHIFT_NS   = 50.0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire  [63:0] prof_tdata;
  wire         prof_tvalid;
  wire         prof_tlast;
  wire  [7:0]  prof_tuser;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  // Both clocks run the same 50 ns shift clock.
  rim_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (1'b0),
    .smp_i          (16'd0),
    .smp_q          (16'd0),
    .smp_gate       (8'd0),
    .smp_carrier    (3'd0),
    .dwell_start    (1'b0),
    .dwell_end      (1'b0),
    .prof_tdata     (prof_tdata),
    .prof_tvalid    (prof_tvalid),
    .prof_tlast     (prof_tlast),
    .prof_tuser     (prof_tuser),
    .prof_tready    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Traced chains
  // ---------------------------------------------------------------------------
  // chain_taps.svh connects the output of the flop at each position of each
  // chain (position 1 next to scan_in), and marks the flops that hold the
  // inverse of the shifted bit.
  wire [LENGTH_MAX:1] chain_tap        [CHAINS];
  wire [LENGTH_MAX:1] chain_tap_invert [CHAINS];

  `include "chain_taps.svh"

  int length [CHAINS];
  bit invert [CHAINS];
  int length_max;

  task automatic read_chains();
    string path;
    int    handle;
    int    index, flops, inversion;
    bit    found [CHAINS];
    path = "build/gate/net/chains.txt";
    void'($value$plusargs("chains=%s", path));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    found = '{default: 1'b0};
    while ($fscanf(handle, "%d %d %d\n", index, flops, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > LENGTH_MAX) begin
        $error("%s: bad line for chain %0d", path, index);
        $finish;
      end
      length[index] = flops;
      invert[index] = inversion[0];
      found[index]  = 1'b1;
    end
    $fclose(handle);
    foreach (found[chain])
      if (!found[chain]) begin
        $error("%s: chain %0d is missing", path, chain);
        $finish;
      end
    length_max = 0;
    foreach (length[chain])
      if (length[chain] > length_max)
        length_max = length[chain];
  endtask

  // ---------------------------------------------------------------------------
  // Shift streams
  // ---------------------------------------------------------------------------
  // Every chain gets zeros to flush it, one walking one, a gap, a
  // pseudo-random run that fills the longest chain, then zeros until the last
  // bit has left. Bit t is on scan_in before rising edge t.
  bit stream [CHAINS][STREAM_MAX];
  int one_at;
  int random_from;
  int random_to;
  int stream_end;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic make_streams(input int seed);
    logic [31:0] state;
    one_at      = length_max + 4;
    random_from = one_at + 1 + GAP;
    random_to   = random_from + length_max + SNAPSHOTS + 8;
    stream_end  = random_to + length_max + 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761) ^ (32'(chain) << 24);
      if (state == 0)
        state = 32'd1;
      for (int t = 0; t < stream_end; t++) begin
        state = xorshift(state);
        stream[chain][t] = (t == one_at) || (t >= random_from && t < random_to && state[7]);
      end
    end
  endtask

  function automatic bit expected_bit(input int chain, input int t);
    return stream[chain][t] ^ invert[chain];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // The bench drives scan_in at the falling edge and reads scan_out and the
  // flop outputs there, half a period clear of the rising edge.
  int out_checked  [CHAINS];
  int out_wrong    [CHAINS];
  int measured     [CHAINS];
  int tap_checked  [CHAINS];
  int tap_wrong    [CHAINS];

  task automatic compare_outputs(input int t);
    int   source;
    logic bit_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source  = t - length[chain] + 1;
      bit_out = scan_out[chain];
      if (source < 0)
        continue;
      out_checked[chain]++;
      if (bit_out !== expected_bit(chain, source)) begin
        if (out_wrong[chain]++ < 3)
          $display("chain %0d: scan_out is %b after edge %0d, expected %b", chain, bit_out, t,
                   expected_bit(chain, source));
      end
      if (bit_out === (1'b1 ^ invert[chain]) && t >= one_at && t < one_at + LENGTH_MAX && measured[chain] < 0)
        measured[chain] = t - one_at + 1;
    end
  endtask

  task automatic compare_taps(input int t);
    logic flop;
    bit   want;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= length[chain]; position++) begin
        flop = chain_tap[chain][position];
        want = stream[chain][t - position + 1] ^ (chain_tap_invert[chain][position] === 1'b1);
        tap_checked[chain]++;
        if (flop !== want) begin
          if (tap_wrong[chain]++ < 3)
            $display("chain %0d: position %0d holds %b after edge %0d, expected %b", chain, position,
                     flop, t, want);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic judge(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_chains();
    make_streams(seed);
    foreach (measured[chain]) begin
      measured[chain]    = -1;
      out_checked[chain] = 0;
      out_wrong[chain]   = 0;
      tap_checked[chain] = 0;
      tap_wrong[chain]   = 0;
    end

    // shift mode: resets held off, the pins reach every flop through the bypass
    clk        = 1'b0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];

    for (int t = 0; t < stream_end; t++) begin
      #(SHIFT_NS / 2.0);
      clk = 1'b1;
      #(SHIFT_NS / 2.0);
      clk = 1'b0;
      compare_outputs(t);
      if (t >= random_to - SNAPSHOTS && t < random_to)
        compare_taps(t);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][t + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge($sformatf("chain %0d returns the pattern", chain),
            out_wrong[chain] == 0 && out_checked[chain] > length_max,
            $sformatf("%0d bits after %0d edges, %0d wrong", out_checked[chain], length[chain],
                      out_wrong[chain]));
      judge($sformatf("chain %0d length", chain), measured[chain] == length[chain],
            $sformatf("walking one out after %0d edges, traced %0d", measured[chain], length[chain]));
      judge($sformatf("chain %0d flops in traced order", chain),
            tap_wrong[chain] == 0 && tap_checked[chain] == SNAPSHOTS * length[chain],
            $sformatf("%0d flop values, %0d wrong", tap_checked[chain], tap_wrong[chain]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan shift check failed");
    $finish;
  end

endmodule
