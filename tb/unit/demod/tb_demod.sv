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
    .clk        (clk),
    .rst_n      (rst_n),
    .addr       (mem_addr),
    .read       (mem_read),
    .write      (mem_write),
    .wdata      (mem_wdata),
    .rdata      (mem_rdata),
    .sweep_done (sweep_done)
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
    dwell_start = flags[1];
    dwell_end = flags[0];
    smp_i = command[303:288];
    smp_q = command[287:272];
    smp_gate = command[271:264];
    smp_carrier = command[258:256];
    step();
    smp_valid = 1'b0;
    dwell_start = 1'b0;
    dwell_end = 1'b0;
  endtask

  task automatic check_counts(input logic [327:0] command);
    int z_want;
    int overrun_want;
    int accepted_want;
    repeat (10) step();
    z_want = int'(command[319:304]);
    overrun_want = int'(command[303:288]);
    accepted_want = int'(command[287:272]);
    result(expected_z.size() == 0, $sformatf("%0d expected z missing", expected_z.size()));
    result(z_seen == z_want, $sformatf("z count %0d, want %0d", z_seen, z_want));
    result(overruns_seen == overrun_want, $sformatf("overruns %0d, want %0d", overruns_seen, overrun_want));
    result(accepted_seen == accepted_want, $sformatf("accepted %0d, want %0d", accepted_seen, accepted_want));
    result(busy_errors == 0, $sformatf("demod_busy wrong in %0d cycles", busy_errors));
    result(!demod_busy, "demod_busy high when idle");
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
        OP_END: done = 1'b1;
        default: begin
          result(1'b0, $sformatf("unknown command %h", command[327:320]));
          done = 1'b1;
        end
      endcase
    end

    $display("%0d cycles, %0d z, %0d overruns, %0d accepted", now, z_seen, overruns_seen, accepted_seen);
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
