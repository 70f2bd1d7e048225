// ============================================================================
// gate_latency_tb.sv
// Covariance store latency checks under a short dwell
// ============================================================================

`timescale 1ns/1ps

module gate_latency_tb;

  localparam real CLK_NS       = 8.0;
  localparam real RING_NS      = 50.0;
  localparam real RESET_NS     = 800.0;
  localparam int  SWEEP_CYCLES = 400;
  localparam int  SLICES       = 5;
  localparam int  RULES        = 5;
  localparam int  SAMPLE_MAX   = 16384;
  localparam int  PROFILE_WAIT = 5000;

  localparam logic [5:0] NODE        = 6'd1;
  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n;
  logic        ring_clk = 1'b0;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_NS / 2.0) clk = !clk;
  always #(RING_NS / 2.0) ring_clk = !ring_clk;

  // ---------------------------------------------------------------------------
  // Checkers on every slice
  // ---------------------------------------------------------------------------
  // latency_hooks.svh connects these to the macro pins and the read register
  // flops of each slice, in the RTL or in a netlist.
  wire        bank0_men  [SLICES];
  wire        bank0_wen  [SLICES];
  wire        bank0_ren  [SLICES];
  wire [7:0]  bank0_addr [SLICES];
  wire [63:0] bank0_dout [SLICES];
  wire        bank1_men  [SLICES];
  wire        bank1_wen  [SLICES];
  wire        bank1_ren  [SLICES];
  wire [7:0]  bank1_addr [SLICES];
  wire [63:0] bank1_dout [SLICES];
  wire [63:0] read_register [SLICES];

  `include "latency_hooks.svh"

  int rule_checked [SLICES][RULES];
  int rule_wrong   [SLICES][RULES];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    gate_latency_check u_check (
      .clk           (clk),
      .rst_n         (rst_n),
      .bank0_men     (bank0_men[k]),
      .bank0_wen     (bank0_wen[k]),
      .bank0_ren     (bank0_ren[k]),
      .bank0_addr    (bank0_addr[k]),
      .bank0_dout    (bank0_dout[k]),
      .bank1_men     (bank1_men[k]),
      .bank1_wen     (bank1_wen[k]),
      .bank1_ren     (bank1_ren[k]),
      .bank1_addr    (bank1_addr[k]),
      .bank1_dout    (bank1_dout[k]),
      .read_register (read_register[k]),
      .checked       (rule_checked[k]),
      .wrong         (rule_wrong[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Profile port
  // ---------------------------------------------------------------------------
  int beats       = 0;
  int packets     = 0;
  int data_wrong  = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && prof_tvalid === 1'b1 && prof_tready === 1'b1) begin
      beats++;
      if (prof_tlast === 1'b1)
        packets++;
      if ($isunknown({prof_tdata, prof_tuser})) begin
        if (data_wrong++ < 3)
          $display("prof_tdata %h prof_tuser %h while valid at %0t", prof_tdata, prof_tuser, $time);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  bit          out_phase;
  logic [15:0] out_word0;
  int          responses;
  logic [7:0]  response_addr;
  logic [15:0] response_data;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      out_phase = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (!out_phase) begin
        out_word0 = ring_out_data;
      end else if (out_word0[15:14] == OP_RESPONSE && out_word0[13:8] == NODE) begin
        response_addr = out_word0[7:0];
        response_data = ring_out_data;
        responses++;
      end
      out_phase = !out_phase;
    end
  end

  task automatic ring_put(input logic valid, input logic [15:0] word);
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = valid;
    ring_in_data  = word;
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    ring_put(1'b1, {OP_WRITE, NODE, addr});
    ring_put(1'b1, data);
    ring_put(1'b0, 16'h0000);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] data);
    int earlier;
    earlier = responses;
    ring_put(1'b1, {OP_READ, NODE, addr});
    ring_put(1'b1, 16'h0000);
    ring_put(1'b0, 16'h0000);
    for (int n = 0; n < 12 && (responses == earlier || response_addr != addr); n++)
      @(posedge ring_clk);
    if (responses == earlier || response_addr != addr) begin
      $error("no ring response to a read of 0x%02h", addr);
      $finish;
    end
    data = response_data;
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------
  logic [23:0] regs_mem   [256];
  logic [47:0] sample_mem [SAMPLE_MAX];
  logic [63:0] expect_mem [8192];
  string       case_dir = "tests/cases/small";

  task automatic clk_tick();
    @(posedge clk);
    #(1.0);
  endtask

  task automatic configure();
    logic [15:0] status;
    $readmemh({case_dir, "/regs.hex"}, regs_mem);
    if ($isunknown(regs_mem[0])) begin
      $error("cannot read %s/regs.hex", case_dir);
      $finish;
    end
    for (int n = 1; n <= int'(regs_mem[0]); n++)
      ring_write(regs_mem[n][23:16], regs_mem[n][15:0]);
    ring_write(ADDR_CONTROL, 16'h0001);
    for (int n = 0; n < 200; n++) begin
      ring_read(ADDR_STATUS, status);
      if (!status[0] && status[1])
        return;
    end
    $error("the commit never lands (STATUS 0x%04h)", status);
    $finish;
  endtask

  task automatic drive_dwell(output int count);
    $readmemh({case_dir, "/samples.hex"}, sample_mem);
    if ($isunknown(sample_mem[0])) begin
      $error("cannot read %s/samples.hex", case_dir);
      $finish;
    end
    count = int'(sample_mem[0]);
    clk_tick();
    dwell_start = 1'b1;
    for (int n = 1; n <= count; n++) begin
      clk_tick();
      dwell_start = 1'b0;
      repeat (7) clk_tick();
      smp_valid   = 1'b1;
      smp_carrier = sample_mem[n][42:40];
      smp_gate    = sample_mem[n][39:32];
      smp_i       = sample_mem[n][31:16];
      smp_q       = sample_mem[n][15:0];
    end
    clk_tick();
    smp_valid = 1'b0;
    repeat (7) clk_tick();
    dwell_end = 1'b1;
    clk_tick();
    dwell_end = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  localparam string RULE_NAME [RULES] = '{"bank 0 read in one cycle", "bank 1 read in one cycle",
                                          "row 1 read one edge after row 0",
                                          "row 0 written within 7 cycles", "row 1 written within 7 cycles"};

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
    int samples;
    int expected;
    int waited;
    void'($value$plusargs("case=%s", case_dir));
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    expected = int'(expect_mem[0]);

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

    // Resets are low from the start, which clears a four-state run at once.
    // They rise for a few cycles and fall again, because a two-state run
    // starts its reset synchronizers low and would see no falling edge, so
    // the flops behind the stopped engine clock gate would keep their start.
    #(2.0 * RING_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #(4.0 * RING_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    #(1.5 * RING_NS);
    rst_n = 1'b1;
    repeat (SWEEP_CYCLES) clk_tick();

    configure();
    drive_dwell(samples);
    waited = 0;
    while (packets < expected && waited < PROFILE_WAIT) begin
      clk_tick();
      waited++;
    end
    repeat (16) clk_tick();

    for (int k = 0; k < SLICES; k++)
      for (int rule = 0; rule < RULES; rule++)
        judge($sformatf("slice %0d %s", k, RULE_NAME[rule]),
              rule_wrong[k][rule] == 0 && rule_checked[k][rule] > 0,
              $sformatf("%0d checked, %0d wrong", rule_checked[k][rule], rule_wrong[k][rule]));
    judge("profile leaves", expected > 0 && packets == expected,
          $sformatf("%0d of %0d packets, %0d samples, %0d cycles after dwell_end", packets, expected,
                    samples, waited));
    judge("prof_tdata and prof_tuser known while valid", data_wrong == 0 && beats > 0,
          $sformatf("%0d beats, %0d unknown", beats, data_wrong));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("latency check failed");
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
