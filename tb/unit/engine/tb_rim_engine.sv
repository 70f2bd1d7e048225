// ============================================================================
// tb_rim_engine.sv
// Gate engine unit testbench against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_rim_engine;

  localparam int MAX_GATES   = 256;
  localparam int MAX_DWELLS  = 32;
  localparam int STALL       = 300;
  localparam int TIMEOUT     = 200000;
  localparam int SHOW_ERRORS = 8;

  string folder;

  logic [15:0]  counts [2];
  logic [63:0]  dwells [MAX_DWELLS];
  logic [15:0]  gates [MAX_GATES];
  logic [639:0] records [MAX_GATES];
  logic [767:0] expected [MAX_GATES];
  logic [351:0] sweep_expected [MAX_GATES];
  int           dwell_count;
  int           gate_count;

  // ---------------------------------------------------------------------------
  // Clock, reset and engine clock gate
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic gate_enable;
  logic enable_latched;
  logic engine_clk;

  always #4 clk = ~clk;

  always_latch begin
    if (!clk) begin
      enable_latched = gate_enable;
    end
  end

  assign engine_clk = clk & enable_latched;

  // ---------------------------------------------------------------------------
  // Shared scan phases and engine
  // ---------------------------------------------------------------------------
  logic               phase_valid;
  logic [5:0]         phase_height;
  logic signed [11:0] phase_cosine [4];
  logic signed [11:0] phase_sine [4];
  logic [319:0]       drain_data;
  logic               drain_row;
  logic [7:0]         drain_gate;
  logic               drain_load;
  logic [15:0]        cfg_scan_start;
  logic [15:0]        cfg_scan_step;
  logic [15:0]        cfg_loading;
  logic               load_ready;
  logic               busy;
  logic               pkt_ready;
  logic [7:0]         pkt_gate;
  logic               pkt_valid;
  logic [63:0]        pkt_data;
  logic               pkt_last;
  logic               pkt_take;

  assign gate_enable = drain_load | busy;

  rim_scan_phase u_scan_phase (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .scan_window    (1'b1),
    .engine_busy    (busy),
    .cfg_scan_start (cfg_scan_start),
    .cfg_scan_step  (cfg_scan_step),
    .phase_valid    (phase_valid),
    .phase_height   (phase_height),
    .phase_cosine   (phase_cosine),
    .phase_sine     (phase_sine)
  );

  rim_engine u_engine (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .drain_data   (drain_data),
    .drain_row    (drain_row),
    .drain_gate   (drain_gate),
    .drain_load   (drain_load),
    .cfg_loading  (cfg_loading),
    .phase_valid  (phase_valid),
    .phase_height (phase_height),
    .phase_cosine (phase_cosine),
    .phase_sine   (phase_sine),
    .load_ready   (load_ready),
    .busy         (busy),
    .pkt_ready    (pkt_ready),
    .pkt_gate     (pkt_gate),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_last     (pkt_last),
    .pkt_take     (pkt_take)
  );

  // ---------------------------------------------------------------------------
  // Cycle counter and packet checker
  // ---------------------------------------------------------------------------
  // The testbench drives and samples on the falling edge: the engine clock is
  // derived from clk through the gate, and this keeps both clear of its edge.
  // ---------------------------------------------------------------------------
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int errors_shown = 0;
  int received = 0;
  int beat_number = 0;
  bit gate_bad = 1'b0;
  bit stall_dwell = 1'b0;
  int stall_left = 0;
  int ready_cycles = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Receiver: always ready, but in a stall dwell pkt_take is held low for
  // STALL cycles once a packet waits, then follows a random pattern. The
  // take decided here is the one the engine sees at the next rising edge.
  always @(negedge clk) begin
    logic take;
    if (!stall_dwell) begin
      take = 1'b1;
    end else if (stall_left > 0) begin
      take = 1'b0;
      if (pkt_ready) begin
        stall_left   = stall_left - 1;
        ready_cycles = ready_cycles + 1;
      end
    end else begin
      take = 1'($urandom_range(0, 1));
    end
    pkt_take = take;

    if (rst_n && pkt_valid && take) begin
      logic [63:0] want;
      want = expected[received][64 * beat_number +: 64];
      if (pkt_data !== want || pkt_gate !== gates[received][7:0]
          || pkt_last !== (beat_number == 11)) begin
        gate_bad = 1'b1;
        if (errors_shown < SHOW_ERRORS) begin
          $display("gate %0d beat %0d: got %h gate %0d last %b, want %h gate %0d",
                   received, beat_number, pkt_data, pkt_gate, pkt_last, want,
                   gates[received][7:0]);
          errors_shown++;
        end
      end
      if (beat_number == 11) begin
        if (gate_bad) begin
          failed++;
        end else begin
          passed++;
        end
        gate_bad    = 1'b0;
        beat_number = 0;
        received++;
      end else begin
        beat_number++;
      end
    end
  end

  // Nothing may move while the packet is held
  always @(negedge clk) begin
    if (rst_n && stall_dwell && stall_left > 0 && stall_left < STALL - 1) begin
      if (load_ready && u_engine.u_sweep.state == 2'd3) begin
        $display("engine took a new gate while its result could not leave");
        failed++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep results at the hand-over to the scan
  // ---------------------------------------------------------------------------
  // Each gate's diagonal sums, exponent and flag are compared with the model
  // as the scan takes them, so the sweep is checked apart from the scan.
  int sweep_taken = 0;
  int sweep_passed = 0;
  int sweep_failed = 0;
  int sweep_shown = 0;

  always @(negedge clk) begin
    if (rst_n && u_engine.u_sweep.result_valid && u_engine.u_sweep.result_take) begin
      logic [351:0] got;
      got[31:0] = 32'(u_engine.u_sweep.sum_zero);
      for (int index = 0; index < 4; index++) begin
        got[32 * (1 + index) +: 32] = 32'(u_engine.u_sweep.sum_real[index]);
        got[32 * (5 + index) +: 32] = 32'(u_engine.u_sweep.sum_imag[index]);
      end
      got[319:288] = 32'(u_engine.u_sweep.exponent);
      got[351:320] = 32'(u_engine.u_sweep.flagged);
      if (sweep_taken >= gate_count) begin
        $display("sweep result %0d beyond the %0d gates sent", sweep_taken, gate_count);
        sweep_failed++;
      end else if (got !== sweep_expected[sweep_taken]) begin
        sweep_failed++;
        if (sweep_shown < SHOW_ERRORS) begin
          $display("gate %0d sweep: got  %h", sweep_taken, got);
          $display("gate %0d sweep: want %h", sweep_taken, sweep_expected[sweep_taken]);
          sweep_shown++;
        end
      end else begin
        sweep_passed++;
      end
      sweep_taken++;
    end
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  task automatic send_gate(input int index);
    int waited;
    waited = 0;
    while (!load_ready) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("timeout waiting for load_ready at gate %0d", index);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
      end
    end
    drain_load <= 1'b1;
    drain_row  <= 1'b0;
    drain_gate <= gates[index][7:0];
    drain_data <= records[index][319:0];
    @(negedge clk);
    drain_row  <= 1'b1;
    drain_data <= records[index][639:320];
    @(negedge clk);
    drain_load <= 1'b0;
    drain_data <= {10{$urandom()}};
    drain_gate <= 8'($urandom());
  endtask

  int load_cycle [MAX_GATES];

  initial begin
    int next;
    int first_in_dwell;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/engine/vectors";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/dwells.hex"}, dwells);
    $readmemh({folder, "/gates.hex"}, gates);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/sweep.hex"}, sweep_expected);
    dwell_count = int'(counts[0]);
    gate_count  = int'(counts[1]);
    if (gate_count == 0 || gate_count > MAX_GATES || dwell_count > MAX_DWELLS) begin
      $display("bad vector counts %0d %0d", dwell_count, gate_count);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    // Reset falls after time zero, so the asynchronous reset sees an edge
    // while the engine clock is still gated off
    #1 rst_n = 1'b0;
    drain_load     = 1'b0;
    drain_row      = 1'b0;
    drain_gate     = 8'd0;
    drain_data     = '0;
    cfg_scan_start = 16'd0;
    cfg_scan_step  = 16'd0;
    cfg_loading    = 16'd0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    next = 0;
    for (int dwell = 0; dwell < dwell_count; dwell++) begin
      cfg_scan_start <= dwells[dwell][15:0];
      cfg_scan_step  <= dwells[dwell][31:16];
      cfg_loading    <= dwells[dwell][47:32];
      stall_dwell    = dwells[dwell][48];
      stall_left     = dwells[dwell][48] ? STALL : 0;
      @(negedge clk);
      first_in_dwell = next;
      while (next < gate_count && int'(gates[next][15:8]) == dwell) begin
        load_cycle[next] = cycle;
        send_gate(next);
        next++;
      end
      while (received < next || busy) begin
        @(negedge clk);
        if (cycle > TIMEOUT * 4) begin
          $display("timeout waiting for packets, %0d of %0d received", received, next);
          $display("sweep: %0d passed, %0d failed", sweep_passed, gate_count - sweep_passed);
          $display("%0d passed, %0d failed", passed, failed + gate_count - received);
          $fatal(1);
        end
      end
      if (dwell == 0 && next - first_in_dwell > 1) begin
        int longest;
        longest = 0;
        for (int index = first_in_dwell + 1; index < next; index++) begin
          if (load_cycle[index] - load_cycle[index - 1] > longest) begin
            longest = load_cycle[index] - load_cycle[index - 1];
          end
        end
        $display("gate period: %0d cycles average, %0d longest, over %0d gates",
                 (load_cycle[next - 1] - load_cycle[first_in_dwell]) / (next - 1 - first_in_dwell),
                 longest, next - first_in_dwell);
      end
      if (stall_dwell && ready_cycles < STALL) begin
        $display("back-pressure was not exercised (%0d cycles)", ready_cycles);
        failed++;
      end
      repeat (20) @(negedge clk);
    end

    if (busy) begin
      $display("busy still high when idle");
      failed++;
    end
    $display("sweep: %0d passed, %0d failed", sweep_passed, gate_count - sweep_passed);
    if (sweep_failed != 0 || sweep_passed != gate_count) begin
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != gate_count) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
