// ============================================================================
// tb_rim_scan.sv
// Scan side testbench: shared phases, three scans and buffers
// ============================================================================

`timescale 1ns / 1ps

module tb_rim_scan;

  localparam int ENGINES     = 3;
  localparam int HEIGHTS     = 48;
  localparam int BEATS       = 12;
  localparam int MAX_CONFIGS = 64;
  localparam int MAX_CASES   = 1024;
  localparam int TIMEOUT     = 2000;
  localparam int SHOW_ERRORS = 8;

  // Cycles from each commit with the pipeline gate closed to its scan window
  localparam int COMMITS               = 5;
  localparam int COMMIT_GAPS [COMMITS] = '{0, 1, 2, 3, 40};

  string folder;

  logic [15:0]   counts [2];
  logic [31:0]   configs [MAX_CONFIGS];
  logic [127:0]  phases [MAX_CONFIGS * HEIGHTS];
  logic [1031:0] cases [MAX_CASES];
  int            config_count;
  int            case_count;

  // ---------------------------------------------------------------------------
  // Clock, reset and configuration
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] cfg_scan_start;
  logic [15:0] cfg_scan_step;
  int          config_now = -1;
  int          config_unit = -1;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Shared phases
  // ---------------------------------------------------------------------------
  // The unit's pipeline runs on its gated clock. A second copy with its gate
  // held open by test_enable gives the free-running phases, which the wait
  // for a start height and the model check read.
  localparam int LEAD = 3;

  logic               phase_valid;
  logic [5:0]         phase_height;
  logic signed [11:0] phase_cosine [4];
  logic signed [11:0] phase_sine [4];
  logic               free_valid;
  logic [5:0]         free_height;
  logic signed [11:0] free_cosine [4];
  logic signed [11:0] free_sine [4];
  logic               group_window = 1'b0;
  logic               engine_window [ENGINES];
  logic               scan_window;
  logic               busy_any;

  assign scan_window = group_window || engine_window[0] || engine_window[1] || engine_window[2];

  rim_scan_phase u_scan_phase (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .scan_window    (scan_window),
    .engine_busy    (busy_any),
    .cfg_scan_start (cfg_scan_start),
    .cfg_scan_step  (cfg_scan_step),
    .phase_valid    (phase_valid),
    .phase_height   (phase_height),
    .phase_cosine   (phase_cosine),
    .phase_sine     (phase_sine)
  );

  rim_scan_phase u_phase_free (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b1),
    .scan_window    (1'b0),
    .engine_busy    (1'b0),
    .cfg_scan_start (cfg_scan_start),
    .cfg_scan_step  (cfg_scan_step),
    .phase_valid    (free_valid),
    .phase_height   (free_height),
    .phase_cosine   (free_cosine),
    .phase_sine     (free_sine)
  );

  // Every register of the gated pipeline, and the outputs alone. The valid
  // flags run on the free clock and are checked on their own.
  logic [61:0]  table_state [4];
  logic [259:0] pipe_state;
  logic [102:0] phase_out;
  logic [102:0] free_out;

  for (genvar m = 0; m < 4; m++) begin : g_state
    assign table_state[m] = {u_scan_phase.g_sincos[m].u_sincos.cos_out,
                             u_scan_phase.g_sincos[m].u_sincos.sin_out,
                             u_scan_phase.fraction[m], phase_cosine[m], phase_sine[m]};
  end

  assign pipe_state = {table_state[0], table_state[1], table_state[2], table_state[3],
                       u_scan_phase.height_table, phase_height};
  assign phase_out  = {phase_valid, phase_height, phase_cosine[0], phase_cosine[1], phase_cosine[2],
                       phase_cosine[3], phase_sine[0], phase_sine[1], phase_sine[2], phase_sine[3]};
  assign free_out   = {free_valid, free_height, free_cosine[0], free_cosine[1], free_cosine[2],
                       free_cosine[3], free_sine[0], free_sine[1], free_sine[2], free_sine[3]};

  // ---------------------------------------------------------------------------
  // Engines: scan and packet buffer on a gated clock each
  // ---------------------------------------------------------------------------
  logic               start [ENGINES];
  logic signed [22:0] sum_zero [ENGINES];
  logic signed [22:0] sum_real [ENGINES][4];
  logic signed [22:0] sum_imag [ENGINES][4];
  logic signed [5:0]  exponent [ENGINES];
  logic               flagged [ENGINES];
  logic [7:0]         gate_in [ENGINES];
  logic               active [ENGINES];
  logic               power_valid [ENGINES];
  logic [5:0]         power_height [ENGINES];
  logic [15:0]        power [ENGINES];
  logic               empty [ENGINES];
  logic               pkt_ready [ENGINES];
  logic [7:0]         pkt_gate [ENGINES];
  logic               pkt_valid [ENGINES];
  logic [63:0]        pkt_data [ENGINES];
  logic               pkt_last [ENGINES];
  logic               pkt_take [ENGINES];
  logic               issue_wait [ENGINES];
  logic               engine_busy [ENGINES];
  int                 engine_ticks [ENGINES];

  assign busy_any = engine_busy[0] || engine_busy[1] || engine_busy[2];

  for (genvar n = 0; n < ENGINES; n++) begin : g_engine
    logic engine_clk;

    rim_clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (start[n] || active[n] || !empty[n]),
      .test_enable (1'b0),
      .clk_out     (engine_clk)
    );

    rim_scan u_scan (
      .clk          (engine_clk),
      .rst_n        (rst_n),
      .test_enable  (1'b0),
      .start        (start[n]),
      .sum_zero     (sum_zero[n]),
      .sum_real     (sum_real[n]),
      .sum_imag     (sum_imag[n]),
      .exponent     (exponent[n]),
      .flagged      (flagged[n]),
      .phase_valid  (phase_valid),
      .phase_height (phase_height),
      .phase_cosine (phase_cosine),
      .phase_sine   (phase_sine),
      .active       (active[n]),
      .power_valid  (power_valid[n]),
      .power_height (power_height[n]),
      .power        (power[n])
    );

    rim_packet_buffer u_buffer (
      .clk          (engine_clk),
      .rst_n        (rst_n),
      .test_enable  (1'b0),
      .power_valid  (power_valid[n]),
      .power_height (power_height[n]),
      .power        (power[n]),
      .gate_in      (gate_in[n]),
      .pkt_take     (pkt_take[n]),
      .empty        (empty[n]),
      .pkt_ready    (pkt_ready[n]),
      .pkt_gate     (pkt_gate[n]),
      .pkt_valid    (pkt_valid[n]),
      .pkt_data     (pkt_data[n]),
      .pkt_last     (pkt_last[n])
    );

    assign issue_wait[n]  = (u_scan.scan_phase == 2'd3) && !u_scan.issuing;
    assign engine_busy[n] = active[n] || !empty[n];

    initial engine_ticks[n] = 0;

    always @(posedge engine_clk) begin
      engine_ticks[n]++;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Everything is driven and sampled on the falling edge, clear of the gated
  // clocks' rising edges.
  int  passed = 0;
  int  failed = 0;
  int  errors_shown = 0;
  int  phase_checks = 0;
  int  phase_errors = 0;
  int  wait_cycles = 0;
  int  current [ENGINES];
  int  words [ENGINES];
  int  beat_number [ENGINES];
  bit  scan_bad [ENGINES];
  bit  written [ENGINES][HEIGHTS];
  bit  start_seen [HEIGHTS];
  int  finished = 0;

  function automatic void report(input string text);
    if (errors_shown < SHOW_ERRORS) begin
      $display("%s", text);
      errors_shown++;
    end
  endfunction

  // Free-running phases against the model wherever they are marked valid.
  // The unit sees a new configuration at the rising edge after it is driven.
  always @(posedge clk) begin
    config_unit <= config_now;
  end

  always @(negedge clk) begin
    if (rst_n && free_valid && config_unit >= 0) begin
      logic [127:0] want;
      want = phases[config_unit * HEIGHTS + int'(free_height)];
      phase_checks++;
      for (int multiple = 0; multiple < 4; multiple++) begin
        if (free_cosine[multiple] !== want[32 * multiple +: 12]
            || free_sine[multiple] !== want[32 * multiple + 16 +: 12]) begin
          phase_errors++;
          report($sformatf("config %0d height %0d multiple %0d: got %0d %0d, want %0d %0d",
                           config_unit, free_height, multiple + 1, free_cosine[multiple],
                           free_sine[multiple], $signed(want[32 * multiple +: 12]),
                           $signed(want[32 * multiple + 16 +: 12])));
        end
      end
    end
    for (int n = 0; n < ENGINES; n++) begin
      if (issue_wait[n]) begin
        wait_cycles++;
      end
    end
  end

  // Pipeline gate. An engine takes the phases at each edge of its clock, and
  // they must then be the free-running ones. The pipeline may be clocked at
  // an edge only if an engine clock runs within one edge before or two after
  // it: three edges of lead are the window, the edge after the last one the
  // registered enable. A phase that an engine takes marked valid must also
  // be the model's for the configuration the unit holds, and the valid
  // flags, which run on the free clock, must match the free-running copy in
  // every cycle. The history runs at the falling edge, so ticks and states
  // belong to the rising edge before.
  int           sample_checks = 0;
  int           sample_errors = 0;
  int           closed_edges = 0;
  int           closed_errors = 0;
  int           valid_samples = 0;
  int           stale_samples = 0;
  int           flag_checks = 0;
  int           flag_errors = 0;
  int           ticks_seen = 0;
  bit           tick_history [4];
  bit           reset_history [4];
  logic [259:0] state_history [3];
  logic [102:0] out_before;
  logic [102:0] free_before;
  int           config_before = -1;

  always @(negedge clk) begin
    int ticks;
    ticks = engine_ticks[0] + engine_ticks[1] + engine_ticks[2];
    for (int age = 3; age > 0; age--) begin
      tick_history[age]  = tick_history[age - 1];
      reset_history[age] = reset_history[age - 1];
    end
    tick_history[0]  = ticks != ticks_seen;
    reset_history[0] = !rst_n;
    ticks_seen       = ticks;

    if (tick_history[0] && !reset_history[0] && !reset_history[1]) begin
      sample_checks++;
      if (out_before !== free_before) begin
        sample_errors++;
        report($sformatf("phase outputs differ from the free-running copy when an engine samples them at %0t: got %h, want %h",
                         $time, out_before, free_before));
      end
      if (out_before[102] && config_before >= 0) begin
        logic [127:0] want;
        logic [95:0]  want_out;
        want = phases[config_before * HEIGHTS + int'(out_before[101:96])];
        for (int multiple = 0; multiple < 4; multiple++) begin
          want_out[95 - 12 * multiple -: 12] = want[32 * multiple +: 12];
          want_out[47 - 12 * multiple -: 12] = want[32 * multiple + 16 +: 12];
        end
        valid_samples++;
        if (out_before[95:0] !== want_out) begin
          stale_samples++;
          report($sformatf("engine took a valid phase at %0t that is not configuration %0d's at height %0d: got %h, want %h",
                           $time, config_before, out_before[101:96], out_before[95:0], want_out));
        end
      end
    end

    // Valid flags in every cycle
    if (!reset_history[0]) begin
      flag_checks++;
      if ({u_scan_phase.valid_table, phase_valid} !== {u_phase_free.valid_table, free_valid}) begin
        flag_errors++;
        report($sformatf("phase valid flags differ from the free-running copy at %0t: got %b%b, want %b%b",
                         $time, u_scan_phase.valid_table, phase_valid, u_phase_free.valid_table, free_valid));
      end
    end

    // The rising edge two back, between the two oldest states
    if (!(reset_history[0] || reset_history[1] || reset_history[2] || reset_history[3])
        && !(tick_history[0] || tick_history[1] || tick_history[2] || tick_history[3])) begin
      closed_edges++;
      if (state_history[1] !== state_history[2]) begin
        closed_errors++;
        report($sformatf("phase pipeline clocked at %0t with no engine clock within two edges",
                         $time - 20));
      end
    end
    state_history[2] = state_history[1];
    state_history[1] = state_history[0];
    state_history[0] = pipe_state;
    out_before       = phase_out;
    free_before      = free_out;
    config_before    = config_unit;
  end

  // Power words at the buffer input, then the beats at the packet port
  always @(negedge clk) begin
    for (int n = 0; n < ENGINES; n++) begin
      if (rst_n && power_valid[n]) begin
        logic [15:0] want;
        want = cases[current[n]][16 * int'(power_height[n]) +: 16];
        if (words[n] == 0) begin
          start_seen[power_height[n]] = 1'b1;
        end
        if (power[n] !== want || written[n][power_height[n]]) begin
          scan_bad[n] = 1'b1;
          report($sformatf("scan %0d engine %0d height %0d: got %h, want %h%s", current[n], n,
                           power_height[n], power[n], want,
                           written[n][power_height[n]] ? " (written twice)" : ""));
        end
        written[n][power_height[n]] = 1'b1;
        words[n]++;
      end

      pkt_take[n] = 1'($urandom_range(0, 3) != 0);
      if (rst_n && pkt_valid[n] && pkt_take[n]) begin
        logic [63:0] want;
        want = cases[current[n]][64 * beat_number[n] +: 64];
        if (pkt_data[n] !== want || pkt_gate[n] !== 8'(current[n])
            || pkt_last[n] !== (beat_number[n] == BEATS - 1) || words[n] != HEIGHTS) begin
          scan_bad[n] = 1'b1;
          report($sformatf("scan %0d engine %0d beat %0d: got %h gate %0d last %b, want %h gate %0d",
                           current[n], n, beat_number[n], pkt_data[n], pkt_gate[n], pkt_last[n],
                           want, 8'(current[n])));
        end
        if (beat_number[n] == BEATS - 1) begin
          if (scan_bad[n]) begin
            failed++;
          end else begin
            passed++;
          end
          finished++;
          beat_number[n] = 0;
        end else begin
          beat_number[n]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  task automatic load(input int n, input int index);
    logic [1031:0] line;
    line = cases[index];
    current[n]     = index;
    words[n]       = 0;
    scan_bad[n]    = 1'b0;
    beat_number[n] = 0;
    for (int height = 0; height < HEIGHTS; height++) begin
      written[n][height] = 1'b0;
    end
    start[n]    <= 1'b1;
    gate_in[n]  <= 8'(index);
    sum_zero[n] <= line[768 +: 23];
    for (int multiple = 0; multiple < 4; multiple++) begin
      sum_real[n][multiple] <= line[768 + 24 * (1 + 2 * multiple) +: 23];
      sum_imag[n][multiple] <= line[768 + 24 * (2 + 2 * multiple) +: 23];
    end
    exponent[n] <= line[984 +: 6];
    flagged[n]  <= line[992];
  endtask

  // The values are taken at the start edge alone, so they change right after
  task automatic scramble(input int n);
    start[n]    <= 1'b0;
    sum_zero[n] <= 23'($urandom());
    for (int multiple = 0; multiple < 4; multiple++) begin
      sum_real[n][multiple] <= 23'($urandom());
      sum_imag[n][multiple] <= 23'($urandom());
    end
    exponent[n] <= 6'($urandom());
    flagged[n]  <= 1'($urandom());
  endtask

  task automatic wait_idle(input int n, input int index, output bit was_busy);
    int waited;
    waited = 0;
    was_busy = active[n] || !empty[n];
    while (active[n] || !empty[n]) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("timeout before scan %0d on engine %0d", index, n);
        $display("%0d passed, %0d failed", passed, failed + case_count + COMMITS - finished);
        $fatal(1);
      end
    end
  endtask

  // The engine's window opens LEAD cycles before its start and closes after
  // it, or opens at once where the engine's own busy covers the cycles before.
  // A start with a shorter delay on an engine that was idle waits for the lead.
  task automatic run_engine(input int n, input int first, input int last);
    bit was_busy;
    for (int index = first; index <= last; index++) begin
      if (int'(cases[index][1016 +: 8]) == n) begin
        wait_idle(n, index, was_busy);
        if (cases[index][1015]) begin
          while (!free_valid
                 || int'(free_height) != (int'(cases[index][1000 +: 6]) + HEIGHTS - LEAD) % HEIGHTS) begin
            @(negedge clk);
          end
          engine_window[n] <= 1'b1;
          repeat (LEAD) @(negedge clk);
        end else if (int'(cases[index][1000 +: 16]) >= LEAD) begin
          repeat (int'(cases[index][1000 +: 16]) - LEAD) @(negedge clk);
          engine_window[n] <= 1'b1;
          repeat (LEAD) @(negedge clk);
        end else begin
          engine_window[n] <= 1'b1;
          repeat (was_busy ? int'(cases[index][1000 +: 16]) : LEAD) @(negedge clk);
        end
        load(n, index);
        @(negedge clk);
        scramble(n);
        engine_window[n] <= 1'b0;
      end
    end
    wait_idle(n, last + 1, was_busy);
  endtask

  initial begin
    int first;
    int last;
    int group_first [$];
    int commits_closed;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/scan/vectors";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/configs.hex"}, configs);
    $readmemh({folder, "/phases.hex"}, phases);
    $readmemh({folder, "/cases.hex"}, cases);
    config_count = int'(counts[0]);
    case_count   = int'(counts[1]);
    if (case_count == 0 || case_count > MAX_CASES || config_count > MAX_CONFIGS) begin
      $display("bad vector counts %0d %0d", config_count, case_count);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    for (int n = 0; n < ENGINES; n++) begin
      scramble(n);
      pkt_take[n]      = 1'b0;
      engine_window[n] = 1'b0;
    end
    cfg_scan_start = 16'hA5A5;
    cfg_scan_step  = 16'h5A5A;
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (60) @(negedge clk);

    // One group of scans per configuration. The first scan of a group starts
    // on engine 0 in the cycle in which the configuration changes.
    first = 0;
    while (first < case_count) begin
      group_first.push_back(first);
      group_window <= 1'b1;
      repeat (LEAD) @(negedge clk);
      config_now = int'(cases[first][1024 +: 8]);
      last = first;
      while (last + 1 < case_count && int'(cases[last + 1][1024 +: 8]) == config_now) begin
        last++;
      end
      cfg_scan_start <= configs[config_now][15:0];
      cfg_scan_step  <= configs[config_now][31:16];
      load(0, first);
      @(negedge clk);
      scramble(0);
      group_window <= 1'b0;
      fork
        run_engine(0, first + 1, last);
        run_engine(1, first + 1, last);
        run_engine(2, first + 1, last);
      join
      first = last + 1;
    end

    // Commits while the pipeline gate is closed, with no window and no busy
    // engine in the cycle before. After a gap the first scan of that
    // configuration's group starts on an idle engine, its window opened LEAD
    // cycles ahead.
    commits_closed = 0;
    if (group_first.size() < COMMITS) begin
      $display("only %0d configurations for %0d commits", group_first.size(), COMMITS);
      failed++;
    end else begin
      for (int commit = 0; commit < COMMITS; commit++) begin
        int  index;
        int  n;
        int  quiet;
        bit  was_busy;
        index = group_first[commit];
        n     = commit % ENGINES;
        quiet = 0;
        while (quiet < 2) begin
          @(negedge clk);
          quiet = (scan_window || busy_any) ? 0 : quiet + 1;
        end
        if (configs[int'(cases[index][1024 +: 8])] == {cfg_scan_step, cfg_scan_start}) begin
          $display("commit %0d leaves the configuration as it is", commit);
          failed++;
        end
        config_now = int'(cases[index][1024 +: 8]);
        cfg_scan_start <= configs[config_now][15:0];
        cfg_scan_step  <= configs[config_now][31:16];
        commits_closed++;
        repeat (COMMIT_GAPS[commit]) @(negedge clk);
        engine_window[n] <= 1'b1;
        repeat (LEAD) @(negedge clk);
        load(n, index);
        @(negedge clk);
        scramble(n);
        engine_window[n] <= 1'b0;
        wait_idle(n, index, was_busy);
      end
    end

    begin
      int heights_seen;
      heights_seen = 0;
      for (int height = 0; height < HEIGHTS; height++) begin
        heights_seen += int'(start_seen[height]);
      end
      $display("phases: %0d checked, %0d wrong", phase_checks, phase_errors);
      $display("start heights: %0d of %0d, first issues held back %0d cycles",
               heights_seen, HEIGHTS, wait_cycles);
      if (phase_errors != 0 || phase_checks == 0) begin
        failed++;
      end
      if (heights_seen != HEIGHTS) begin
        $display("not every start height was reached");
        failed++;
      end
      if (wait_cycles == 0) begin
        $display("no first issue waited for new phases");
        failed++;
      end
      $display("phase gate: %0d engine samples checked, %0d wrong; %0d closed edges checked, %0d clocked",
               sample_checks, sample_errors, closed_edges, closed_errors);
      if (sample_errors != 0 || closed_errors != 0 || sample_checks == 0 || closed_edges == 0) begin
        failed++;
      end
      $display("valid phases: %0d engine samples checked, %0d wrong; flags checked in %0d cycles, %0d differ; %0d commits with the gate closed",
               valid_samples, stale_samples, flag_checks, flag_errors, commits_closed);
      if (stale_samples != 0) begin
        $display("engines took %0d valid phases that are not the configuration's", stale_samples);
        failed++;
      end
      if (flag_errors != 0) begin
        $display("phase valid flags differ from the free-running copy in %0d cycles", flag_errors);
        failed++;
      end
      if (valid_samples == 0 || flag_checks == 0 || commits_closed != COMMITS) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != case_count + COMMITS) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
