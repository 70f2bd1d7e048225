// ============================================================================
// gate_reset_tb.sv
// Four-state power-up and reset check of rim_top
// ============================================================================

`timescale 1ns/1ps

module gate_reset_tb;

  localparam real CLK_NS       = 8.0;
  localparam real RING_NS      = 50.0;
  localparam real POWER_UP_NS  = 20.0;
  localparam int  RESET_RING   = 8;
  localparam int  IDLE_CYCLES  = 600;
  localparam int  GATES        = 2;
  localparam int  CARRIERS     = 5;
  localparam int  DWELL_HOLD   = 250;
  localparam int  PROFILE_WAIT = 8300;
  localparam int  TAIL_CYCLES  = 200;

  localparam logic [5:0] NODE         = 6'd1;
  localparam logic [1:0] OP_WRITE     = 2'b01;
  localparam logic [1:0] OP_READ      = 2'b10;
  localparam logic [1:0] OP_RESPONSE  = 2'b11;
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_ID      = 8'h1F;

  // SCAN_START and SCAN_STEP are written with their reset values. A commit
  // that changes them can make an unknown copy in the scan phase unit known
  // again, which would hide it.
  localparam int REG_WRITES = 10;
  localparam logic [23:0] CONFIG [REG_WRITES] = '{
    {8'h02, 16'(GATES)},  // GATE_COUNT
    {8'h03, 16'd1},       // COH_LEN
    {8'h08, 16'h0000},    // PHASE0 to PHASE4
    {8'h09, 16'h0000},
    {8'h0A, 16'h0000},
    {8'h0B, 16'h0000},
    {8'h0C, 16'h0000},
    {8'h10, 16'h0000},    // SCAN_START
    {8'h11, 16'h0400},    // SCAN_STEP
    {8'h12, 16'h1000}     // LOADING
  };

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
  // went low. prof_tdata is judged whenever prof_tvalid is not known low.
  bit checking = 1'b0;
  int core_edges;
  int ring_edges;
  int tvalid_bad, tlast_bad, tuser_bad, tdata_bad, valid_bad, data_bad;
  int tdata_samples, data_samples;
  int beats, packets;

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
      if ($isunknown(prof_tuser)) begin
        if (tuser_bad++ == 0)
          $display("prof_tuser is %h at %0t", prof_tuser, $time);
      end
      if (prof_tvalid !== 1'b0) begin
        tdata_samples++;
        if ($isunknown(prof_tdata)) begin
          if (tdata_bad++ == 0)
            $display("prof_tdata is %h while prof_tvalid is %b at %0t", prof_tdata, prof_tvalid, $time);
        end
      end
      if (prof_tvalid === 1'b1 && prof_tready === 1'b1) begin
        beats++;
        if (prof_tlast === 1'b1)
          packets++;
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
  // Register ring
  // ---------------------------------------------------------------------------
  bit          out_phase;
  logic [15:0] out_word0;
  int          responses;
  logic [15:0] response_data;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      out_phase = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (!out_phase) begin
        out_word0 = ring_out_data;
      end else if (out_word0[15:14] === OP_RESPONSE && out_word0[13:8] === NODE) begin
        response_data = ring_out_data;
        responses++;
      end
      out_phase = !out_phase;
    end
  end

  task automatic ring_word(input logic valid, input logic [15:0] word);
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = valid;
    ring_in_data  = word;
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    ring_word(1'b1, {OP_WRITE, NODE, addr});
    ring_word(1'b1, data);
    ring_word(1'b0, 16'h0000);
  endtask

  // The frames before have left the node when the read starts, so the next
  // response is this read's. A read with no response returns unknown.
  task automatic ring_read(input logic [7:0] addr, output logic [15:0] data);
    int earlier;
    repeat (3) @(posedge ring_clk);
    earlier = responses;
    ring_word(1'b1, {OP_READ, NODE, addr});
    ring_word(1'b1, 16'h0000);
    ring_word(1'b0, 16'h0000);
    for (int n = 0; n < 12 && responses == earlier; n++)
      @(posedge ring_clk);
    data = (responses == earlier) ? 16'hxxxx : response_data;
  endtask

  // STATUS reads
  int status_reads, status_bad, open_seen, drain_seen;

  task automatic read_status(output logic [15:0] status);
    ring_read(ADDR_STATUS, status);
    status_reads++;
    if ($isunknown(status)) begin
      if (status_bad++ == 0)
        $display("STATUS is %b at %0t", status, $time);
    end
    if (status[2] === 1'b1)
      open_seen++;
    if (status[3] === 1'b1)
      drain_seen++;
  endtask

  // ---------------------------------------------------------------------------
  // Dwell
  // ---------------------------------------------------------------------------
  task automatic clk_tick();
    @(posedge clk);
    #(1.0);
  endtask

  // COH_LEN 1, so carrier 4 at each gate completes that gate's vector. The
  // dwell then stays open for DWELL_HOLD cycles, so that STATUS reads see
  // DWELL_OPEN.
  task automatic drive_dwell();
    clk_tick();
    dwell_start = 1'b1;
    clk_tick();
    dwell_start = 1'b0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      for (int gate = 0; gate < GATES; gate++) begin
        smp_valid   = 1'b1;
        smp_carrier = 3'(carrier);
        smp_gate    = 8'(gate);
        smp_i       = 16'(3000 + 1700 * carrier - 900 * gate);
        smp_q       = 16'(-2000 + 1100 * carrier + 600 * gate);
        clk_tick();
        smp_valid = 1'b0;
        repeat (7) clk_tick();
      end
    end
    repeat (DWELL_HOLD) clk_tick();
    dwell_end = 1'b1;
    clk_tick();
    dwell_end = 1'b0;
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
    logic [89:0] power_up_state;
    int          power_up_known;
    logic [15:0] id;
    logic [15:0] status;
    logic [15:0] polled;
    bit          committed;
    bit          polling;
    int          waited;

    $timeformat(-9, 1, " ns", 0);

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

    // store sweep and automatic commit
    repeat (IDLE_CYCLES) @(posedge clk);
    ring_read(ADDR_ID, id);

    // configuration
    for (int n = 0; n < REG_WRITES; n++)
      ring_write(CONFIG[n][23:16], CONFIG[n][15:0]);
    ring_write(ADDR_CONTROL, 16'h0001);
    committed = 1'b0;
    for (int n = 0; n < 100 && !committed; n++) begin
      read_status(status);
      committed = status[1:0] === 2'b10;
    end

    // one dwell and its profile, with STATUS read throughout
    polling = 1'b1;
    fork
      while (polling)
        read_status(polled);
    join_none
    drive_dwell();
    waited = 0;
    while (packets < GATES && waited < PROFILE_WAIT) begin
      clk_tick();
      waited++;
    end
    repeat (TAIL_CYCLES) clk_tick();
    polling = 1'b0;
    wait fork;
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
    judge("configuration commits", committed,
          $sformatf("STATUS 0x%04h, ID 0x%04h", status, id));
    judge("profile leaves", packets == GATES,
          $sformatf("%0d of %0d packets, %0d beats, %0d cycles after dwell_end", packets, GATES,
                    beats, waited));
    judge("prof_tuser known", tuser_bad == 0 && core_edges > IDLE_CYCLES,
          $sformatf("%0d clk edges, %0d unknown", core_edges, tuser_bad));
    judge("prof_tdata known while valid", tdata_bad == 0 && beats >= 12 * GATES,
          $sformatf("%0d edges with prof_tvalid not low, %0d unknown", tdata_samples, tdata_bad));
    judge("STATUS known", status_bad == 0 && open_seen > 0 && drain_seen > 0,
          $sformatf("%0d reads, %0d unknown, DWELL_OPEN in %0d, DRAIN_ACTIVE in %0d", status_reads,
                    status_bad, open_seen, drain_seen));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("four-state reset check failed");
    $finish;
  end

  // watchdog
  initial begin
    #(200_000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
