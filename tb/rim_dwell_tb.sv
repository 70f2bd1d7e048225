// ============================================================================
// rim_dwell_tb.sv
// Sums across dwells and STATUS in a core reset
// ============================================================================

module rim_dwell_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_MIN_NS   = 400.0;
  localparam real HELD_RESET_NS  = 4000.0;
  localparam int  SWEEP_CYCLES   = 400;
  localparam int  STATUS_CYCLES  = 12;
  localparam int  JUDGED_MIN     = 30;
  localparam int  SAMPLE_MAX     = 1024;
  localparam int  EXPECT_MAX     = 4096;
  localparam int  REGS_MAX       = 64;

  localparam logic [5:0] NODE     = 6'd1;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;

  localparam int ST_COMMIT_BUSY   = 0;
  localparam int ST_CFG_VALID     = 1;
  localparam int ST_DRAIN_ACTIVE  = 3;
  localparam int ST_DWELL_REFUSED = 4;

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
  logic [63:0] prof_tdata;
  logic        prof_tvalid;
  logic        prof_tlast;
  logic [7:0]  prof_tuser;
  logic        prof_tready;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  rim_prof_check u_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .prof_tdata     (prof_tdata),
    .prof_tvalid    (prof_tvalid),
    .prof_tlast     (prof_tlast),
    .prof_tuser     (prof_tuser),
    .prof_tready    (prof_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_out_valid (ring_out_valid)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string  test_name = "";
  real    period_ns = 8.0;
  longint cycle     = 0;
  bit     failed    = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, %t)", message, test_name, $realtime);
    $finish;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Inputs change 1 ns after the edge, clear of every sampling edge.
  task automatic clk_tick();
    @(posedge clk);
    #(1.0);
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #(1.0);
  endtask

  // ---------------------------------------------------------------------------
  // Ring answers
  // ---------------------------------------------------------------------------
  // A word leaves the node two ring_clk edges after it is sampled, so the
  // data word of a read to this node comes back as the answer two edges on.
  typedef struct packed {
    logic       read;
    logic [7:0] addr;
  } answer_t;

  answer_t     answer_pipe [2] = '{default: '0};
  bit          ring_data_word  = 1'b0;
  bit          ring_hit;
  logic [7:0]  ring_addr;
  int          read_count      = 0;
  logic [7:0]  read_addr;
  logic [15:0] read_data;

  always @(posedge ring_clk) begin : ring_watch
    answer_t word;

    if (answer_pipe[1].read) begin
      if (ring_out_valid !== 1'b1)
        fail($sformatf("no ring answer to a read of 0x%02h", answer_pipe[1].addr));
      read_addr  = answer_pipe[1].addr;
      read_data  = ring_out_data;
      read_count = read_count + 1;
    end

    answer_pipe[1] = answer_pipe[0];
    word           = '0;
    if (ring_rst_n !== 1'b1) begin
      ring_data_word = 1'b0;
    end else if (ring_in_valid) begin
      if (!ring_data_word) begin
        ring_hit  = ring_in_data[15:14] == OP_READ && ring_in_data[13:8] == NODE;
        ring_addr = ring_in_data[7:0];
      end else if (ring_hit) begin
        word.read = 1'b1;
        word.addr = ring_addr;
      end
      ring_data_word = !ring_data_word;
    end
    answer_pipe[0] = word;
  end

  // ---------------------------------------------------------------------------
  // Ring access
  // ---------------------------------------------------------------------------
  task automatic ring_put(input logic [15:0] word);
    ring_tick();
    ring_in_valid = 1'b1;
    ring_in_data  = word;
  endtask

  task automatic ring_gap(input int count);
    repeat (count) begin
      ring_tick();
      ring_in_valid = 1'b0;
      ring_in_data  = 16'h0000;
    end
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    ring_put({OP_WRITE, NODE, addr});
    ring_put(data);
    ring_gap(1);
  endtask

  task automatic read_status(output logic [15:0] status);
    int reads_before;
    reads_before = read_count;
    ring_put({OP_READ, NODE, ADDR_STATUS});
    ring_put(16'h0000);
    ring_gap(1);
    for (int n = 0; n < 8 && read_count == reads_before; n++)
      ring_tick();
    if (read_count == reads_before)
      fail("no ring answer to a read of STATUS");
    if (read_addr != ADDR_STATUS)
      fail($sformatf("ring answer for 0x%02h, read of STATUS", read_addr));
    status = read_data;
  endtask

  task automatic commit();
    ring_write(ADDR_CONTROL, 16'h0001);
  endtask

  // Busy low and CFG_VALID high together mean the last commit has landed.
  task automatic wait_commit_done(input string what);
    logic [15:0] status;
    for (int n = 0; n < 200; n++) begin
      read_status(status);
      if (status[ST_COMMIT_BUSY] === 1'b0 && status[ST_CFG_VALID] === 1'b1)
        return;
    end
    fail($sformatf("%s: commit never lands (STATUS 0x%04h)", what, status));
  endtask

  task automatic check_not_refused(input string what);
    logic [15:0] status;
    read_status(status);
    if (status[ST_DWELL_REFUSED] !== 1'b0)
      fail($sformatf("%s: DWELL_REFUSED set (STATUS 0x%04h)", what, status));
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [23:0] regs_mem   [REGS_MAX];
  logic [47:0] sample_mem [SAMPLE_MAX];
  logic [63:0] expect_mem [EXPECT_MAX];
  int          sample_count;
  int          expect_count;

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing case file ", path});
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    need_file(case_file(name, "samples.hex"));
    need_file(case_file(name, "expect.hex"));
    $readmemh(case_file(name, "samples.hex"), sample_mem);
    $readmemh(case_file(name, "expect.hex"), expect_mem);
    sample_count = int'(sample_mem[0]);
    expect_count = int'(expect_mem[0]);
    if (sample_count < 1 || sample_count >= SAMPLE_MAX)
      fail($sformatf("%s holds %0d samples", name, sample_count));
    if (expect_count < 1 || 1 + 13 * expect_count > EXPECT_MAX)
      fail($sformatf("%s holds %0d packets", name, expect_count));
  endtask

  // Every case of this bench writes all ten configuration registers.
  task automatic configure(input string name);
    int count;
    need_file(case_file(name, "regs.hex"));
    $readmemh(case_file(name, "regs.hex"), regs_mem);
    count = int'(regs_mem[0]);
    if (count != 10)
      fail($sformatf("%s holds %0d register writes, expected 10", name, count));
    for (int n = 1; n <= count; n++)
      ring_write(regs_mem[n][23:16], regs_mem[n][15:0]);
    commit();
    wait_commit_done({"configure ", name});
  endtask

  // ---------------------------------------------------------------------------
  // Profile scoreboard
  // ---------------------------------------------------------------------------
  // A beat with other data is counted and the run goes on, so that every
  // dwell of a test reports its first wrong word. Framing errors end the run.
  bit     core_armed = 1'b0;
  bit     sb_active  = 1'b0;
  bit     sb_done    = 1'b0;
  int     sb_packet;
  int     sb_beat;
  int     sb_wrong;
  string  sb_label;

  task automatic sb_arm(input string label);
    sb_label  = label;
    sb_packet = 0;
    sb_beat   = 0;
    sb_wrong  = 0;
    sb_done   = 1'b0;
    sb_active = 1'b1;
  endtask

  always @(posedge clk) begin : scoreboard
    int          base;
    logic [7:0]  gate;
    logic [63:0] word;

    if (rst_n !== 1'b1) begin
      core_armed = 1'b1;
    end else if (core_armed && prof_tvalid && prof_tready) begin
      if (!sb_active)
        fail($sformatf("beat of gate %0d while no profile is due", prof_tuser));
      base = 1 + 13 * sb_packet;
      gate = expect_mem[base][7:0];
      word = expect_mem[base + 1 + sb_beat];
      if (prof_tuser !== gate)
        fail($sformatf("%s: packet %0d beat %0d has gate %0d, expected %0d",
                       sb_label, sb_packet, sb_beat, prof_tuser, gate));
      if (prof_tdata !== word) begin
        if (sb_wrong == 0)
          $display("%s: gate %0d beat %0d is %016h, expected %016h",
                   sb_label, gate, sb_beat, prof_tdata, word);
        sb_wrong++;
      end
      if (sb_beat == 11) begin
        sb_beat   = 0;
        sb_packet = sb_packet + 1;
        if (sb_packet == expect_count) begin
          sb_active = 1'b0;
          sb_done   = 1'b1;
        end
      end else begin
        sb_beat = sb_beat + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample and dwell driver
  // ---------------------------------------------------------------------------
  task automatic idle_inputs();
    smp_valid   = 1'b0;
    dwell_start = 1'b0;
    dwell_end   = 1'b0;
  endtask

  // One sample every 8 cycles. dwell_start comes with the first sample whose
  // bit 47 is set, and the samples ahead of it reach a closed dwell and are
  // dropped. Without that bit it comes 8 cycles before the first sample.
  task automatic drive_dwell(input int end_gap);
    logic [47:0] sample;
    int          start_index;
    int          start_t;
    int          first_t;
    int          end_t;

    start_index = 0;
    for (int n = 1; n <= sample_count; n++)
      if (start_index == 0 && sample_mem[n][47])
        start_index = n;
    first_t = (start_index == 0) ? 8 : 0;
    start_t = (start_index == 0) ? 0 : 8 * (start_index - 1);
    end_t   = first_t + 8 * (sample_count - 1) + end_gap;

    for (int t = 0; t <= end_t; t++) begin
      clk_tick();
      idle_inputs();
      if (t == start_t)
        dwell_start = 1'b1;
      if (t >= first_t && (t - first_t) % 8 == 0 && (t - first_t) / 8 < sample_count) begin
        sample      = sample_mem[1 + (t - first_t) / 8];
        smp_valid   = 1'b1;
        smp_carrier = sample[42:40];
        smp_gate    = sample[39:32];
        smp_i       = sample[31:16];
        smp_q       = sample[15:0];
      end
      if (t == end_t)
        dwell_end = 1'b1;
    end
    clk_tick();
    idle_inputs();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The resets fall only after the reset synchronizers have run high for a
  // few cycles, so that flops behind a stopped clock gate see the edge.
  task automatic power_on();
    #(4.0 * RING_PERIOD_NS + 0.5);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(2.0 * RESET_MIN_NS);
    ring_rst_n = 1'b1;
    #(RING_PERIOD_NS * 1.5);
    rst_n = 1'b1;
    repeat (SWEEP_CYCLES) clk_tick();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  string carried = "";

  task automatic run_dwell(input string name, input int end_gap);
    load_case(name);
    sb_arm(name);
    drive_dwell(end_gap);
    for (int n = 0; !sb_done; n++) begin
      if (n > 40000)
        fail($sformatf("%s: %0d of %0d packets", name, sb_packet, expect_count));
      clk_tick();
    end
    $display("dwell %s: %0d packets, %0d beats differ", name, expect_count, sb_wrong);
    if (sb_wrong != 0)
      carried = {carried, " ", name};
  endtask

  // late_start first, because its complete second interval leaves gates 0
  // and 1 empty for start_sample, as after a reset.
  task automatic test_carry();
    power_on();

    configure("late_start/d0");
    run_dwell("late_start/d0", 8);
    repeat (200) clk_tick();
    run_dwell("late_start/d1", 8);
    check_not_refused("late_start");

    configure("start_sample/d0");
    run_dwell("start_sample/d0", 1);
    repeat (200) clk_tick();
    run_dwell("start_sample/d1", 1);
    check_not_refused("start_sample");

    if (carried != "")
      fail({"sums carried into the next dwell, wrong profile data in", carried});
  endtask

  // A read is judged by the time of its command word, and only if its data
  // word has passed the node before the release. At one read every two
  // ring_clk cycles about 33 reads are judged.
  task automatic test_status_reset();
    logic [15:0] status;
    realtime     asserted;
    realtime     released;
    realtime     frame_times [$];
    realtime     frame_time;
    bit          framing;
    int          answers;
    int          judged;
    int          waited;

    power_on();
    configure("late_start/d0");

    // drain held by prof_tready low
    prof_tready = 1'b0;
    load_case("late_start/d0");
    drive_dwell(8);
    for (int n = 0; n < 20; n++) begin
      read_status(status);
      if (status[6:0] === 7'h0A)
        break;
    end
    if (status[6:0] !== 7'h0A)
      fail($sformatf("STATUS 0x%04h in a held drain, expected CFG_VALID and DRAIN_ACTIVE", status));

    // rst_n alone, STATUS read in back-to-back frames
    clk_tick();
    rst_n       = 1'b0;
    prof_tready = 1'b1;
    asserted    = $realtime;
    released    = asserted + HELD_RESET_NS;
    framing     = 1'b1;
    answers     = read_count;
    judged      = 0;
    waited      = 0;
    fork
      begin
        #(HELD_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        while (rst_n !== 1'b1) begin
          ring_put({OP_READ, NODE, ADDR_STATUS});
          frame_times.push_back($realtime);
          ring_put(16'h0000);
        end
        ring_gap(1);
        framing = 1'b0;
      end
      while (framing || frame_times.size() != 0) begin
        ring_tick();
        if (read_count != answers) begin
          answers    = read_count;
          frame_time = frame_times.pop_front();
          if (read_addr != ADDR_STATUS)
            fail($sformatf("ring answer for 0x%02h, read of STATUS", read_addr));
          if (frame_time >= asserted + STATUS_CYCLES * RING_PERIOD_NS &&
              frame_time + 2.0 * RING_PERIOD_NS <= released) begin
            judged++;
            if (read_data[6:1] !== 6'd0)
              fail($sformatf("STATUS 0x%04h read %0.0f ns into a core reset", read_data,
                             frame_time - asserted));
          end
        end else if (!framing) begin
          waited++;
          if (waited > 8)
            fail("STATUS reads in a core reset left unanswered");
        end
      end
    join
    if (judged < JUDGED_MIN)
      fail($sformatf("%0d STATUS reads judged in a core reset", judged));
    $display("core reset of %0.0f ns: %0d STATUS reads with bits 1 to 6 clear", HELD_RESET_NS, judged);

    // automatic commit after the release
    repeat (SWEEP_CYCLES) clk_tick();
    wait_commit_done("automatic commit after a core reset");
    $display("CFG_VALID back %0.0f ns after the release", $realtime - released);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin : main
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));

    // inputs idle, resets released until power_on asserts them
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    clk           = 1'b0;
    ring_clk      = 1'b0;
    smp_valid     = 1'b0;
    smp_i         = 16'h0000;
    smp_q         = 16'h0000;
    smp_gate      = 8'h00;
    smp_carrier   = 3'd0;
    dwell_start   = 1'b0;
    dwell_end     = 1'b0;
    prof_tready   = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0000;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 8'h00;

    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #(3.1);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
      end
      begin
        #(1.0e6);
        fail("watchdog after 1 ms");
      end
    join_none

    case (test_name)
      "carry":        test_carry();
      "status_reset": test_status_reset();
      default:        fail({"unknown test ", test_name});
    endcase

    repeat (20) clk_tick();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
