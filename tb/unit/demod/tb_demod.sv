// ============================================================================
// tb_demod.sv
// Unit testbench: sample input, demodulator and store
// ============================================================================

module tb_demod;

  localparam int MAX_COMMANDS = 65536;
  localparam int RESET_LOW    = 10;
  localparam int RESET_WAIT   = 270;
  localparam int SWEEP_CYCLES = 256;

  localparam logic [7:0] OP_END      = 8'h00;
  localparam logic [7:0] OP_RESET    = 8'h01;
  localparam logic [7:0] OP_CONFIG   = 8'h02;
  localparam logic [7:0] OP_DRIVE    = 8'h03;
  localparam logic [7:0] OP_IDLE     = 8'h04;
  localparam logic [7:0] OP_POKE     = 8'h05;
  localparam logic [7:0] OP_EXPECT_Z = 8'h06;
  localparam logic [7:0] OP_CHECK    = 8'h07;

  // ---------------------------------------------------------------------------
  // Clock, reset, ports
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic               smp_valid = 1'b0;
  logic signed [15:0] smp_i = '0;
  logic signed [15:0] smp_q = '0;
  logic [7:0]         smp_gate = '0;
  logic [2:0]         smp_carrier = '0;
  logic               dwell_start = 1'b0;
  logic               dwell_end = 1'b0;

  logic [8:0]  cfg_gate_count = 9'd256;
  logic [6:0]  cfg_coh_len = 7'd1;
  logic [79:0] cfg_phase = '0;

  // ---------------------------------------------------------------------------
  // Dwell window, as the dwell sequencer opens and closes it
  // ---------------------------------------------------------------------------

  logic dwell_open;
  logic dwell_start_accept;
  logic dwell_start_q;
  logic dwell_end_q;

  assign dwell_start_accept = dwell_start_q & ~dwell_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_open <= 1'b0;
    end else if (dwell_start_accept) begin
      dwell_open <= 1'b1;
    end else if (dwell_end_q) begin
      dwell_open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic               s_valid;
  logic signed [15:0] s_i;
  logic signed [15:0] s_q;
  logic [7:0]         s_gate;
  logic [2:0]         s_carrier;
  logic               overrun_event;

  logic               inject_valid = 1'b0;
  logic               demod_valid;
  logic [7:0]         mem_addr;
  logic               mem_read;
  logic               mem_write;
  logic [255:0]       mem_wdata;
  logic [255:0]       mem_rdata;
  logic               sweep_done;
  logic               z_valid;
  logic [7:0]         z_gate;
  logic [239:0]       z_data;
  logic               demod_busy;

  rim_sample_in u_smp (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .smp_gate           (smp_gate),
    .smp_carrier        (smp_carrier),
    .dwell_start        (dwell_start),
    .dwell_end          (dwell_end),
    .cfg_gate_count     (cfg_gate_count),
    .dwell_open         (dwell_open),
    .dwell_start_accept (dwell_start_accept),
    .dwell_start_q      (dwell_start_q),
    .dwell_end_q        (dwell_end_q),
    .s_valid            (s_valid),
    .s_i                (s_i),
    .s_q                (s_q),
    .s_gate             (s_gate),
    .s_carrier          (s_carrier),
    .overrun_event      (overrun_event)
  );

  // The fault-injection runs add a sample here that the filters never pass
  assign demod_valid = s_valid | inject_valid;

  rim_demod u_demod (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .cfg_gate_count     (cfg_gate_count),
    .cfg_coh_len        (cfg_coh_len),
    .cfg_phase          (cfg_phase),
    .dwell_start_accept (dwell_start_accept),
    .s_valid            (demod_valid),
    .s_i                (s_i),
    .s_q                (s_q),
    .s_gate             (s_gate),
    .s_carrier          (s_carrier),
    .mem_addr           (mem_addr),
    .mem_read           (mem_read),
    .mem_write          (mem_write),
    .mem_wdata          (mem_wdata),
    .mem_rdata          (mem_rdata),
    .z_valid            (z_valid),
    .z_gate             (z_gate),
    .z_data             (z_data),
    .demod_busy         (demod_busy)
  );

  rim_demod_mem u_demod_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .addr        (mem_addr),
    .read        (mem_read),
    .write       (mem_write),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata),
    .sweep_done  (sweep_done)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int now = 0;

  task automatic result(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", now, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Load references
  // ---------------------------------------------------------------------------

  // smp_accept is the vectors' flag of a sample that the filters accept,
  // driven with the sample. The sample input loads s_* in the next cycle
  // (accept_due), and valid_history[k] marks stage t_k of a demodulator
  // sample, t0 being demod_valid itself.
  logic       smp_accept = 1'b0;
  logic       accept_due;
  logic       accept_late;
  logic [5:1] valid_history;
  int         since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_due    <= 1'b0;
      accept_late   <= 1'b0;
      valid_history <= '0;
      since_reset   <= 0;
    end else begin
      accept_due    <= smp_accept;
      accept_late   <= accept_due;
      valid_history <= {valid_history[4:1], demod_valid};
      if (since_reset <= SWEEP_CYCLES) begin
        since_reset <= since_reset + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate checks
  // ---------------------------------------------------------------------------

  int accept_faults;
  int sample_faults;
  int live_faults;
  int sincos_faults;
  int product_faults;
  int rotate_faults;
  int row_faults;
  int read_faults;

  tb_gate_check #(.WIDTH(43), .NAME("u_smp.u_clock_gate_sample")) u_check_accept (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (now),
    .gated_clock (u_smp.sample_clk),
    .load        (accept_due),
    .value       ({s_i, s_q, s_gate, s_carrier}),
    .faults      (accept_faults)
  );

  tb_gate_check #(.WIDTH(62), .NAME("u_demod.u_clock_gate_sample")) u_check_sample (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (now),
    .gated_clock (u_demod.sample_clk),
    .load        (demod_valid),
    .value       ({u_demod.sample_i, u_demod.sample_q, u_demod.gate, u_demod.carrier,
                   u_demod.first, u_demod.live, u_demod.complete, u_demod.phase}),
    .faults      (sample_faults)
  );

  tb_gate_check #(.WIDTH(256), .NAME("u_demod.u_clock_gate_live")) u_check_live (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (now),
    .gated_clock (u_demod.live_clk),
    .load        (demod_valid | dwell_start_accept),
    .value       (u_demod.row_live),
    .faults      (live_faults)
  );

  tb_gate_check #(.WIDTH(32), .NAME("u_demod.u_clock_gate_sincos")) u_check_sincos (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (now),
    .gated_clock (u_demod.sincos_clk),
    .load        (valid_history[1]),
    .value       ({u_demod.cosine, u_demod.sine}),
    .faults      (sincos_faults)
  );

  tb_gate_check #(.WIDTH(196), .NAME("u_demod.u_clock_gate_product")) u_check_product (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (now),
    .gated_clock (u_demod.product_clk),
    .load        (valid_history[2]),
    .value       ({u_demod.i_cos_low, u_demod.i_cos_high, u_demod.q_sin_low, u_demod.q_sin_high,
                   u_demod.q_cos_low, u_demod.q_cos_high, u_demod.i_sin_low, u_demod.i_sin_high}),
    .faults      (product_faults)
  );

  tb_gate_check #(.WIDTH(84), .NAME("u_demod.u_clock_gate_rotate")) u_check_rotate (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (now),
    .gated_clock (u_demod.rotate_clk),
    .load        (valid_history[3]),
    .value       ({u_demod.rotated_i, u_demod.rotated_q, u_demod.old_i, u_demod.old_q}),
    .faults      (rotate_faults)
  );

  tb_gate_check #(.WIDTH(241), .NAME("u_demod.u_clock_gate_row")) u_check_row (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (now),
    .gated_clock (u_demod.row_clk),
    .load        (valid_history[4]),
    .value       ({z_data, u_demod.row_clear}),
    .faults      (row_faults)
  );

  // A read in t0 lands in rdata at the end of t1
  tb_gate_check #(.WIDTH(256), .NAME("u_demod_mem.u_clock_gate_read")) u_check_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (now),
    .gated_clock (u_demod_mem.read_clk),
    .load        (valid_history[1]),
    .value       (mem_rdata),
    .faults      (read_faults)
  );

  // ---------------------------------------------------------------------------
  // Store pins in cycles with no access
  // ---------------------------------------------------------------------------

  // Accesses are the reset sweep, a read in t0 and a write in t5. The address
  // may still move once, in the first cycle after the sweep, from the sweep's
  // last row to the gate of the sample port.
  int           pin_faults = 0;
  logic [263:0] pins_before;

  always @(posedge clk) begin
    if (rst_n && since_reset >= SWEEP_CYCLES && !(demod_valid || valid_history[5])) begin
      pins_held: assert (!u_demod_mem.macro_enable && !u_demod_mem.macro_write
                         && u_demod_mem.macro_wdata == pins_before[255:0]
                         && (u_demod_mem.macro_addr == pins_before[263:256]
                             || since_reset == SWEEP_CYCLES))
      else begin
        pin_faults++;
        if (pin_faults <= 3) begin
          $display("FAIL cycle %0d: store pins moved in a cycle with no access", now);
        end
      end
    end
    pins_before = {u_demod_mem.macro_addr, u_demod_mem.macro_wdata};
  end

  // ---------------------------------------------------------------------------
  // Store access behind the port
  // ---------------------------------------------------------------------------

  task automatic poke_row(input int row, input logic [255:0] value);
    u_demod_mem.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = value[63:0];
    u_demod_mem.g_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = value[127:64];
    u_demod_mem.g_macro[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = value[191:128];
    u_demod_mem.g_macro[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = value[255:192];
  endtask

  function automatic logic [255:0] peek_row(input int row);
    return {u_demod_mem.g_macro[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row],
            u_demod_mem.g_macro[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row],
            u_demod_mem.g_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row],
            u_demod_mem.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row]};
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [7:0]   gate;
    logic [239:0] data;
    int           cycle;
  } z_record_t;

  z_record_t expected_z [$];
  int z_seen = 0;
  int overruns_seen = 0;
  int accepted_seen = 0;
  int since_sample = 99;
  int busy_errors = 0;
  int first_mismatches = 0;
  int accept_errors = 0;
  int clamps_seen = 0;
  int meetings_seen = 0;

  function automatic int overflows(input logic signed [23:0] sum, input logic signed [17:0] term);
    logic signed [24:0] total;
    total = 25'(sum) + 25'(term);
    return int'(total[24] != total[23]);
  endfunction

  // Sums that sat_add clamps, counted at t4
  always @(posedge clk) begin
    if (rst_n && valid_history[4] && !u_demod.first) begin
      clamps_seen += overflows(u_demod.old_i, u_demod.rotated_i)
                   + overflows(u_demod.old_q, u_demod.rotated_q);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (z_valid) begin
        z_seen++;
        if (expected_z.size() == 0) begin
          result(1'b0, $sformatf("z for gate %0d with none expected", z_gate));
        end else begin
          z_record_t want;
          want = expected_z.pop_front();
          result(z_gate == want.gate && z_data == want.data && now == want.cycle,
                 $sformatf("z gate %0d (want %0d) cycle %0d (want %0d) data %h (want %h)",
                           z_gate, want.gate, now, want.cycle, z_data, want.data));
        end
      end
      if (overrun_event) begin
        overruns_seen++;
      end
      if (s_valid) begin
        accepted_seen++;
      end
      if (demod_valid && dwell_start_accept) begin
        meetings_seen++;
      end
      if (s_valid != accept_late) begin
        accept_errors++;
      end

      // demod_busy covers t0 to t5 of every sample
      if (demod_valid) begin
        since_sample = 0;
      end else if (since_sample < 99) begin
        since_sample++;
      end
      if (demod_busy != (since_sample <= 5)) begin
        busy_errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  logic [327:0] commands [MAX_COMMANDS];

  task automatic step();
    @(negedge clk);
    now++;
  endtask

  task automatic do_reset(input bit fill);
    int sweep_cycles;
    bit all_zero;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    dwell_start = 1'b0;
    dwell_end = 1'b0;
    if (fill) begin
      for (int row = 0; row < 256; row++) begin
        poke_row(row, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      end
    end
    for (int k = 0; k < RESET_LOW; k++) begin
      step();
    end
    rst_n = 1'b1;
    sweep_cycles = -1;
    for (int k = 0; k < RESET_WAIT; k++) begin
      if (sweep_done && sweep_cycles < 0) begin
        sweep_cycles = k;
      end
      step();
    end
    result(sweep_cycles == SWEEP_CYCLES, $sformatf("sweep_done after %0d cycles", sweep_cycles));
    all_zero = 1'b1;
    for (int row = 0; row < 256; row++) begin
      if (peek_row(row) != '0) begin
        all_zero = 1'b0;
      end
    end
    result(all_zero, "store not zero after the reset sweep");
  endtask

  task automatic drive(input logic [327:0] command);
    logic [2:0] flags;
    flags = command[306:304];
    smp_valid = flags[2];
    smp_accept = command[0];
    dwell_start = flags[1];
    dwell_end = flags[0];
    smp_i = command[303:288];
    smp_q = command[287:272];
    smp_gate = command[271:264];
    smp_carrier = command[258:256];
    step();
    smp_valid = 1'b0;
    smp_accept = 1'b0;
    dwell_start = 1'b0;
    dwell_end = 1'b0;
  endtask

  task automatic check_counts(input logic [327:0] command);
    int z_want;
    int overrun_want;
    int accepted_want;
    int clamps_want;
    repeat (10) step();
    z_want = int'(command[319:304]);
    overrun_want = int'(command[303:288]);
    accepted_want = int'(command[287:272]);
    clamps_want = int'(command[271:256]);
    result(expected_z.size() == 0, $sformatf("%0d expected z missing", expected_z.size()));
    result(z_seen == z_want, $sformatf("z count %0d, want %0d", z_seen, z_want));
    result(overruns_seen == overrun_want, $sformatf("overruns %0d, want %0d", overruns_seen, overrun_want));
    result(accepted_seen == accepted_want, $sformatf("accepted %0d, want %0d", accepted_seen, accepted_want));
    result(clamps_seen == clamps_want, $sformatf("clamped sums %0d, want %0d", clamps_seen, clamps_want));
    result(busy_errors == 0, $sformatf("demod_busy wrong in %0d cycles", busy_errors));
    result(!demod_busy, "demod_busy high when idle");
    result(accept_errors == 0, $sformatf("s_valid differs from the accepted samples in %0d cycles", accept_errors));
    result(accept_faults == 0, $sformatf("%0d faults at u_smp.u_clock_gate_sample", accept_faults));
    result(sample_faults == 0, $sformatf("%0d faults at u_demod.u_clock_gate_sample", sample_faults));
    result(live_faults == 0, $sformatf("%0d faults at u_demod.u_clock_gate_live", live_faults));
    result(sincos_faults == 0, $sformatf("%0d faults at u_demod.u_clock_gate_sincos", sincos_faults));
    result(product_faults == 0, $sformatf("%0d faults at u_demod.u_clock_gate_product", product_faults));
    result(rotate_faults == 0, $sformatf("%0d faults at u_demod.u_clock_gate_rotate", rotate_faults));
    result(row_faults == 0, $sformatf("%0d faults at u_demod.u_clock_gate_row", row_faults));
    result(read_faults == 0, $sformatf("%0d faults at u_demod_mem.u_clock_gate_read", read_faults));
    result(pin_faults == 0, $sformatf("store pins moved in %0d cycles with no access", pin_faults));
  endtask

  // Fault injection: a second sample three cycles after the first accepted one
  initial begin
    if ($test$plusargs("inject_overlap")) begin
      @(posedge s_valid);
      repeat (3) @(negedge clk);
      inject_valid = 1'b1;
      @(negedge clk);
      inject_valid = 1'b0;
    end
  end

  // Fault injection: the first row write is lost
  initial begin
    if ($test$plusargs("drop_write")) begin
      @(posedge s_valid);
      repeat (6) @(negedge clk);
      force u_demod.mem_write = 1'b0;
      @(negedge clk);
      release u_demod.mem_write;
    end
  end

  initial begin
    string folder;
    int index;
    bit done;
    logic [327:0] command;
    z_record_t record;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/demod/vectors";
    end
    for (int k = 0; k < MAX_COMMANDS; k++) begin
      commands[k] = '0;
    end
    $readmemh({folder, "/commands.hex"}, commands);
    if (commands[0][327:320] != OP_RESET) begin
      $display("FAIL: no command stream in %s", folder);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    @(negedge clk);
    index = 0;
    done = 1'b0;
    while (!done) begin
      command = commands[index];
      index++;
      case (command[327:320])
        OP_RESET: do_reset(command[304]);
        OP_CONFIG: begin
          cfg_gate_count = command[312:304];
          cfg_coh_len = command[294:288];
          cfg_phase = command[79:0];
        end
        OP_DRIVE: drive(command);
        OP_IDLE: repeat (int'(command[319:304])) step();
        OP_POKE: poke_row(int'(command[311:304]), command[255:0]);
        OP_EXPECT_Z: begin
          record.gate = command[311:304];
          record.data = command[239:0];
          record.cycle = int'({command[303:288], command[287:272]});
          expected_z.push_back(record);
        end
        OP_CHECK: check_counts(command);
        OP_END: begin
          result(meetings_seen == int'(command[319:304]),
                 $sformatf("%0d samples met an accepted dwell_start, want %0d", meetings_seen,
                           int'(command[319:304])));
          done = 1'b1;
        end
        default: begin
          result(1'b0, $sformatf("unknown command %h", command[327:320]));
          done = 1'b1;
        end
      endcase
    end

    $display("%0d cycles, %0d z, %0d overruns, %0d accepted, %0d clamped sums, %0d meeting dwell_start", now,
             z_seen, overruns_seen, accepted_seen, clamps_seen, meetings_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(8ms);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule

// ---------------------------------------------------------------------------
// Clock gate check
// ---------------------------------------------------------------------------

// In a cycle that the testbench does not mark as a load, the registers must
// keep their value and the gated clock must not rise. The clock is checked as
// well because a register whose input has not moved keeps its value under an
// open gate.
module tb_gate_check #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "gate"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  int               cycle,
  input  logic             gated_clock,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output int               faults
);

  localparam int SHOWN = 3;

  int               edges = 0;
  int               edges_seen = 0;
  int               changes = 0;
  int               pulses = 0;
  logic [WIDTH-1:0] value_before;
  logic             load_before = 1'b1;
  logic             reset_before = 1'b0;

  assign faults = changes + pulses;

  // Gated edges of each cycle, read half a cycle later
  always @(posedge gated_clock) begin
    edges++;
  end

  always @(negedge clk) begin
    edges_seen = edges;
    edges = 0;
  end

  // At a rising edge of clk, value and edges_seen still show what the
  // previous edge left.
  always @(posedge clk) begin
    if (rst_n && reset_before && !load_before) begin
      held: assert (value == value_before) else begin
        changes++;
        if (changes <= SHOWN) begin
          $display("FAIL cycle %0d: %s: registers changed with no load", cycle, NAME);
        end
      end
      closed: assert (edges_seen == 0) else begin
        pulses++;
        if (pulses <= SHOWN) begin
          $display("FAIL cycle %0d: %s: clock ran with no load", cycle, NAME);
        end
      end
    end
    value_before = value;
    load_before = load;
    reset_before = rst_n;
  end

endmodule
