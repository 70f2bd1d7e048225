// ============================================================================
// rim_tb.sv
// Self-checking top-level testbench of rim_top
// ============================================================================

module rim_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_MIN_NS   = 400.0;
  localparam int  SWEEP_CYCLES   = 400;
  localparam int  SAMPLE_MAX     = 16384;
  localparam int  EXPECT_MAX     = 8192;
  localparam int  REGS_MAX       = 256;
  localparam real STATUS_NS      = 600.0;
  localparam int  SWEEP_MIN      = 256;
  localparam int  ACCEPT_BY      = 300;
  localparam int  STALE_READ     = 100;

  localparam logic [5:0] NODE = 6'd1;

  localparam logic [1:0] OP_NOP      = 2'b00;
  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [7:0] ADDR_CONTROL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h01;
  localparam logic [7:0] ADDR_GATE_COUNT = 8'h02;
  localparam logic [7:0] ADDR_COH_LEN    = 8'h03;
  localparam logic [7:0] ADDR_PHASE0     = 8'h08;
  localparam logic [7:0] ADDR_SCAN_START = 8'h10;
  localparam logic [7:0] ADDR_SCAN_STEP  = 8'h11;
  localparam logic [7:0] ADDR_LOADING    = 8'h12;
  localparam logic [7:0] ADDR_ID         = 8'h1F;

  localparam int ST_COMMIT_BUSY    = 0;
  localparam int ST_CFG_VALID      = 1;
  localparam int ST_DWELL_OPEN     = 2;
  localparam int ST_DRAIN_ACTIVE   = 3;
  localparam int ST_DWELL_REFUSED  = 4;
  localparam int ST_SAMPLE_OVERRUN = 5;
  localparam int ST_SATURATED      = 6;

  localparam int OPT_OUTSIDE  = 1;
  localparam int OPT_OVERRUN  = 2;
  localparam int OPT_FILTERED = 4;
  localparam int OPT_NO_START = 8;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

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
  string       test_name = "workload";
  real         period_ns = 8.0;
  int unsigned seed      = 1;
  logic [31:0] test_random;
  logic [31:0] stall_random;
  longint      cycle     = 0;
  bit          failed    = 1'b0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] random_word();
    test_random = xorshift(test_random);
    return test_random;
  endfunction

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, %t)", message, test_name, $realtime);
    $finish;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // The bench drives its inputs 1 ns after the edge, clear of every sampling
  // edge of the design.
  task automatic clk_tick();
    @(posedge clk);
    #(1.0);
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #(1.0);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring model and output check
  // ---------------------------------------------------------------------------
  // Every word leaves two ring_clk edges after it is sampled. The node comes
  // out of reset on the third edge after ring_rst_n rises (two-flop release),
  // so words sampled before that are lost.
  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    logic        free;
    logic        answer;
    logic        read;
    logic [7:0]  addr;
  } ring_word_t;

  logic [15:0] ring_model [256];
  ring_word_t  ring_pipe0;
  ring_word_t  ring_pipe1;
  bit          ring_armed = 1'b0;
  int          ring_up;
  bit          ring_phase;
  bit          ring_hit;
  logic [1:0]  ring_op;
  logic [7:0]  ring_addr;
  int          ring_read_count = 0;
  logic [7:0]  ring_read_addr;
  logic [15:0] ring_read_data;
  longint      ring_words = 0;

  function automatic logic [15:0] ring_mask(input logic [7:0] addr);
    case (addr)
      ADDR_GATE_COUNT:                  return 16'h01FF;
      ADDR_COH_LEN:                     return 16'h007F;
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C: return 16'hFFFF;
      ADDR_SCAN_START, ADDR_SCAN_STEP:  return 16'hFFFF;
      ADDR_LOADING:                     return 16'hFFFF;
      default:                          return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] ring_default(input logic [7:0] addr);
    case (addr)
      ADDR_GATE_COUNT: return 16'h0100;
      ADDR_COH_LEN:    return 16'h0001;
      ADDR_SCAN_STEP:  return 16'h0400;
      ADDR_LOADING:    return 16'h1000;
      default:         return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] ring_value(input logic [7:0] addr);
    if (addr == ADDR_ID)
      return 16'h5249;
    return ring_model[addr] & ring_mask(addr);
  endfunction

  always @(posedge ring_clk) begin : ring_check
    ring_word_t word;

    if (ring_rst_n !== 1'b1) begin
      ring_armed = 1'b1;
      ring_up    = 0;
    end else if (ring_up < 3) begin
      ring_up = ring_up + 1;
    end

    if (ring_armed) begin
      if (ring_rst_n !== 1'b1) begin
        ring_pipe0 = '0;
        ring_pipe1 = '0;
      end
      if (ring_out_valid !== ring_pipe1.valid) begin
        fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, ring_pipe1.valid));
      end else if (ring_pipe1.valid && ring_pipe1.free) begin
        if (ring_out_data[15:7] !== 9'd0)
          fail($sformatf("STATUS reads 0x%04h, unused bits set", ring_out_data));
      end else if (ring_pipe1.valid && ring_out_data !== ring_pipe1.data) begin
        fail($sformatf("ring_out_data is 0x%04h, expected 0x%04h", ring_out_data, ring_pipe1.data));
      end
      if (ring_pipe1.valid && ring_pipe1.answer && ring_pipe1.read) begin
        ring_read_addr  = ring_pipe1.addr;
        ring_read_data  = ring_out_data;
        ring_read_count = ring_read_count + 1;
      end
    end

    ring_pipe1 = ring_pipe0;
    word       = '0;
    if (ring_rst_n !== 1'b1 || ring_up < 3) begin
      ring_phase = 1'b0;
      for (int addr = 0; addr < 256; addr++)
        ring_model[addr] = ring_default(8'(addr));
    end else if (ring_in_valid) begin
      ring_words = ring_words + 1;
      word.valid = 1'b1;
      word.data  = ring_in_data;
      if (!ring_phase) begin
        ring_op   = ring_in_data[15:14];
        ring_addr = ring_in_data[7:0];
        ring_hit  = ring_in_data[13:8] == NODE && (ring_op == OP_WRITE || ring_op == OP_READ);
        if (ring_hit)
          word.data[15:14] = OP_RESPONSE;
      end else if (ring_hit) begin
        word.answer = 1'b1;
        word.addr   = ring_addr;
        if (ring_op == OP_WRITE) begin
          if (ring_mask(ring_addr) != 16'h0000)
            ring_model[ring_addr] = ring_in_data & ring_mask(ring_addr);
        end else begin
          word.read = 1'b1;
          word.data = ring_value(ring_addr);
          word.free = ring_addr == ADDR_STATUS;
        end
      end
      ring_phase = !ring_phase;
    end
    ring_pipe0 = word;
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

  task automatic ring_wait_read(input logic [7:0] addr, input int reads_before, output logic [15:0] data);
    for (int n = 0; n < 8 && ring_read_count == reads_before; n++)
      ring_tick();
    if (ring_read_count == reads_before)
      fail($sformatf("no ring response to a read of 0x%02h", addr));
    if (ring_read_addr != addr)
      fail($sformatf("ring response for 0x%02h, read of 0x%02h", ring_read_addr, addr));
    data = ring_read_data;
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] data);
    int reads_before;
    reads_before = ring_read_count;
    ring_put({OP_READ, NODE, addr});
    ring_put(16'h0000);
    ring_gap(1);
    ring_wait_read(addr, reads_before, data);
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input int index, input logic value, input int tries, input string what);
    logic [15:0] status;
    for (int n = 0; n < tries; n++) begin
      read_status(status);
      if (status[index] == value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d stays %b (STATUS 0x%04h)", what, index, !value, status));
  endtask

  task automatic check_status(input int index, input logic value, input string what);
    logic [15:0] status;
    read_status(status);
    if (status[index] != value)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS 0x%04h)", what, index, status[index], status));
  endtask

  // A core status change shows in STATUS within 12 ring_clk cycles. The read
  // starts that long after the change, counted from the strobe's register
  // stage, so its answer must hold the new value.
  task automatic check_status_late(input int index, input logic value, input string what);
    repeat (4) clk_tick();
    #(STATUS_NS);
    check_status(index, value, what);
  endtask

  // Busy low and CFG_VALID high together mean the last commit has landed.
  task automatic wait_commit_done(input string what);
    logic [15:0] status;
    for (int n = 0; n < 200; n++) begin
      read_status(status);
      if (!status[ST_COMMIT_BUSY] && status[ST_CFG_VALID])
        return;
    end
    fail($sformatf("%s: commit never lands (STATUS 0x%04h)", what, status));
  endtask

  task automatic read_back_registers();
    logic [15:0] value;
    logic [7:0]  list [14] = '{ADDR_CONTROL, ADDR_STATUS, ADDR_GATE_COUNT, ADDR_COH_LEN,
                                8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, ADDR_SCAN_START,
                                ADDR_SCAN_STEP, ADDR_LOADING, ADDR_ID, 8'h05};
    foreach (list[n])
      ring_read(list[n], value);
  endtask

  // ---------------------------------------------------------------------------
  // Test cases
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

  task automatic load_samples(input string name, input string file = "samples.hex");
    string path;
    path = case_file(name, file);
    need_file(path);
    $readmemh(path, sample_mem);
    sample_count = int'(sample_mem[0]);
    if (sample_count < 0 || sample_count >= SAMPLE_MAX)
      fail($sformatf("%s holds %0d samples", path, sample_count));
  endtask

  task automatic load_expect(input string name, input string file = "expect.hex");
    string path;
    path = case_file(name, file);
    need_file(path);
    $readmemh(path, expect_mem);
    expect_count = int'(expect_mem[0]);
    if (expect_count < 1 || expect_count > 256)
      fail($sformatf("%s holds %0d packets", path, expect_count));
  endtask

  task automatic write_regs(input string name);
    string path;
    int    count;
    bit    listed [256];
    path = case_file(name, "regs.hex");
    need_file(path);
    $readmemh(path, regs_mem);
    count = int'(regs_mem[0]);
    if (count < 0 || count >= REGS_MAX)
      fail($sformatf("%s holds %0d writes", path, count));

    // registers the case leaves out go back to their defaults
    listed = '{default: 1'b0};
    for (int n = 1; n <= count; n++)
      listed[regs_mem[n][23:16]] = 1'b1;
    for (int addr = 0; addr < 256; addr++)
      if (ring_mask(8'(addr)) != 16'h0000 && !listed[addr])
        ring_write(8'(addr), ring_default(8'(addr)));

    for (int n = 1; n <= count; n++)
      ring_write(regs_mem[n][23:16], regs_mem[n][15:0]);
  endtask

  task automatic commit();
    ring_write(ADDR_CONTROL, 16'h0001);
  endtask

  task automatic configure(input string name);
    write_regs(name);
    commit();
    wait_commit_done({"configure ", name});
  endtask

  // ---------------------------------------------------------------------------
  // Profile scoreboard
  // ---------------------------------------------------------------------------
  bit     core_armed = 1'b0;
  bit     sb_active  = 1'b0;
  bit     sb_done    = 1'b0;
  bit     sb_data;
  int     sb_packets;
  int     sb_packet;
  int     sb_beat;
  longint sb_last_edge;
  longint dwell_end_edge;
  realtime sb_last_time;
  realtime dwell_start_time;
  realtime dwell_end_time;
  string  sb_label;

  task automatic sb_arm(input string label, input bit check_data, input int packets);
    sb_label   = label;
    sb_data    = check_data;
    sb_packets = packets;
    sb_packet  = 0;
    sb_beat    = 0;
    sb_done    = 1'b0;
    sb_active  = 1'b1;
  endtask

  task automatic sb_abort();
    sb_active = 1'b0;
    sb_done   = 1'b0;
  endtask

  always @(posedge clk) begin : scoreboard
    int          base;
    logic [7:0]  gate;
    logic [63:0] beat;

    if (rst_n !== 1'b1) begin
      core_armed = 1'b1;
    end else if (core_armed && prof_tvalid && prof_tready) begin
      if (!sb_active)
        fail($sformatf("beat of gate %0d while no profile is due", prof_tuser));
      base = 1 + 13 * sb_packet;
      gate = sb_data ? expect_mem[base][7:0] : 8'(sb_packet);
      beat = expect_mem[base + 1 + sb_beat];
      if (prof_tuser != gate)
        fail($sformatf("%s: packet %0d beat %0d has gate %0d, expected %0d",
                       sb_label, sb_packet, sb_beat, prof_tuser, gate));
      if (sb_data && prof_tdata != beat)
        fail($sformatf("%s: gate %0d beat %0d is %016h, expected %016h",
                       sb_label, gate, sb_beat, prof_tdata, beat));
      if (sb_beat == 11) begin
        sb_beat   = 0;
        sb_packet = sb_packet + 1;
        if (sb_packet == sb_packets) begin
          sb_active    = 1'b0;
          sb_done      = 1'b1;
          sb_last_edge = cycle;
          sb_last_time = $realtime;
        end
      end else begin
        sb_beat = sb_beat + 1;
      end
    end
  end

  task automatic wait_profile(input int limit);
    int          waited;
    logic [15:0] status;
    waited = 0;
    while (!sb_done) begin
      clk_tick();
      waited++;
      if (waited > limit) begin
        read_status(status);
        fail($sformatf("%s: %0d of %0d packets after %0d cycles (STATUS 0x%04h)",
                       sb_label, sb_packet, sb_packets, limit, status));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Profile backpressure
  // ---------------------------------------------------------------------------
  int ready_mode    = READY_ALWAYS;
  int ready_percent = 50;

  always @(posedge clk) begin
    stall_random = xorshift(stall_random);
    case (ready_mode)
      READY_RANDOM: prof_tready <= (stall_random % 100) < ready_percent;
      READY_HELD:   prof_tready <= 1'b0;
      default:      prof_tready <= 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sample and dwell driver
  // ---------------------------------------------------------------------------
  bit dwell_driving = 1'b0;

  task automatic idle_inputs();
    smp_valid   = 1'b0;
    dwell_start = 1'b0;
    dwell_end   = 1'b0;
  endtask

  task automatic put_sample(input logic [47:0] sample);
    smp_valid   = 1'b1;
    smp_carrier = sample[42:40];
    smp_gate    = sample[39:32];
    smp_i       = sample[31:16];
    smp_q       = sample[15:0];
  endtask

  // A sample that must be dropped; its gate and carrier pass the filters.
  task automatic put_junk();
    logic [31:0] word;
    word = random_word();
    put_sample({5'd0, 3'(word[2:0] % 5), 8'(word[15:8] % expect_count), random_word()});
  endtask

  // One dwell of the loaded samples, one every 8 cycles. stop_after >= 0 stops
  // after that many samples and leaves the dwell open.
  task automatic drive_dwell(input int end_gap, input int options, input int stop_after = -1);
    int slots;
    int slot;
    int filter_slot;
    int overrun_slot;
    int next;
    int end_t;
    int last_t;
    int start_t;

    start_t      = ((options & OPT_OUTSIDE) != 0) ? 24 : 0;
    slots        = sample_count + (((options & OPT_FILTERED) != 0) ? 2 : 0);
    filter_slot  = ((options & OPT_FILTERED) != 0) ? slots / 3 : -1;
    overrun_slot = -1;
    if ((options & OPT_OVERRUN) != 0) begin
      // the early sample must follow one that the filters accept
      if ((options & OPT_FILTERED) != 0)
        fail("overrun and filtered options together");
      for (int k = sample_count / 2; k <= sample_count && overrun_slot < 0; k++)
        if (int'(sample_mem[k][39:32]) < expect_count && sample_mem[k][42:40] <= 3'd4)
          overrun_slot = k;
      if (overrun_slot < 0)
        fail("no accepted sample to follow with an early one");
    end
    end_t        = start_t + 8 * slots + end_gap;
    last_t       = ((options & OPT_OUTSIDE) != 0) ? end_t + 24 : end_t;
    if (stop_after >= 0) begin
      end_t  = -1;
      last_t = start_t + 8 * stop_after;
    end

    next         = 1;
    dwell_driving = 1'b1;
    for (int t = 0; t <= last_t; t++) begin
      clk_tick();
      idle_inputs();
      if (t == start_t && (options & OPT_NO_START) == 0) begin
        dwell_start      = 1'b1;
        dwell_start_time = $realtime;
      end
      if (t > start_t && (t - start_t) % 8 == 0 && (t - start_t) / 8 <= slots) begin
        slot = (t - start_t) / 8;
        if (slot == filter_slot)
          put_sample({5'd0, 3'(5 + random_word() % 3), 8'(random_word()), random_word()});
        else if (slot == filter_slot + 1 && expect_count < 256)
          put_sample({5'd0, 3'(random_word() % 5), 8'(expect_count), random_word()});
        else if (slot == filter_slot + 1)
          put_sample({5'd0, 3'd7, 8'(random_word()), random_word()});
        else if (next <= sample_count && (stop_after < 0 || next <= stop_after)) begin
          put_sample(sample_mem[next]);
          next++;
        end
      end
      if (overrun_slot > 0 && t == start_t + 8 * overrun_slot + 3)
        put_junk();
      if ((options & OPT_OUTSIDE) != 0 && (t == 0 || t == 8 || t == end_t + 8 || t == end_t + 16))
        put_junk();
      if (t == end_t) begin
        dwell_end      = 1'b1;
        dwell_end_edge = cycle;
        dwell_end_time = $realtime;
        dwell_driving  = 1'b0;
      end
    end
    clk_tick();
    idle_inputs();
  endtask

  task automatic pulse_dwell_start();
    clk_tick();
    dwell_start = 1'b1;
    clk_tick();
    dwell_start = 1'b0;
  endtask

  task automatic pulse_dwell_end();
    clk_tick();
    dwell_end = 1'b1;
    clk_tick();
    dwell_end = 1'b0;
  endtask

  task automatic run_dwell(input string name, input int end_gap = 8, input int options = 0,
                           input int limit = 40000);
    load_samples(name);
    load_expect(name);
    sb_arm(name, 1'b1, expect_count);
    drive_dwell(end_gap, options);
    wait_profile(limit);
    $display("dwell %s: %0d packets, %0d cycles from dwell_end to the last beat",
             name, expect_count, sb_last_edge - dwell_end_edge);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  int core_reset_cycles;

  // The resets fall only after the reset synchronizers have run high for a
  // few cycles. A two-state simulator sees no edge on a reset that starts low,
  // and engine flops behind a stopped clock gate would then never be reset.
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

  task automatic core_reset(input int cycles);
    clk_tick();
    rst_n = 1'b0;
    sb_abort();
    repeat (cycles) clk_tick();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    ring_tick();
    ring_in_valid = 1'b0;
    ring_rst_n    = 1'b0;
    repeat (cycles) ring_tick();
    ring_rst_n = 1'b1;
    ring_tick();
  endtask

  // Stores are swept and the configuration reloaded before a dwell may start.
  task automatic wait_core_ready(input string what);
    repeat (SWEEP_CYCLES) clk_tick();
    wait_commit_done(what);
  endtask

  // Both resets at the minimum length, the core's starting core_offset_ns
  // after the ring's (negative: before).
  task automatic reset_pair(input bit use_core, input bit use_ring, input real core_offset_ns);
    #(1.3 + (random_word() % 40));
    fork
      if (use_ring) begin
        if (core_offset_ns < 0.0)
          #(-core_offset_ns);
        ring_rst_n = 1'b0;
        #(RESET_MIN_NS);
        ring_rst_n = 1'b1;
      end
      if (use_core) begin
        if (core_offset_ns > 0.0)
          #(core_offset_ns);
        rst_n = 1'b0;
        sb_abort();
        #(RESET_MIN_NS);
        rst_n = 1'b1;
      end
    join
    ring_tick();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    power_on();
    configure("workload");
    run_dwell("workload", 1);
    $display("FIGURE profile_cycles %0d", sb_last_edge - dwell_end_edge);

    // Power windows: accumulation, then the drain up to the last beat
    $display("FIGURE accumulation_start_ns %0d", longint'(dwell_start_time));
    $display("FIGURE accumulation_end_ns %0d", longint'(dwell_end_time));
    $display("FIGURE drain_start_ns %0d", longint'(dwell_end_time));
    $display("FIGURE drain_end_ns %0d", longint'(sb_last_time));
    check_status(ST_DWELL_REFUSED, 1'b0, "workload");
    check_status(ST_SAMPLE_OVERRUN, 1'b0, "workload");
  endtask

  task automatic test_stalls();
    string name;
    int    held_packet;
    int    held_beat;
    name = "small";
    void'($value$plusargs("case=%s", name));
    power_on();
    configure(name);

    // random stalls
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    run_dwell(name, 8, 0, 200000);
    ready_percent = 85;
    run_dwell(name, 8, 0, 200000);

    // long stall across the next dwell_start, which is refused
    ready_percent = 60;
    load_samples(name);
    load_expect(name);
    sb_arm({name, " stalled"}, 1'b1, expect_count);
    drive_dwell(8, 0);
    while (!(sb_packet == 1 && sb_beat == 5)) begin
      clk_tick();
      if (sb_done)
        fail("profile ended before the long stall");
    end
    ready_mode = READY_HELD;
    repeat (200) clk_tick();
    held_packet = sb_packet;
    held_beat   = sb_beat;
    drive_dwell(8, 0);
    wait_status(ST_DWELL_REFUSED, 1'b1, 20, "dwell_start during a stall");
    check_status(ST_DWELL_OPEN, 1'b0, "dwell_start during a stall");
    check_status(ST_DRAIN_ACTIVE, 1'b1, "dwell_start during a stall");
    repeat (1000) clk_tick();
    if (sb_packet != held_packet || sb_beat != held_beat)
      fail("beats moved while prof_tready was low");
    ready_mode = READY_RANDOM;
    wait_profile(200000);

    // the next dwell is taken once the profile has left
    wait_status(ST_DRAIN_ACTIVE, 1'b0, 20, "after the stalled profile");
    run_dwell(name, 8, 0, 200000);
    check_status(ST_DWELL_REFUSED, 1'b1, "refusal is sticky");
    commit();
    wait_commit_done("commit after refusal");
    wait_status(ST_DWELL_REFUSED, 1'b0, 20, "commit clears DWELL_REFUSED");
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_core_reset();
    logic [15:0] value;

    power_on();
    configure("small");

    // reset in mid-dwell, with the next configuration waiting in the ring
    load_samples("small");
    drive_dwell(8, 0, sample_count / 2);
    write_regs("one_gate");
    clk_tick();
    rst_n = 1'b0;
    repeat (64) clk_tick();
    rst_n       = 1'b1;
    dwell_start = 1'b1;
    fork
      begin
        clk_tick();
        dwell_start = 1'b0;
      end
      ring_read(ADDR_GATE_COUNT, value);
    join
    repeat (100) clk_tick();
    pulse_dwell_start();
    repeat (20) clk_tick();
    pulse_dwell_end();
    wait_core_ready("reload after core reset");
    check_status(ST_DWELL_REFUSED, 1'b1, "dwell_start during the store sweep");
    check_status(ST_DWELL_OPEN, 1'b0, "dwell_start during the store sweep");
    repeat (3000) clk_tick();
    run_dwell("one_gate");

    // reset in mid-packet
    configure("small");
    load_samples("small");
    load_expect("small");
    sb_arm("small", 1'b1, expect_count);
    drive_dwell(8, 0);
    while (!(sb_packet == 1 && sb_beat == 5)) begin
      clk_tick();
      if (sb_done)
        fail("profile ended before the reset");
    end
    rst_n = 1'b0;
    sb_abort();
    repeat (64) clk_tick();
    rst_n = 1'b1;
    repeat (3000) clk_tick();
    wait_core_ready("reload after reset in mid-packet");
    run_dwell("small");

    // reset inside an interval, then a dwell that misses some pulse-0
    // samples and so adds onto the swept rows
    configure("stale/d0");
    load_samples("stale/d0");
    drive_dwell(8, 0, sample_count);
    clk_tick();
    rst_n = 1'b0;
    repeat (core_reset_cycles) clk_tick();
    rst_n = 1'b1;
    retry_dwell_start(7);
    load_samples("stale/d1");
    load_expect("stale/d1");
    sb_arm("stale/d1", 1'b1, expect_count);
    drive_dwell(8, OPT_NO_START);
    wait_profile(40000);

    reset_in_handshake();
    reset_around_ack();
  endtask

  // dwell_start in every cycle after the release of rst_n until STATUS shows
  // the dwell open. Until the sweep can have ended, each eighth strobe comes
  // with a sample for the last gate, so an early acceptance shifts the pulse
  // counters and spoils the profile. The status loop stops during the reset,
  // so reads in the first 100 cycles may still show the dwell cut off by it.
  task automatic retry_dwell_start(input int last_gate);
    bit          open_seen;
    int          cycles;
    int          read_cycle;
    logic [15:0] status;
    open_seen = 1'b0;
    cycles    = 0;
    fork
      begin
        while (!open_seen) begin
          clk_tick();
          idle_inputs();
          dwell_start = 1'b1;
          if (cycles < SWEEP_MIN - 4 && cycles % 8 == 4)
            put_sample({5'd0, 3'd0, 8'(last_gate), 16'h5A00, 16'hA600});
          cycles++;
        end
        clk_tick();
        idle_inputs();
      end
      while (!open_seen) begin
        read_cycle = cycles;
        read_status(status);
        if (status[ST_DWELL_OPEN] && read_cycle >= STALE_READ) begin
          open_seen = 1'b1;
          if (read_cycle < SWEEP_MIN - 30)
            fail($sformatf("dwell open %0d cycles after the core reset", read_cycle));
        end else if (read_cycle > ACCEPT_BY + 80) begin
          fail($sformatf("dwell_start in every cycle not accepted %0d cycles after the core reset",
                         read_cycle));
        end
      end
    join
    $display("dwell open seen by a read %0d cycles after the core reset", read_cycle);
  endtask

  // A core reset that meets the commit handshake, and a ring reset inside it.
  // The automatic commit carries the ring registers as they are when the
  // ring first sees CFG_VALID low, so a GATE_COUNT written later must not
  // reach the core, whatever state the handshake was in.
  task automatic reset_in_handshake();
    for (int offset = 0; offset < 40; offset++) begin
      configure("one_gate");
      ring_put({OP_WRITE, NODE, ADDR_CONTROL});
      ring_put(16'h0001);
      ring_tick();
      ring_in_valid = 1'b0;
      repeat (offset) clk_tick();
      rst_n = 1'b0;
      sb_abort();
      repeat (core_reset_cycles) clk_tick();
      ring_reset(10);
      ring_gap(10);
      ring_write(ADDR_GATE_COUNT, 16'd1);
      ring_gap(2);
      clk_tick();
      rst_n = 1'b1;
      wait_core_ready($sformatf("core reset %0d cycles into a commit, then a ring reset", offset));

      // the first two packets tell 256 gates from one
      sb_arm("reset values", 1'b0, 256);
      pulse_dwell_start();
      repeat (20) clk_tick();
      pulse_dwell_end();
      for (int n = 0; n < 3000 && sb_packet < 2; n++)
        clk_tick();
      if (sb_packet < 2)
        fail($sformatf("reset values not in force after a core reset %0d cycles into a commit",
                       offset));
      core_reset(core_reset_cycles);
      wait_core_ready("reset after the partial profile");
    end
  endtask

  // Gate count of the configuration in force, from a dwell without samples
  task automatic measure_gate_count(output int packets);
    sb_arm("gate count", 1'b0, 256);
    pulse_dwell_start();
    repeat (20) clk_tick();
    pulse_dwell_end();
    for (int n = 0; n < 3000 && sb_packet == 0; n++)
      clk_tick();
    repeat (300) clk_tick();
    packets = sb_packet;
    sb_abort();
  endtask

  // A core reset after a commit, with GATE_COUNT written behind the commit.
  // The ring learns of ack only at its own edges, so two resets inside one
  // ring_clk cycle must end alike: either the commit in flight lands (one
  // gate), or the ring has seen ack and commits the new register by itself
  // (two gates). Resets 1 ns after an edge and 1 ns before the next one are
  // compared for each cycle of the handshake.
  task automatic reset_around_ack();
    int  packets [2];
    bit  seen [3];
    seen = '{default: 1'b0};
    for (int ring_cycle = 0; ring_cycle < 8; ring_cycle++) begin
      for (int late = 0; late < 2; late++) begin
        configure("one_gate");
        fork
          begin
            ring_put({OP_WRITE, NODE, ADDR_CONTROL});
            ring_put(16'h0001);
            ring_put({OP_WRITE, NODE, ADDR_GATE_COUNT});
            ring_put(16'd2);
            ring_gap(1);
          end
          begin
            repeat (2 + ring_cycle) ring_tick();
            if (late)
              #(RING_PERIOD_NS - 2.0);
            rst_n = 1'b0;
            sb_abort();
            repeat (core_reset_cycles) clk_tick();
            rst_n = 1'b1;
          end
        join
        wait_core_ready($sformatf("core reset in ring cycle %0d of a commit", ring_cycle));
        measure_gate_count(packets[late]);
        if (packets[late] < 1 || packets[late] > 2)
          fail($sformatf("%0d gates after a core reset in ring cycle %0d of a commit",
                         packets[late], ring_cycle));
        seen[packets[late]] = 1'b1;
      end
      $display("core reset in ring cycle %0d of a commit: %0d and %0d gates",
               ring_cycle, packets[0], packets[1]);
      if (packets[0] != packets[1])
        fail($sformatf("core resets early and late in ring cycle %0d of a commit end unlike",
                       ring_cycle));
    end
    if (!seen[1] || !seen[2])
      fail("core resets never span the acknowledge of a commit");
  endtask

  task automatic test_ring_reset();
    logic [15:0] value;

    power_on();
    configure("small");

    // reset in mid-frame, then a write in the first ring cycle out of reset
    ring_put({OP_WRITE, NODE, ADDR_GATE_COUNT});
    ring_reset(10);
    ring_write(ADDR_PHASE0, 16'h1234);
    read_back_registers();

    // the core keeps its configuration
    run_dwell("small");

    // reset in mid-commit: the commit waits for the dwell and must not land
    load_samples("small");
    load_expect("small");
    write_regs("one_gate");
    sb_arm("small", 1'b1, expect_count);
    fork
      drive_dwell(8, 0);
      begin
        repeat (20) clk_tick();
        commit();
        check_status(ST_COMMIT_BUSY, 1'b1, "commit during a dwell");
        if (!dwell_driving)
          fail("small case too short to reset the ring inside its dwell");
        ring_reset(10);
        read_back_registers();
      end
    join
    wait_profile(40000);
    repeat (500) clk_tick();
    check_status(ST_COMMIT_BUSY, 1'b0, "after ring reset in mid-commit");
    run_dwell("small");
  endtask

  task automatic test_resets_min();
    logic [15:0] scan_step;
    real         offsets [8] = '{0.0, 100.0, -100.0, 300.0, -300.0, 600.0, -600.0, -200.0};

    // start from whatever state the design powers up in
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #(300.0);

    // both resets, each order and overlap
    foreach (offsets[n]) begin
      reset_pair(1'b1, 1'b1, offsets[n]);
      wait_core_ready($sformatf("both resets, offset %0.0f ns", offsets[n]));
      if (offsets[n] == -100.0) begin
        // reload of the default registers
        sb_arm("defaults", 1'b0, 256);
        pulse_dwell_start();
        repeat (40) clk_tick();
        pulse_dwell_end();
        wait_profile(40000);
      end
      configure("one_gate");
      run_dwell("one_gate");
    end

    // each alone
    reset_pair(1'b1, 1'b0, 0.0);
    wait_core_ready("core reset alone");
    run_dwell("one_gate");
    reset_pair(1'b0, 1'b1, 0.0);
    repeat (50) clk_tick();
    check_status(ST_COMMIT_BUSY, 1'b0, "ring reset alone");
    run_dwell("one_gate");

    // ring reset in each ring cycle of a transfer
    configure("one_gate");
    scan_step = ring_model[ADDR_SCAN_STEP];
    for (int offset = 0; offset < 12; offset++) begin
      ring_write(ADDR_SCAN_STEP, scan_step ^ 16'h1000);
      commit();
      wait_commit_done("other configuration");
      ring_write(ADDR_SCAN_STEP, scan_step);
      ring_put({OP_WRITE, NODE, ADDR_CONTROL});
      ring_put(16'h0001);
      ring_gap(offset);
      ring_reset(8);
      configure("one_gate");
      run_dwell("one_gate");
    end

    // core reset in each clk cycle of a transfer
    for (int offset = 0; offset < 80; offset++) begin
      ring_write(ADDR_SCAN_STEP, scan_step ^ 16'h1000);
      commit();
      wait_commit_done("other configuration");
      ring_write(ADDR_SCAN_STEP, scan_step);
      ring_put({OP_WRITE, NODE, ADDR_CONTROL});
      ring_put(16'h0001);
      ring_tick();
      ring_in_valid = 1'b0;
      repeat (offset) clk_tick();
      core_reset(core_reset_cycles);
      wait_core_ready($sformatf("core reset %0d cycles into a transfer", offset));
      run_dwell("one_gate");
    end
  endtask

  task automatic test_config();
    logic [15:0] value;
    logic [15:0] data;
    int          reads_before;
    logic [7:0]  writable [10] = '{ADDR_GATE_COUNT, ADDR_COH_LEN, 8'h08, 8'h09, 8'h0A, 8'h0B,
                                   8'h0C, ADDR_SCAN_START, ADDR_SCAN_STEP, ADDR_LOADING};

    power_on();
    configure("small");

    // commit during a dwell waits for the end of the profile
    load_samples("small");
    load_expect("small");
    sb_arm("small", 1'b1, expect_count);
    fork
      drive_dwell(8, 0);
      begin
        write_regs("one_gate");
        commit();
        check_status(ST_COMMIT_BUSY, 1'b1, "commit during a dwell");
        check_status(ST_DWELL_OPEN, 1'b1, "commit during a dwell");
      end
    join
    wait_profile(40000);
    wait_commit_done("deferred commit");
    run_dwell("one_gate");

    // commit during the drain
    configure("small");
    write_regs("one_gate");
    load_samples("small");
    load_expect("small");
    sb_arm("small", 1'b1, expect_count);
    drive_dwell(8, 0);
    commit();
    check_status(ST_COMMIT_BUSY, 1'b1, "commit during the drain");
    wait_profile(40000);
    wait_commit_done("commit during the drain");
    run_dwell("one_gate");

    // two commits in one dwell: the second one's registers take effect
    configure("small");
    load_samples("small");
    load_expect("small");
    sb_arm("small", 1'b1, expect_count);
    fork
      drive_dwell(8, 0);
      begin
        ring_write(ADDR_GATE_COUNT, 16'd3);
        commit();
        write_regs("one_gate");
        commit();
        check_status(ST_COMMIT_BUSY, 1'b1, "second commit during a dwell");
        if (!dwell_driving)
          fail("small case too short for two commits inside its dwell");
      end
    join
    wait_profile(40000);
    wait_commit_done("second commit");
    run_dwell("one_gate");

    // write and read of one register back to back
    foreach (writable[n]) begin
      reads_before = ring_read_count;
      ring_put({OP_WRITE, NODE, writable[n]});
      ring_put(16'(random_word()));
      ring_put({OP_READ, NODE, writable[n]});
      ring_put(16'hFFFF);
      ring_gap(1);
      ring_wait_read(writable[n], reads_before, value);
    end
    ring_put({OP_WRITE, NODE, ADDR_ID});
    ring_put(16'h0000);
    ring_put({OP_WRITE, NODE, ADDR_STATUS});
    ring_put(16'hFFFF);
    ring_put({OP_WRITE, NODE, 8'h40});
    ring_put(16'hABCD);
    ring_gap(2);
    read_back_registers();
    ring_read(8'h40, value);

    // frames for other nodes, no-ops and responses pass unchanged
    for (int n = 0; n < 64; n++) begin
      data = 16'(random_word());
      if (n % 4 == 0)
        ring_put({(n % 8 == 0) ? OP_NOP : OP_RESPONSE, NODE, data[7:0]});
      else
        ring_put({2'(random_word()), (data[13:8] == NODE) ? 6'd2 : data[13:8], data[7:0]});
      if (n % 5 == 0)
        ring_gap(1 + n % 3);
      ring_put(16'(random_word()));
      if (n % 7 == 0)
        ring_gap(1);
    end
    ring_gap(2);

    // a frame split by idle cycles
    ring_put({OP_WRITE, NODE, ADDR_LOADING});
    ring_gap(3);
    ring_put(16'h2345);
    ring_gap(2);
    read_back_registers();

    configure("one_gate");
    run_dwell("one_gate");
  endtask

  task automatic test_one_gate();
    power_on();
    configure("one_gate");
    for (int gap = 0; gap <= 8; gap++)
      run_dwell("one_gate", gap);

    // every index of the sine table
    for (int n = 0; n < 3; n++) begin
      configure($sformatf("scan_table/d%0d", n));
      run_dwell($sformatf("scan_table/d%0d", n));
    end
  endtask

  task automatic test_saturate();
    power_on();
    configure("saturate");
    run_dwell("saturate");
    wait_status(ST_SATURATED, 1'b1, 20, "saturated gate");
    commit();
    wait_commit_done("commit after saturation");
    wait_status(ST_SATURATED, 1'b0, 20, "commit clears SATURATED");
    run_dwell("saturate");
    wait_status(ST_SATURATED, 1'b1, 20, "saturated gate");

    // one term past the limit in each gate, and clamps in the scaling alone
    configure("clamps");
    wait_status(ST_SATURATED, 1'b0, 20, "commit clears SATURATED");
    run_dwell("clamps");
    wait_status(ST_SATURATED, 1'b1, 20, "clamped terms");

    // sweep products at the Q9.18 limits
    configure("singular");
    wait_status(ST_SATURATED, 1'b0, 20, "commit clears SATURATED");
    run_dwell("singular");
    check_status(ST_SATURATED, 1'b0, "singular matrices");

    // coherent sums clamped at both limits, then brought back in range
    configure("sum_clamp");
    run_dwell("sum_clamp");
    check_status(ST_SATURATED, 1'b0, "clamped coherent sums");
  endtask

  task automatic test_filters();
    power_on();
    configure("filters");
    run_dwell("filters", 8, OPT_OUTSIDE | OPT_FILTERED);
    repeat (200) clk_tick();
    check_status(ST_SAMPLE_OVERRUN, 1'b0, "filtered samples");
    run_dwell("filters", 8, OPT_OUTSIDE | OPT_OVERRUN);
    wait_status(ST_SAMPLE_OVERRUN, 1'b1, 20, "sample 3 cycles after another");
  endtask

  task automatic test_short_dwell();
    power_on();

    // first dwell ends in mid-interval
    configure("short_dwell/d0");
    run_dwell("short_dwell/d0");

    // the next dwell must not see its partial sums
    configure("short_dwell/d1");
    run_dwell("short_dwell/d1");
  endtask

  task automatic test_small();
    int gaps [4] = '{32, 2000, 100, 300};
    power_on();
    configure("small");
    foreach (gaps[n]) begin
      load_samples("small");
      load_expect("small");
      sb_arm("small", 1'b1, expect_count);
      fork
        drive_dwell(8, 0);
        begin
          check_status_late(ST_DWELL_OPEN, 1'b1, "dwell_start");
          check_status(ST_DRAIN_ACTIVE, 1'b0, "dwell_start");
        end
      join
      check_status_late(ST_DWELL_OPEN, 1'b0, "dwell_end");
      check_status(ST_DRAIN_ACTIVE, 1'b1, "dwell_end");
      wait_profile(40000);
      check_status_late(ST_DRAIN_ACTIVE, 1'b0, "last beat");
      repeat (gaps[n]) clk_tick();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin : main
    real watchdog_ns;
    real ring_phase_ns;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    test_random  = 32'h2545F491 ^ seed;
    stall_random = 32'h9E3779B9 ^ (seed << 7);
    ring_phase_ns     = 3.1 + (seed % 17);
    core_reset_cycles = int'($ceil(RESET_MIN_NS / period_ns));

    // inputs idle, resets released until a run asserts them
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
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
      end
    join_none

    watchdog_ns = 4.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "resets_min":  test_resets_min();
      "config":      test_config();
      "one_gate":    test_one_gate();
      "saturate":    test_saturate();
      "filters":     test_filters();
      "short_dwell": test_short_dwell();
      "small":       test_small();
      default:       fail({"unknown test ", test_name});
    endcase

    repeat (20) clk_tick();
    if (!failed) begin
      $display("ring words checked: %0d", ring_words);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
