// ============================================================================
// gate_reset_tb.sv
// Four-state power-up and reset check of rim_top
// ============================================================================

`timescale 1ns/1ps

module gate_reset_tb;

  localparam real CLK_NS      = 8.0;
  localparam real RING_NS     = 50.0;
  localparam real POWER_UP_NS = 20.0;
  localparam int  RESET_RING  = 10;
  localparam int  IDLE_CYCLES = 600;

  localparam logic [15:0] READ_ID = {2'b10, 6'd1, 8'h1F};

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [7:0]  smp_gate;
  logic [2:0]  smp_carrier;
  logic        dwell_start;
  logic        dwell_end;
  wire  [63:0] prof_tdata;
  wire         prof_tvalid;
  wire         prof_tlast;
  wire  [7:0]  prof_tuser;
  logic        prof_tready;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  rim_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_gate       (smp_gate),
    .smp_carrier    (smp_carrier),
    .dwell_start    (dwell_start),
    .dwell_end      (dwell_end),
    .prof_tdata     (prof_tdata),
    .prof_tvalid    (prof_tvalid),
    .prof_tlast     (prof_tlast),
    .prof_tuser     (prof_tuser),
    .prof_tready    (prof_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Power-up: every input unknown, clocks stopped
  // ---------------------------------------------------------------------------
  bit clocks_on = 1'b0;

  initial begin
    clk           = 1'bx;
    ring_clk      = 1'bx;
    rst_n         = 1'bx;
    ring_rst_n    = 1'bx;
    smp_valid     = 1'bx;
    smp_i         = 'x;
    smp_q         = 'x;
    smp_gate      = 'x;
    smp_carrier   = 'x;
    dwell_start   = 1'bx;
    dwell_end     = 1'bx;
    prof_tready   = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_data  = 'x;
    scan_en       = 1'bx;
    scan_mode     = 1'bx;
    scan_in       = 'x;
  end

  always begin
    wait (clocks_on);
    clk = 1'b0;
    #(CLK_NS / 2.0);
    clk = 1'b1;
    #(CLK_NS / 2.0);
  end

  always begin
    wait (clocks_on);
    ring_clk = 1'b0;
    #(RING_NS / 2.0);
    ring_clk = 1'b1;
    #(RING_NS / 2.0);
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  // Outputs are judged at the falling edge, where every flop output of the
  // rising edge has settled, from the second ring_clk edge after both resets
  // went low.
  bit checking = 1'b0;
  int core_edges;
  int ring_edges;
  int tvalid_bad, tlast_bad, valid_bad, data_bad;
  int data_samples;

  always @(negedge clk) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(prof_tvalid)) begin
        if (tvalid_bad++ == 0)
          $display("prof_tvalid is %b at %0t", prof_tvalid, $time);
      end
      if ($isunknown(prof_tlast)) begin
        if (tlast_bad++ == 0)
          $display("prof_tlast is %b at %0t", prof_tlast, $time);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_edges++;
      if ($isunknown(ring_out_valid)) begin
        if (valid_bad++ == 0)
          $display("ring_out_valid is %b at %0t", ring_out_valid, $time);
      end
      if (ring_out_valid === 1'b1) begin
        data_samples++;
        if ($isunknown(ring_out_data)) begin
          if (data_bad++ == 0)
            $display("ring_out_data is %h while valid at %0t", ring_out_data, $time);
        end
      end
    end
  end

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

  task automatic ring_word(input logic valid, input logic [15:0] word);
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = valid;
    ring_in_data  = word;
  endtask

  initial begin
    logic [89:0] power_up_state;
    int          power_up_known;

    // a two-state run would pass every later check without judging anything
    #(POWER_UP_NS / 2.0);
    power_up_state = {prof_tdata, prof_tvalid, prof_tlast, prof_tuser, ring_out_valid, ring_out_data};
    power_up_known = $bits(power_up_state) - $countbits(power_up_state, 1'bx);
    #(POWER_UP_NS / 2.0);

    // functional mode, both resets low, inputs idle
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    smp_valid     = 1'b0;
    smp_i         = '0;
    smp_q         = '0;
    smp_gate      = '0;
    smp_carrier   = '0;
    dwell_start   = 1'b0;
    dwell_end     = 1'b0;
    prof_tready   = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    clocks_on     = 1'b1;

    fork
      begin
        repeat (2) @(posedge ring_clk);
        checking = 1'b1;
      end
    join_none

    // both resets held for RESET_RING ring_clk periods, then released
    #(RESET_RING * RING_NS);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // one read of the ID register, so that ring_out_data is judged too
    ring_word(1'b1, READ_ID);
    ring_word(1'b1, 16'h0000);
    ring_word(1'b0, 16'h0000);
    repeat (6) @(posedge ring_clk);
    checking = 1'b0;

    judge("outputs unknown at power-up", power_up_known == 0,
          $sformatf("%0d of %0d output bits known before the resets", power_up_known,
                    $bits(power_up_state)));
    judge("prof_tvalid known", tvalid_bad == 0 && core_edges > IDLE_CYCLES,
          $sformatf("%0d clk edges, %0d unknown", core_edges, tvalid_bad));
    judge("prof_tlast known", tlast_bad == 0 && core_edges > IDLE_CYCLES,
          $sformatf("%0d clk edges, %0d unknown", core_edges, tlast_bad));
    judge("ring_out_valid known", valid_bad == 0 && ring_edges > RESET_RING,
          $sformatf("%0d ring_clk edges, %0d unknown", ring_edges, valid_bad));
    judge("ring_out_data known while valid", data_bad == 0 && data_samples >= 2,
          $sformatf("%0d valid words, %0d unknown", data_samples, data_bad));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("four-state reset check failed");
    $finish;
  end

  // watchdog
  initial begin
    #(100_000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
