// ============================================================================
// ring_tb.sv
// Unit testbench: ring node, crossings, profile output
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real CLK_HALF      = 4.0;
  localparam real RING_CLK_HALF = 25.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  always #(CLK_HALF) clk = !clk;

  // The ring clock starts with an odd offset so that its edges drift against clk.
  initial begin
    #3.3;
    forever #(RING_CLK_HALF) ring_clk = !ring_clk;
  end

  logic core_rst_n;
  logic ring_core_rst_n;

  rim_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  rim_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Ring node and crossings
  // ---------------------------------------------------------------------------

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic [8:0]  reg_gate_count;
  logic [6:0]  reg_coh_len;
  logic [79:0] reg_phase;
  logic [15:0] reg_scan_start;
  logic [15:0] reg_scan_step;
  logic [15:0] reg_loading;
  logic        commit_request;
  logic        commit_busy;
  logic [5:0]  status_word;

  logic        cfg_take_ok = 1'b0;
  logic        dwell_open = 1'b0;
  logic        drain_active = 1'b0;
  logic        refused_event = 1'b0;
  logic        overrun_event = 1'b0;
  logic        sat_event = 1'b0;
  logic [8:0]  cfg_gate_count;
  logic [6:0]  cfg_coh_len;
  logic [79:0] cfg_phase;
  logic [15:0] cfg_scan_start;
  logic [15:0] cfg_scan_step;
  logic [15:0] cfg_loading;
  logic        cfg_valid;
  logic        cfg_landed;

  rim_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_gate_count (reg_gate_count),
    .reg_coh_len    (reg_coh_len),
    .reg_phase      (reg_phase),
    .reg_scan_start (reg_scan_start),
    .reg_scan_step  (reg_scan_step),
    .reg_loading    (reg_loading),
    .commit_request (commit_request),
    .commit_busy    (commit_busy),
    .status_word    (status_word)
  );

  rim_cfg_cross u_cfg (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .reg_gate_count (reg_gate_count),
    .reg_coh_len    (reg_coh_len),
    .reg_phase      (reg_phase),
    .reg_scan_start (reg_scan_start),
    .reg_scan_step  (reg_scan_step),
    .reg_loading    (reg_loading),
    .commit_request (commit_request),
    .commit_busy    (commit_busy),
    .status_word    (status_word),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_take_ok    (cfg_take_ok),
    .dwell_open     (dwell_open),
    .drain_active   (drain_active),
    .refused_event  (refused_event),
    .overrun_event  (overrun_event),
    .sat_event      (sat_event),
    .cfg_gate_count (cfg_gate_count),
    .cfg_coh_len    (cfg_coh_len),
    .cfg_phase      (cfg_phase),
    .cfg_scan_start (cfg_scan_start),
    .cfg_scan_step  (cfg_scan_step),
    .cfg_loading    (cfg_loading),
    .cfg_valid      (cfg_valid),
    .cfg_landed     (cfg_landed)
  );

  // ---------------------------------------------------------------------------
  // Profile output with stub engines
  // ---------------------------------------------------------------------------

  localparam int ENGINES = 3;

  logic [8:0]            prof_gate_count = 9'd1;
  logic                  profile_done;
  logic [ENGINES-1:0]    pkt_ready;
  logic [ENGINES*8-1:0]  pkt_gate;
  logic [ENGINES-1:0]    pkt_valid;
  logic [ENGINES*64-1:0] pkt_data;
  logic [ENGINES-1:0]    pkt_last;
  logic [ENGINES-1:0]    pkt_take;
  logic [63:0]           prof_tdata;
  logic                  prof_tvalid;
  logic                  prof_tlast;
  logic [7:0]            prof_tuser;
  logic                  prof_tready = 1'b1;

  rim_prof_out #(
    .NUM_ENGINES (ENGINES)
  ) u_prof (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (1'b0),
    .prof_gate_count (prof_gate_count),
    .profile_done    (profile_done),
    .pkt_ready       (pkt_ready),
    .pkt_gate        (pkt_gate),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_last        (pkt_last),
    .pkt_take        (pkt_take),
    .prof_tdata      (prof_tdata),
    .prof_tvalid     (prof_tvalid),
    .prof_tlast      (prof_tlast),
    .prof_tuser      (prof_tuser),
    .prof_tready     (prof_tready)
  );

  // ---------------------------------------------------------------------------
  // Profile output with its slice clock held on
  // ---------------------------------------------------------------------------
  // Every output of u_prof must equal this copy's in every cycle. The slice
  // clock of u_prof may run only at an edge after a cycle with prof_tvalid
  // high or a packet offered in that cycle or the one before.
  logic               free_done;
  logic [ENGINES-1:0] free_take;
  logic [63:0]        free_tdata;
  logic               free_tvalid;
  logic               free_tlast;
  logic [7:0]         free_tuser;

  rim_prof_out #(
    .NUM_ENGINES (ENGINES)
  ) u_prof_free (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (1'b1),
    .prof_gate_count (prof_gate_count),
    .profile_done    (free_done),
    .pkt_ready       (pkt_ready),
    .pkt_gate        (pkt_gate),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_last        (pkt_last),
    .pkt_take        (free_take),
    .prof_tdata      (free_tdata),
    .prof_tvalid     (free_tvalid),
    .prof_tlast      (free_tlast),
    .prof_tuser      (free_tuser),
    .prof_tready     (prof_tready)
  );

  int slice_ticks = 0;
  int slice_ticks_seen = 0;
  int slice_idle_edges = 0;
  int slice_errors = 0;
  int port_checks = 0;
  int port_errors = 0;
  bit slice_idle = 1'b0;
  bit ready_before = 1'b0;

  always @(posedge u_prof.slice_clk) begin
    slice_ticks++;
  end

  always @(posedge clk) begin
    slice_idle   = core_rst_n && prof_tvalid === 1'b0 && pkt_ready == '0 && !ready_before;
    ready_before = pkt_ready != '0;
  end

  always @(negedge clk) begin
    if (slice_idle) begin
      slice_idle_edges++;
      if (slice_ticks != slice_ticks_seen) begin
        slice_errors++;
        if (slice_errors <= 5) begin
          $display("ERROR profile slice clocked at %0t with no beat or packet", $time - 4);
        end
      end
    end
    slice_ticks_seen = slice_ticks;

    port_checks++;
    if ({prof_tdata, prof_tvalid, prof_tlast, prof_tuser, pkt_take, profile_done}
        !== {free_tdata, free_tvalid, free_tlast, free_tuser, free_take, free_done}) begin
      port_errors++;
      if (port_errors <= 5) begin
        $display("ERROR profile output differs from the free-running copy at %0t: valid %b data %h, want %b %h",
                 $time, prof_tvalid, prof_tdata, free_tvalid, free_tdata);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;

  rim_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .clk_out     (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Protocol errors seen by the monitors are counted once per test.
  int monitor_errors = 0;

  task automatic monitor_error(input string message);
    monitor_errors++;
    if (monitor_errors <= 20) begin
      $display("ERROR %s at %0t", message, $time);
    end
  endtask

  task automatic check_monitors(input string name);
    check(monitor_errors == 0, name);
    monitor_errors = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------------------

  // Every valid word must leave two ring_clk cycles after it was sampled. A
  // word0 addressed to node 1 with op write or read leaves with op response,
  // and the word1 of a read carries the register value into read_responses.
  localparam logic [5:0] NODE_ID = 6'd1;

  logic        history_valid [3];
  logic [15:0] history_data [3];
  logic        history_second [3];
  logic        history_read [3];
  logic        monitor_second = 1'b0;
  logic        monitor_hit = 1'b0;
  logic        monitor_read = 1'b0;
  int          ring_quiet = 0;
  int          forwarded_words = 0;
  logic [15:0] read_responses [$];

  always @(posedge ring_clk) begin
    logic [1:0]  word_op;
    logic [15:0] expected;
    if (!ring_rst_n) begin
      ring_quiet     = 4;
      monitor_second = 1'b0;
      for (int i = 0; i < 3; i++) begin
        history_valid[i] = 1'b0;
      end
    end else begin
      if (ring_quiet > 0) begin
        ring_quiet--;
      end else if (ring_out_valid !== history_valid[1]) begin
        monitor_error($sformatf("ring_out_valid %b, expected %b", ring_out_valid, history_valid[1]));
      end else if (history_valid[1]) begin
        forwarded_words++;
        if (history_second[1] && history_read[1]) begin
          read_responses.push_back(ring_out_data);
        end else begin
          expected = history_data[1];
          word_op  = expected[15:14];
          if (!history_second[1] && expected[13:8] == NODE_ID && (word_op == 2'b01 || word_op == 2'b10)) begin
            expected[15:14] = 2'b11;
          end
          if (ring_out_data !== expected) begin
            monitor_error($sformatf("ring_out_data %h, expected %h", ring_out_data, expected));
          end
        end
      end

      history_valid[1]  = history_valid[0];
      history_data[1]   = history_data[0];
      history_second[1] = history_second[0];
      history_read[1]   = history_read[0];

      history_valid[0]  = ring_in_valid;
      history_data[0]   = ring_in_data;
      history_second[0] = monitor_second;
      history_read[0]   = monitor_hit && monitor_read;
      if (ring_in_valid) begin
        if (!monitor_second) begin
          monitor_hit  = ring_in_data[13:8] == NODE_ID && (ring_in_data[15:14] == 2'b01 || ring_in_data[15:14] == 2'b10);
          monitor_read = ring_in_data[15:14] == 2'b10;
        end
        monitor_second = !monitor_second;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring tasks
  // ---------------------------------------------------------------------------

  localparam logic [1:0] OP_NOOP     = 2'b00;
  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  // Stimulus from the initial block changes on the falling edge, away from
  // the sampling edge.
  task automatic ring_word(input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = data;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 16'($urandom);
    end
  endtask

  task automatic ring_frame(input logic [1:0] op, input logic [5:0] node, input logic [7:0] addr, input logic [15:0] data);
    ring_word({op, node, addr});
    ring_word(data);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    ring_frame(OP_WRITE, NODE_ID, addr, data);
    ring_idle(1);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] data);
    int waited;
    read_responses.delete();
    ring_frame(OP_READ, NODE_ID, addr, 16'($urandom));
    ring_idle(1);
    waited = 0;
    while (read_responses.size() == 0 && waited < 10) begin
      @(posedge ring_clk);
      waited++;
    end
    if (read_responses.size() == 0) begin
      monitor_error("no read response");
      data = 'x;
    end else begin
      data = read_responses.pop_front();
    end
  endtask

  task automatic ring_commit();
    ring_write(8'h00, 16'h0001);
  endtask

  // Polls STATUS until (STATUS & mask) == value, at most limit reads.
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input int limit, output bit met);
    logic [15:0] status;
    met = 1'b0;
    for (int i = 0; i < limit && !met; i++) begin
      ring_read(8'h01, status);
      met = (status & mask) == value;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core stub
  // ---------------------------------------------------------------------------

  // cfg_take_ok toggles at random when take_ok_random is set.
  bit take_ok_random = 1'b0;
  int landed_count = 0;

  always @(posedge clk) begin
    if (take_ok_random) begin
      if ($urandom_range(0, 7) == 0) begin
        cfg_take_ok <= !cfg_take_ok;
      end
    end
  end

  // The core bus may change only in the cycle of cfg_landed, after a cycle
  // with cfg_take_ok high. A core reset may also clear cfg_scan_start and
  // cfg_scan_step, and nothing else. The clear is asynchronous, so a reset
  // asserted since the last edge counts as well.
  logic [143:0] bus_before;
  logic         take_ok_before = 1'b0;
  bit           core_reset_seen = 1'b0;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    logic [143:0] bus_now;
    logic [15:0]  start_now;
    logic [15:0]  step_now;
    bit           in_reset;
    bus_now   = {cfg_gate_count, cfg_coh_len, cfg_phase, cfg_scan_start, cfg_scan_step, cfg_loading};
    start_now = bus_now[47:32];
    step_now  = bus_now[31:16];
    in_reset  = core_reset_seen || core_rst_n !== 1'b1;
    if (cfg_landed === 1'b1) begin
      landed_count++;
      if (!take_ok_before) begin
        monitor_error("commit landed without cfg_take_ok");
      end
      if (cfg_valid !== 1'b1) begin
        monitor_error("cfg_valid low in the landing cycle");
      end
    end else if (!$isunknown(bus_before) && bus_now !== bus_before) begin
      if (!in_reset) begin
        monitor_error("core configuration changed without cfg_landed");
      end else if ({bus_now[143:48], bus_now[15:0]} !== {bus_before[143:48], bus_before[15:0]}
                   || (start_now !== bus_before[47:32] && start_now !== 16'd0)
                   || (step_now !== bus_before[31:16] && step_now !== 16'd0)) begin
        monitor_error($sformatf("core configuration changed in a core reset beyond the scan clear: %h, was %h",
                                bus_now, bus_before));
      end
    end
    bus_before      = bus_now;
    take_ok_before  = cfg_take_ok;
    core_reset_seen = 1'b0;
  end

  // The commit copy must stay still while the core can capture it.
  logic [143:0] copy_before;

  always @(posedge ring_clk) begin
    #0.5;
    if (u_cfg.commit_copy !== copy_before && (u_cfg.cfg_req_core === 1'b1 || u_cfg.cfg_ack === 1'b1)) begin
      monitor_error("commit copy changed during a handshake");
    end
    copy_before = u_cfg.commit_copy;
  end

  // COMMIT_BUSY may fall only with the handshake idle on the ring side and,
  // after a COMMIT write, with the core holding the registers of that write.
  logic [143:0] commit_snapshot;
  bit           snapshot_valid = 1'b0;
  logic         busy_before = 1'b0;

  always @(posedge ring_clk) begin
    logic [8:0] count;
    logic [6:0] length;
    if (!ring_rst_n || !rst_n) begin
      snapshot_valid = 1'b0;
    end else begin
      if (commit_busy === 1'b0 && (u_cfg.cfg_req !== 1'b0 || u_cfg.cfg_ack_ring !== 1'b0)) begin
        monitor_error("COMMIT_BUSY low during a handshake");
      end
      if (busy_before === 1'b1 && commit_busy === 1'b0 && snapshot_valid
          && (cfg_valid !== 1'b1 || {cfg_gate_count, cfg_coh_len, cfg_phase, cfg_scan_start, cfg_scan_step, cfg_loading} !== commit_snapshot)) begin
        monitor_error("COMMIT_BUSY fell before the last commit landed");
      end
      if (commit_request === 1'b1) begin
        count  = reg_gate_count;
        length = reg_coh_len;
        commit_snapshot = {(count == 0 || count > 256) ? 9'd256 : count, (length == 0 || length > 64) ? 7'd64 : length,
                           reg_phase, reg_scan_start, reg_scan_step, reg_loading};
        snapshot_valid  = 1'b1;
      end
    end
    busy_before = commit_busy;
  end

  // The status word must stay still while the ring side can capture it.
  logic [5:0] hold_before;

  always @(posedge clk) begin
    #0.5;
    if (u_cfg.status_hold !== hold_before && u_cfg.status_req_ring === 1'b1 && u_cfg.status_ack === 1'b0) begin
      monitor_error("status word changed during a capture");
    end
    hold_before = u_cfg.status_hold;
  end

  // STATUS bits 1 to 6 must read 0 from the 12th ring_clk edge of a core
  // reset until its release. status_clear_edges keeps the most edges that a
  // nonzero word took to clear, from core resets that met no ring reset.
  localparam int STATUS_RESET_EDGES = 12;

  int reset_edges = 0;
  int status_clear_edges = 0;
  bit status_pending = 1'b0;

  always @(negedge rst_n) begin
    status_pending = status_word !== '0;
  end

  always @(posedge ring_clk) begin
    if (rst_n) begin
      reset_edges    = 0;
      status_pending = 1'b0;
    end else begin
      reset_edges++;
    end
  end

  always @(negedge ring_clk) begin
    if (!rst_n) begin
      if (ring_core_rst_n !== 1'b1) begin
        status_pending = 1'b0;
      end
      if (status_pending && status_word === '0) begin
        status_pending     = 1'b0;
        status_clear_edges = (reset_edges > status_clear_edges) ? reset_edges : status_clear_edges;
      end
      if (reset_edges >= STATUS_RESET_EDGES && status_word !== '0) begin
        monitor_error($sformatf("STATUS bits 1 to 6 read %b %0d ring_clk edges into a core reset",
                                status_word, reset_edges));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  logic [15:0] model_register [256];
  logic [8:0]  committed_gate_count;
  logic [6:0]  committed_coh_len;
  logic [79:0] committed_phase;
  logic [15:0] committed_scan_start;
  logic [15:0] committed_scan_step;
  logic [15:0] committed_loading;

  function automatic bit is_writable(input logic [7:0] addr);
    return addr inside {8'h02, 8'h03, [8'h08:8'h0C], [8'h10:8'h12]};
  endfunction

  function automatic logic [15:0] width_mask(input logic [7:0] addr);
    case (addr)
      8'h02   : return 16'h01FF;
      8'h03   : return 16'h007F;
      default : return 16'hFFFF;
    endcase
  endfunction

  task automatic model_reset();
    for (int a = 0; a < 256; a++) begin
      model_register[a] = 16'h0000;
    end
    model_register[8'h02] = 16'd256;
    model_register[8'h03] = 16'd1;
    model_register[8'h11] = 16'h0400;
    model_register[8'h12] = 16'h1000;
    model_register[8'h1F] = 16'h5249;
  endtask

  task automatic model_write(input logic [7:0] addr, input logic [15:0] data);
    ring_write(addr, data);
    if (is_writable(addr)) begin
      model_register[addr] = data & width_mask(addr);
    end
  endtask

  task automatic model_commit_values();
    logic [8:0] count;
    logic [6:0] length;
    count  = model_register[8'h02][8:0];
    length = model_register[8'h03][6:0];
    committed_gate_count = (count == 0 || count > 256) ? 9'd256 : count;
    committed_coh_len    = (length == 0 || length > 64) ? 7'd64 : length;
    committed_phase      = {model_register[8'h0C], model_register[8'h0B], model_register[8'h0A], model_register[8'h09], model_register[8'h08]};
    committed_scan_start = model_register[8'h10];
    committed_scan_step  = model_register[8'h11];
    committed_loading    = model_register[8'h12];
  endtask

  function automatic bit core_matches();
    return cfg_valid === 1'b1
        && cfg_gate_count === committed_gate_count
        && cfg_coh_len === committed_coh_len
        && cfg_phase === committed_phase
        && cfg_scan_start === committed_scan_start
        && cfg_scan_step === committed_scan_step
        && cfg_loading === committed_loading;
  endfunction

  task automatic wait_core_match(input int ring_cycles, output bit met);
    met = core_matches();
    for (int i = 0; i < ring_cycles && !met; i++) begin
      @(posedge ring_clk);
      met = core_matches();
    end
  endtask

  task automatic check_registers(input string name);
    logic [15:0] data;
    bit          good;
    good = 1'b1;
    for (int a = 0; a < 40; a++) begin
      if (a == 1) begin
        continue;
      end
      ring_read(8'(a), data);
      if (data !== (model_register[a])) begin
        $display("  register %02h reads %h, expected %h", a, data, model_register[a]);
        good = 1'b0;
      end
    end
    check(good, name);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(input int ring_cycles);
    rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #1.7;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int ring_cycles);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Stub engines
  // ---------------------------------------------------------------------------

  // Engine n holds one packet at a time, gates n, n+ENGINES, ... of the
  // current profile, each after a random delay, so packets come ready out of
  // gate order. Beat b of gate g carries {profile, g, b, ~g}.
  int   stub_profile = 0;
  int   stub_gates = 0;
  bit   stub_run = 1'b0;
  int   stub_max_delay = 40;
  bit   stub_lag = 1'b0;
  int   stub_next_gate [ENGINES];
  int   stub_delay [ENGINES];
  int   stub_beat [ENGINES];
  bit   stub_holding [ENGINES];
  bit   stub_stale [ENGINES];

  function automatic logic [63:0] beat_pattern(input int profile, input int gate, input int beat);
    return {16'(profile), 16'(gate), 16'(beat), ~16'(gate)};
  endfunction

  task automatic stub_start(input int gates, input int max_delay);
    #1;
    stub_profile++;
    stub_gates     = gates;
    stub_max_delay = max_delay;
    for (int n = 0; n < ENGINES; n++) begin
      stub_next_gate[n] = n;
      stub_delay[n]     = $urandom_range(0, max_delay);
      stub_holding[n]   = 1'b0;
      stub_beat[n]      = 0;
    end
    stub_run = 1'b1;
  endtask

  always @(posedge clk) begin
    for (int n = 0; n < ENGINES; n++) begin
      stub_stale[n] <= 1'b0;
      if (stub_holding[n] && pkt_valid[n] && pkt_take[n]) begin
        if (stub_beat[n] == 11) begin
          stub_holding[n]   <= 1'b0;
          stub_stale[n]     <= stub_lag;
          stub_next_gate[n] <= stub_next_gate[n] + ENGINES;
          stub_delay[n]     <= $urandom_range(0, stub_max_delay);
        end else begin
          stub_beat[n] <= stub_beat[n] + 1;
        end
      end else if (stub_run && !stub_holding[n] && stub_next_gate[n] < stub_gates) begin
        if (stub_delay[n] == 0) begin
          stub_holding[n] <= 1'b1;
          stub_beat[n]    <= 0;
        end else begin
          stub_delay[n] <= stub_delay[n] - 1;
        end
      end
    end
  end

  // With stub_lag set, an engine still shows its last beat for one cycle
  // after the beat was taken, as an engine whose flags trail by a cycle would.
  always_comb begin
    for (int n = 0; n < ENGINES; n++) begin
      if (stub_holding[n] || stub_stale[n]) begin
        pkt_ready[n]        = 1'b1;
        pkt_valid[n]        = 1'b1;
        pkt_gate[8*n +: 8]  = stub_stale[n] ? 8'(stub_next_gate[n] - ENGINES) : 8'(stub_next_gate[n]);
        pkt_data[64*n +: 64] = beat_pattern(stub_profile, stub_stale[n] ? stub_next_gate[n] - ENGINES : stub_next_gate[n], stub_beat[n]);
        pkt_last[n]         = stub_beat[n] == 11;
      end else begin
        pkt_ready[n]        = 1'b0;
        pkt_valid[n]        = 1'b0;
        pkt_gate[8*n +: 8]  = 8'hxx;
        pkt_data[64*n +: 64] = 'x;
        pkt_last[n]         = 1'bx;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream monitor
  // ---------------------------------------------------------------------------

  int          stream_gate = 0;
  int          stream_beat = 0;
  int          stream_beats = 0;
  int          done_count = 0;
  bit          done_expected = 1'b0;
  int          stream_first_cycle = -1;
  int          stream_last_cycle = 0;
  int          cycle = 0;
  logic        held_valid = 1'b0;
  logic [72:0] held_beat;

  always @(posedge clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (prof_tvalid !== 1'b0) begin
        monitor_error("prof_tvalid high in reset");
      end
      held_valid = 1'b0;
    end else begin
      if (held_valid && (prof_tvalid !== 1'b1 || {prof_tdata, prof_tlast, prof_tuser} !== held_beat)) begin
        monitor_error("stream beat changed while stalled");
      end

      if (profile_done === 1'b1) begin
        done_count++;
        if (!done_expected) begin
          monitor_error("profile_done without the last beat");
        end
      end
      done_expected = 1'b0;

      if (prof_tvalid === 1'b1 && prof_tready) begin
        if (prof_tdata !== beat_pattern(stub_profile, stream_gate, stream_beat)
            || prof_tuser !== 8'(stream_gate)
            || prof_tlast !== (stream_beat == 11)) begin
          monitor_error($sformatf("beat %h user %0d last %b, expected gate %0d beat %0d",
                                  prof_tdata, prof_tuser, prof_tlast, stream_gate, stream_beat));
        end
        if (stream_first_cycle < 0) begin
          stream_first_cycle = cycle;
        end
        stream_last_cycle = cycle;
        stream_beats++;
        if (stream_beat == 11) begin
          stream_beat = 0;
          if (stream_gate == stub_gates - 1) begin
            stream_gate   = 0;
            done_expected = 1'b1;
          end else begin
            stream_gate++;
          end
        end else begin
          stream_beat++;
        end
      end

      held_valid = prof_tvalid === 1'b1 && !prof_tready;
      held_beat  = {prof_tdata, prof_tlast, prof_tuser};
    end
  end

  // prof_tready: always high, or stalls at random when stall_percent is set.
  int stall_percent = 0;

  // wait_for_valid makes the receiver raise prof_tready only after it has
  // seen prof_tvalid, as AXI4-Stream allows.
  bit wait_for_valid = 1'b0;

  always @(posedge clk) begin
    if (wait_for_valid) begin
      prof_tready <= prof_tvalid === 1'b1 && !prof_tready && $urandom_range(0, 99) >= stall_percent;
    end else begin
      prof_tready <= $urandom_range(0, 99) >= stall_percent;
    end
  end

  task automatic run_profile(input int gates, input int max_delay, input int stalls, input string name);
    int start_done;
    int start_beats;
    int waited;
    stall_percent   = stalls;
    prof_gate_count = 9'(gates);
    start_done      = done_count;
    start_beats     = stream_beats;
    stream_first_cycle = -1;
    @(posedge clk);
    stub_start(gates, max_delay);
    waited = 0;
    while (done_count == start_done && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
    stub_run = 1'b0;
    check(done_count == start_done + 1 && stream_beats == start_beats + 12 * gates, {name, ": every packet once, then profile_done"});
    check_monitors({name, ": stream order and stability"});
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  initial begin
    int          seed;
    logic [15:0] data;
    logic [15:0] status;
    bit          met;
    bit          good;
    int          landed_before;
    logic [15:0] count_values [6];
    logic [15:0] length_values [6];

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();

    // Power-up: both resets for 10 ring cycles
    repeat (10) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    cfg_take_ok = 1'b1;

    // -------------------------------------------------------------------------
    // Reset values and automatic commit
    // -------------------------------------------------------------------------

    model_commit_values();
    wait_core_match(40, met);
    check(met, "automatic commit of the reset values after power-up");
    check(landed_count == 1, "exactly one commit lands after power-up");
    check_registers("register reset values");
    ring_read(8'h01, status);
    check(status[6:0] == 7'b0000010, "STATUS after power-up: CFG_VALID only");
    check(status[15:7] == 0, "STATUS unused bits read 0");
    ring_read(8'h00, data);
    check(data == 16'h0000, "CONTROL reads 0");

    // -------------------------------------------------------------------------
    // Writes and reads
    // -------------------------------------------------------------------------

    for (int a = 0; a < 40; a++) begin
      if (a != 0) begin
        model_write(8'(a), 16'($urandom));
      end
    end
    check_registers("random writes to every address, read-only and unknown ignored");
    model_write(8'h02, 16'hFFFF);
    model_write(8'h03, 16'hFFFF);
    check_registers("unused bits of GATE_COUNT and COH_LEN read 0");
    check(landed_count == 1, "register writes alone do not commit");
    check_monitors("ring forwarding during register access");

    // -------------------------------------------------------------------------
    // Forwarding
    // -------------------------------------------------------------------------

    // Frames for other nodes, no-op and response frames leave unchanged and
    // touch no register; the monitor checks every word.
    forwarded_words = 0;
    for (int i = 0; i < 60; i++) begin
      logic [5:0] node;
      logic [1:0] op;
      node = 6'($urandom_range(0, 3));
      op   = 2'($urandom);
      if (node == NODE_ID && (op == OP_WRITE || op == OP_READ)) begin
        op = (i % 2 == 0) ? OP_NOOP : OP_RESPONSE;
      end
      ring_frame(op, node, 8'($urandom_range(0, 31)), 16'($urandom));
      if ($urandom_range(0, 2) == 0) begin
        ring_idle($urandom_range(1, 3));
      end
    end
    ring_idle(4);
    check(forwarded_words == 120, "every word of 60 foreign frames forwarded");
    check_registers("foreign, no-op and response frames change no register");
    check_monitors("foreign frames forwarded unchanged, two cycles late");

    // Back-to-back frames mixing writes, reads and foreign frames, and a
    // frame whose two words are apart.
    read_responses.delete();
    ring_frame(OP_WRITE, NODE_ID, 8'h10, 16'hA5A5);
    ring_frame(OP_WRITE, 6'd2, 8'h10, 16'h1111);
    ring_frame(OP_READ, NODE_ID, 8'h10, 16'h0000);
    ring_frame(OP_WRITE, NODE_ID, 8'h11, 16'h5A5A);
    ring_frame(OP_READ, NODE_ID, 8'h11, 16'h0000);
    ring_frame(OP_READ, 6'd0, 8'h11, 16'h2222);
    ring_word({OP_READ, NODE_ID, 8'h1F});
    ring_idle(3);
    ring_word(16'h0000);
    ring_idle(4);
    model_register[8'h10] = 16'hA5A5;
    model_register[8'h11] = 16'h5A5A;
    check(read_responses.size() == 3, "three responses from back-to-back reads");
    if (read_responses.size() == 3) begin
      check(read_responses[0] == 16'hA5A5 && read_responses[1] == 16'h5A5A && read_responses[2] == 16'h5249,
            "back-to-back read data, including a split frame");
    end
    check_registers("back-to-back writes stored");
    check_monitors("back-to-back frames");

    // -------------------------------------------------------------------------
    // Commit
    // -------------------------------------------------------------------------

    landed_before = landed_count;
    model_write(8'h02, 16'd5);
    model_write(8'h03, 16'd64);
    ring_commit();
    ring_read(8'h01, status);
    check(status[0] == 1'b1, "COMMIT_BUSY read right after the COMMIT write");
    model_commit_values();
    wait_status(16'h0001, 16'h0000, 20, met);
    check(met && core_matches(), "commit lands with the written values");
    check(landed_count == landed_before + 1, "one landing per commit");

    // Effective values of GATE_COUNT and COH_LEN
    count_values  = '{16'd0, 16'd256, 16'd257, 16'd511, 16'd1, 16'd200};
    length_values = '{16'd0, 16'd64, 16'd65, 16'd127, 16'd1, 16'd33};
    for (int i = 0; i < 6; i++) begin
      model_write(8'h02, count_values[i]);
      model_write(8'h03, length_values[i]);
      ring_commit();
      model_commit_values();
      wait_core_match(40, met);
      check(met, $sformatf("effective values of GATE_COUNT %0d and COH_LEN %0d", count_values[i], length_values[i]));
    end

    // Random commits with cfg_take_ok toggling
    take_ok_random = 1'b1;
    good = 1'b1;
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 4; j++) begin
        model_write(8'($urandom_range(2, 18)), 16'($urandom));
      end
      ring_commit();
      model_commit_values();
      wait_status(16'h0001, 16'h0000, 40, met);
      if (!(met && core_matches())) begin
        good = 1'b0;
      end
    end
    take_ok_random = 1'b0;
    cfg_take_ok    = 1'b1;
    check(good, "twelve commits with cfg_take_ok toggling");
    check_monitors("commits: bus changes only on cfg_landed, copy held");

    // -------------------------------------------------------------------------
    // Second commit during a handshake
    // -------------------------------------------------------------------------

    // cfg_take_ok stays low as in an open dwell. The second and third commits
    // merge into one pending commit that must land with the latest values.
    begin
      logic [79:0] phase_before;
      bit          busy_good;
      bit          took_early;
      cfg_take_ok = 1'b0;
      dwell_open  = 1'b1;
      phase_before = cfg_phase;
      landed_before = landed_count;
      model_write(8'h08, 16'h1234);
      ring_commit();
      model_commit_values();
      model_write(8'h08, 16'h5678);
      model_write(8'h09, 16'h9ABC);
      ring_commit();
      model_write(8'h0A, 16'hDEF0);
      ring_commit();
      ring_idle(20);
      check(cfg_phase === phase_before, "no commit lands while cfg_take_ok is low");
      ring_read(8'h01, status);
      check(status[0] == 1'b1, "COMMIT_BUSY while the commit waits");

      // Release the core, then poll STATUS: COMMIT_BUSY may clear only once
      // the last values are in the core.
      cfg_take_ok = 1'b1;
      busy_good  = 1'b1;
      took_early = 1'b0;
      model_commit_values();
      for (int i = 0; i < 30; i++) begin
        ring_read(8'h01, status);
        if (status[0] == 1'b0 && !core_matches()) begin
          busy_good = 1'b0;
        end
        if (status[0] == 1'b0) begin
          break;
        end
      end
      check(core_matches(), "second commit during a handshake lands with the latest registers");
      check(busy_good && status[0] == 1'b0, "COMMIT_BUSY stays 1 until the last commit has landed");
      check(landed_count == landed_before + 2, "three commits land as two: the later two merge");
      dwell_open = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Core reset alone
    // -------------------------------------------------------------------------

    // Ring registers written without a commit reach the core through the
    // automatic commit after a core reset.
    model_write(8'h0B, 16'h4444);
    model_write(8'h12, 16'h0777);
    @(negedge clk);
    refused_event = 1'b1;
    @(negedge clk);
    refused_event = 1'b0;
    wait_status(16'h0010, 16'h0010, 20, met);
    check(met, "DWELL_REFUSED set before the core reset");
    core_reset(9);
    @(posedge clk);
    check(cfg_valid === 1'b0, "cfg_valid low after a core reset");
    model_commit_values();
    wait_core_match(40, met);
    check(met, "automatic commit after a core reset loads the current ring registers");
    wait_status(16'h007F, 16'h0002, 20, met);
    check(met, "STATUS after core reset: sticky bits cleared, CFG_VALID");
    check_registers("core reset keeps the ring registers");

    // Core reset while cfg_take_ok is low, as the sequencer in reset would
    // hold it; the commit waits and lands when it rises.
    cfg_take_ok = 1'b0;
    core_reset(8);
    ring_idle(30);
    check(cfg_valid === 1'b0, "no landing while cfg_take_ok is low after a core reset");
    ring_read(8'h01, status);
    check(status[1:0] == 2'b01, "STATUS while the core waits: COMMIT_BUSY set, CFG_VALID clear");
    cfg_take_ok = 1'b1;
    wait_core_match(40, met);
    check(met, "automatic commit lands once cfg_take_ok rises");
    check_monitors("core reset alone");

    // -------------------------------------------------------------------------
    // Ring reset alone
    // -------------------------------------------------------------------------

    landed_before = landed_count;
    begin
      logic [8:0]  gate_count_before;
      logic [79:0] phase_before;
      gate_count_before = cfg_gate_count;
      phase_before      = cfg_phase;
      ring_reset(8);
      ring_idle(40);
      check(cfg_valid === 1'b1 && cfg_gate_count === gate_count_before && cfg_phase === phase_before,
            "ring reset alone: the core keeps its configuration");
      check(landed_count == landed_before, "ring reset alone: no commit");
    end
    model_reset();
    check_registers("ring reset alone: registers return to their defaults");
    ring_read(8'h01, status);
    check(status[6:0] == 7'b0000010, "ring reset alone: STATUS refreshed, CFG_VALID");

    // Ring traffic in the first cycle after the ring reset
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge u_ring.ring_rst_n);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {OP_WRITE, NODE_ID, 8'h10};
    ring_word(16'hBEEF);
    ring_idle(3);
    model_register[8'h10] = 16'hBEEF;
    check_registers("write in the first cycle after a ring reset");
    check_monitors("ring reset alone");

    // Ring reset 5 ns before a ring edge while the core still sees the request
    // of an automatic commit: the copy must not move under the core.
    cfg_take_ok = 1'b0;
    core_reset(8);
    ring_idle(12);
    wait (u_cfg.cfg_req_core === 1'b1);
    @(posedge ring_clk);
    #45;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    cfg_take_ok = 1'b1;
    model_reset();
    model_commit_values();
    wait_core_match(40, met);
    check(met, "ring reset while the core waits: the reset values land");
    check_monitors("ring reset while the core waits: copy held");

    // -------------------------------------------------------------------------
    // Resets in each cycle of a handshake
    // -------------------------------------------------------------------------

    // A ring reset or a core reset that starts k ring cycles after the COMMIT
    // write must leave the core with either the old or the new configuration
    // in full, and the handshake idle. After a core reset the core must hold
    // the current ring registers.
    good = 1'b1;
    for (int k = 0; k < 16; k++) begin
      logic [143:0] old_bus;
      logic [143:0] new_bus;
      logic [143:0] bus_now;
      old_bus = {cfg_gate_count, cfg_coh_len, cfg_phase, cfg_scan_start, cfg_scan_step, cfg_loading};
      model_write(8'h08 + 8'(k % 5), 16'($urandom));
      model_write(8'h02, 16'($urandom_range(1, 256)));
      model_commit_values();
      new_bus = {committed_gate_count, committed_coh_len, committed_phase, committed_scan_start, committed_scan_step, committed_loading};
      ring_commit();
      repeat (k) @(posedge ring_clk);
      ring_reset(8);
      model_reset();
      ring_idle(40);
      bus_now = {cfg_gate_count, cfg_coh_len, cfg_phase, cfg_scan_start, cfg_scan_step, cfg_loading};
      if (cfg_valid !== 1'b1 || (bus_now !== old_bus && bus_now !== new_bus)) begin
        $display("  ring reset %0d cycles into the handshake: core bus torn or invalid", k);
        good = 1'b0;
      end
      wait_status(16'h0001, 16'h0000, 10, met);
      if (!met) begin
        $display("  ring reset %0d cycles into the handshake: COMMIT_BUSY stuck", k);
        good = 1'b0;
      end
    end
    check(good, "ring reset in each cycle of a handshake");

    good = 1'b1;
    for (int k = 0; k < 16; k++) begin
      model_write(8'h08 + 8'(k % 5), 16'($urandom));
      model_write(8'h03, 16'($urandom_range(1, 64)));
      ring_commit();
      repeat (k) @(posedge ring_clk);
      core_reset(8);
      model_commit_values();
      wait_core_match(60, met);
      if (!met) begin
        $display("  core reset %0d cycles into the handshake: core does not hold the ring registers", k);
        good = 1'b0;
      end
      wait_status(16'h0001, 16'h0000, 10, met);
      if (!met) begin
        good = 1'b0;
      end
    end
    check(good, "core reset in each cycle of a handshake");

    // Both resets, overlapping in both orders
    good = 1'b1;
    for (int order = 0; order < 4; order++) begin
      model_write(8'h10, 16'($urandom));
      fork
        begin
          repeat (order) @(posedge ring_clk);
          core_reset(8);
        end
        begin
          repeat (3 - order) @(posedge ring_clk);
          ring_reset(8);
        end
      join
      model_reset();
      model_commit_values();
      wait_core_match(60, met);
      if (!met) begin
        $display("  overlapping resets, order %0d: core does not hold the reset values", order);
        good = 1'b0;
      end
    end
    check(good, "overlapping resets end in one commit of the reset values");
    check_monitors("resets during handshakes");

    // -------------------------------------------------------------------------
    // Status crossing
    // -------------------------------------------------------------------------

    dwell_open = 1'b1;
    wait_status(16'h0004, 16'h0004, 20, met);
    check(met, "DWELL_OPEN follows the sequencer");
    dwell_open   = 1'b0;
    drain_active = 1'b1;
    wait_status(16'h000C, 16'h0008, 20, met);
    check(met, "DRAIN_ACTIVE follows the sequencer");
    drain_active = 1'b0;
    wait_status(16'h000C, 16'h0000, 20, met);
    check(met, "DWELL_OPEN and DRAIN_ACTIVE fall");

    @(negedge clk);
    overrun_event = 1'b1;
    @(negedge clk);
    overrun_event = 1'b0;
    wait_status(16'h0070, 16'h0020, 20, met);
    check(met, "SAMPLE_OVERRUN set by a one-cycle event");
    @(negedge clk);
    sat_event = 1'b1;
    @(negedge clk);
    sat_event = 1'b0;
    repeat (3) @(negedge clk);
    refused_event = 1'b1;
    @(negedge clk);
    refused_event = 1'b0;
    wait_status(16'h0070, 16'h0070, 20, met);
    check(met, "SATURATED and DWELL_REFUSED set, SAMPLE_OVERRUN still set");
    ring_idle(40);
    ring_read(8'h01, status);
    check(status[6:4] == 3'b111, "sticky bits hold");
    ring_commit();
    wait_status(16'h0071, 16'h0000, 20, met);
    check(met, "a landing commit clears the sticky bits");

    // An event in the landing cycle survives the clear.
    cfg_take_ok = 1'b0;
    ring_commit();
    wait (u_cfg.cfg_req_core === 1'b1);
    @(negedge clk);
    cfg_take_ok   = 1'b1;
    sat_event     = 1'b1;
    overrun_event = 1'b1;
    refused_event = 1'b1;
    @(negedge clk);
    sat_event     = 1'b0;
    overrun_event = 1'b0;
    refused_event = 1'b0;
    check(cfg_landed === 1'b1, "events placed in the landing cycle");
    wait_status(16'h0071, 16'h0070, 20, met);
    check(met, "events in the landing cycle stay set");
    core_reset(8);
    wait_status(16'h007F, 16'h0002, 40, met);
    check(met, "core reset clears the sticky bits");
    check_monitors("status crossing");

    // -------------------------------------------------------------------------
    // Status during a core reset
    // -------------------------------------------------------------------------

    // STATUS is read back to back through a reset of 80 ring_clk cycles. The
    // drain drops in the reset with the rest of the core's control state.
    begin
      int start;
      int checked;
      bit zero_good;
      @(negedge clk);
      overrun_event = 1'b1;
      @(negedge clk);
      overrun_event = 1'b0;
      drain_active  = 1'b1;
      wait_status(16'h007E, 16'h002A, 20, met);
      check(met, "STATUS before a core reset: CFG_VALID, DRAIN_ACTIVE, SAMPLE_OVERRUN");

      rst_n        = 1'b0;
      drain_active = 1'b0;
      checked      = 0;
      zero_good    = 1'b1;
      while (reset_edges < 80) begin
        start = reset_edges;
        ring_read(8'h01, status);
        if (start >= STATUS_RESET_EDGES) begin
          checked++;
          if (status[6:1] != 6'd0) begin
            $display("  STATUS reads %h from ring_clk edge %0d of the core reset", status, start);
            zero_good = 1'b0;
          end
        end
      end
      check(zero_good && checked >= 10, "STATUS bits 1 to 6 read 0 in a core reset from 12 ring_clk cycles on");

      @(posedge ring_clk);
      #1.7;
      rst_n = 1'b1;
      wait_status(16'h007E, 16'h0002, 40, met);
      check(met, "STATUS after the release: CFG_VALID again, sticky bits clear");
      drain_active = 1'b1;
      wait_status(16'h007E, 16'h000A, 20, met);
      check(met, "STATUS follows the core again after the release");
      drain_active = 1'b0;
      wait_status(16'h007E, 16'h0002, 20, met);
      $display("STATUS bits 1 to 6 cleared at most %0d ring_clk edges into a core reset", status_clear_edges);
      check(met && status_clear_edges > 0 && status_clear_edges < STATUS_RESET_EDGES,
            "STATUS returns to CFG_VALID alone, and the clear was seen");
    end
    check_monitors("status during a core reset");

    // -------------------------------------------------------------------------
    // Reset synchronizer and clock gate
    // -------------------------------------------------------------------------

    begin
      logic released_early;
      released_early = 1'b0;
      rst_n = 1'b0;
      #1;
      check(core_rst_n === 1'b0, "reset synchronizer asserts at once");
      repeat (8) @(posedge ring_clk);
      @(negedge clk);
      rst_n = 1'b1;
      @(posedge clk);
      #0.1;
      released_early = core_rst_n;
      @(posedge clk);
      #0.1;
      check(!released_early && core_rst_n === 1'b1, "reset synchronizer releases on the second edge");
      repeat (40) @(posedge ring_clk);
      scan_mode = 1'b1;
      #1;
      rst_n = 1'b0;
      #0.5;
      check(core_rst_n === 1'b0, "scan_mode: raw reset asserts");
      repeat (8) @(posedge ring_clk);
      #1;
      rst_n = 1'b1;
      #0.5;
      check(core_rst_n === 1'b1, "scan_mode: raw reset releases without the synchronizer");
      @(negedge clk);
      scan_mode = 1'b0;
      repeat (40) @(posedge ring_clk);
      cfg_take_ok = 1'b1;
      wait_core_match(60, met);
      check(met, "configuration reloaded after the resets");
      check_monitors("reset synchronizer");
    end

    begin
      int edges_off;
      int edges_on;
      int edges_test;
      edges_off  = 0;
      edges_on   = 0;
      edges_test = 0;
      fork
        begin
          repeat (20) @(posedge clk);
        end
        begin
          forever begin
            @(posedge gated_clk);
            edges_off++;
          end
        end
      join_any
      disable fork;
      @(negedge clk);
      gate_enable = 1'b1;
      fork
        begin
          repeat (20) @(posedge clk);
        end
        begin
          forever begin
            @(posedge gated_clk);
            edges_on++;
          end
        end
      join_any
      disable fork;
      @(negedge clk);
      gate_enable      = 1'b0;
      gate_test_enable = 1'b1;
      fork
        begin
          repeat (20) @(posedge clk);
        end
        begin
          forever begin
            @(posedge gated_clk);
            edges_test++;
          end
        end
      join_any
      disable fork;
      gate_test_enable = 1'b0;
      check(edges_off == 0 && edges_on >= 19 && edges_test >= 19, "clock gate: off, enabled, test enable");
    end

    // -------------------------------------------------------------------------
    // Profile output
    // -------------------------------------------------------------------------

    run_profile(7, 40, 0, "7 gates, packets ready out of order");
    run_profile(7, 40, 30, "7 gates with prof_tready stalls");
    run_profile(1, 10, 0, "1 gate");
    run_profile(1, 10, 50, "1 gate with stalls");
    stub_lag = 1'b1;
    run_profile(1, 0, 0, "1 gate, ready trailing the last beat");
    run_profile(5, 5, 0, "5 gates, ready trailing the last beat");
    stub_lag = 1'b0;
    run_profile(256, 0, 0, "256 gates, every packet waiting");
    check(stream_last_cycle - stream_first_cycle + 1 <= 256 * 14, "256 packets leave within 14 cycles each");
    run_profile(40, 60, 60, "40 gates with heavy stalls");
    wait_for_valid = 1'b1;
    run_profile(9, 20, 30, "9 gates, prof_tready only after prof_tvalid");
    wait_for_valid = 1'b0;

    // Full throughput: a packet's 12 beats leave on 12 consecutive cycles.
    begin
      int first;
      int done_before;
      stall_percent   = 0;
      prof_gate_count = 9'd3;
      stub_start(3, 0);
      done_before = done_count;
      wait (prof_tvalid === 1'b1);
      #1;
      first = stream_beats;
      repeat (12) @(posedge clk);
      #1;
      check(stream_beats - first == 12, "one beat per cycle inside a packet");
      wait (done_count > done_before);
      repeat (20) @(posedge clk);
      stub_run = 1'b0;
    end

    // Core reset during a packet: prof_tvalid drops and the next profile
    // starts from gate 0.
    stall_percent   = 0;
    prof_gate_count = 9'd6;
    stub_start(6, 0);
    wait (stream_gate == 1 && stream_beat == 5);
    @(negedge clk);
    stub_run = 1'b0;
    check(prof_tvalid === 1'b1, "a packet is leaving before the core reset");
    rst_n = 1'b0;
    #0.5;
    check(prof_tvalid === 1'b0, "prof_tvalid low at once in reset");
    repeat (8) @(posedge ring_clk);
    #1;
    for (int n = 0; n < ENGINES; n++) begin
      stub_holding[n] = 1'b0;
    end
    stream_gate = 0;
    stream_beat = 0;
    rst_n = 1'b1;
    repeat (60) @(posedge ring_clk);
    run_profile(6, 10, 20, "profile after a core reset in mid-packet");
    wait_core_match(60, met);
    check(met, "configuration reloaded after the core reset in mid-packet");

    $display("profile slice: %0d idle edges, %0d clocked; %0d cycles compared, %0d differ",
             slice_idle_edges, slice_errors, port_checks, port_errors);
    check(slice_errors == 0 && slice_idle_edges > 0, "profile slice clock stopped while idle");
    check(port_errors == 0 && port_checks > 0, "profile outputs equal to the free-running copy");

    // -------------------------------------------------------------------------
    // Summary
    // -------------------------------------------------------------------------

    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "%0d passed, %0d failed (watchdog)", passed, failed + 1);
  end

endmodule
