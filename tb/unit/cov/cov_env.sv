// ============================================================================
// cov_env.sv
// Covariance accumulator, store and drain with stub engines
// ============================================================================

module cov_env #(
  parameter int NUM_ENGINES = 3
) (
  input  logic clk,
  output logic done,
  output int   passed,
  output int   failed
);

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic                   rst_n;
  logic                   z_valid;
  logic [7:0]             z_gate;
  logic [239:0]           z_data;
  logic                   demod_busy;
  logic                   dwell_start_q;
  logic                   dwell_end_q;
  logic                   cfg_valid;
  logic [8:0]             cfg_gate_count;
  logic                   profile_done;
  logic [NUM_ENGINES-1:0] load_ready;

  logic [1:0]             acc_bank;
  logic                   acc_write;
  logic [7:0]             acc_addr;
  logic [319:0]           acc_wdata;
  logic                   acc_busy;
  logic                   sat_event;
  logic [1:0]             drain_bank;
  logic                   drain_write;
  logic [7:0]             drain_addr;
  logic                   drain_hold;
  logic [1:0]             drain_view;
  logic [319:0]           mem_rdata;
  logic                   sweep_done;

  logic                   dwell_start_accept;
  logic                   refused_event;
  logic                   dwell_open;
  logic                   drain_active;
  logic                   cfg_take_ok;
  logic [8:0]             prof_gate_count;
  logic [319:0]           drain_data;
  logic                   drain_row;
  logic [7:0]             drain_gate;
  logic [NUM_ENGINES-1:0] drain_load;
  logic [NUM_ENGINES-1:0] eng_wake;

  rim_cov_acc u_cov_acc (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .z_valid     (z_valid),
    .z_gate      (z_gate),
    .z_data      (z_data),
    .mem_bank    (acc_bank),
    .mem_write   (acc_write),
    .mem_addr    (acc_addr),
    .mem_wdata   (acc_wdata),
    .mem_rdata   (mem_rdata),
    .acc_busy    (acc_busy),
    .sat_event   (sat_event)
  );

  rim_cov_mem u_cov_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .acc_bank    (acc_bank),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .drain_bank  (drain_bank),
    .drain_write (drain_write),
    .drain_addr  (drain_addr),
    .drain_hold  (drain_hold),
    .drain_view  (drain_view),
    .rdata       (mem_rdata),
    .sweep_done  (sweep_done)
  );

  rim_drain #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_drain (
    .clk                (clk),
    .rst_n              (rst_n),
    .demod_sweep_done   (1'b1),
    .cov_sweep_done     (sweep_done),
    .cfg_valid          (cfg_valid),
    .cfg_gate_count     (cfg_gate_count),
    .dwell_start_q      (dwell_start_q),
    .dwell_end_q        (dwell_end_q),
    .demod_busy         (demod_busy),
    .acc_busy           (acc_busy),
    .profile_done       (profile_done),
    .load_ready         (load_ready),
    .dwell_start_accept (dwell_start_accept),
    .refused_event      (refused_event),
    .dwell_open         (dwell_open),
    .drain_active       (drain_active),
    .cfg_take_ok        (cfg_take_ok),
    .prof_gate_count    (prof_gate_count),
    .mem_bank           (drain_bank),
    .mem_write          (drain_write),
    .mem_addr           (drain_addr),
    .mem_hold           (drain_hold),
    .mem_view           (drain_view),
    .mem_rdata          (mem_rdata),
    .drain_data         (drain_data),
    .drain_row          (drain_row),
    .drain_gate         (drain_gate),
    .drain_load         (drain_load),
    .eng_wake           (eng_wake)
  );

  localparam logic [2:0] S_RESET_WAIT = 3'd0;
  localparam logic [2:0] S_IDLE       = 3'd1;
  localparam logic [2:0] S_OPEN       = 3'd2;
  localparam logic [2:0] S_FLUSH      = 3'd3;
  localparam logic [2:0] S_DRAIN      = 3'd4;
  localparam logic [2:0] S_OUTPUT     = 3'd5;

  logic [2:0] drain_state;

  assign drain_state = u_drain.state;

  for (genvar k = 0; k < 5; k++) begin : g_check
    rim_latency_check u_latency_check (
      .clk           (clk),
      .rst_n         (rst_n),
      .bank0_men     (u_cov_mem.g_slice[k].u_bank0.u_macro.A_MEN),
      .bank0_wen     (u_cov_mem.g_slice[k].u_bank0.u_macro.A_WEN),
      .bank0_ren     (u_cov_mem.g_slice[k].u_bank0.u_macro.A_REN),
      .bank0_addr    (u_cov_mem.g_slice[k].u_bank0.u_macro.A_ADDR),
      .bank0_dout    (u_cov_mem.g_slice[k].u_bank0.u_macro.A_DOUT),
      .bank1_men     (u_cov_mem.g_slice[k].u_bank1.u_macro.A_MEN),
      .bank1_wen     (u_cov_mem.g_slice[k].u_bank1.u_macro.A_WEN),
      .bank1_ren     (u_cov_mem.g_slice[k].u_bank1.u_macro.A_REN),
      .bank1_addr    (u_cov_mem.g_slice[k].u_bank1.u_macro.A_ADDR),
      .bank1_dout    (u_cov_mem.g_slice[k].u_bank1.u_macro.A_DOUT),
      .read_register (u_cov_mem.g_slice[k].read_q)
    );
  end

  // ---------------------------------------------------------------------------
  // Accumulator clock gates
  // ---------------------------------------------------------------------------

  // Bit s-1 of z_history is z_valid s cycles ago, so it stands for phase
  // s-1 of that z. A window lists the phases at whose end a gate may open.
  logic [10:0]  z_history;
  logic [247:0] input_registers;
  logic [517:0] square_registers;
  logic [481:0] lane_registers;
  logic [239:0] diagonal_registers;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_history <= '0;
    end else begin
      z_history <= {z_history[9:0], z_valid};
    end
  end

  assign input_registers = {u_cov_acc.z_q, u_cov_acc.gate_q};

  for (genvar lane = 0; lane < 3; lane++) begin : g_square_registers
    for (genvar s = 0; s < 2; s++) begin : g_square
      assign square_registers[74*(2*lane+s) +: 74] = {u_cov_acc.g_lane[lane].g_square[s].u_mult.operand_q,
                                                      u_cov_acc.g_lane[lane].g_square[s].u_mult.square};
    end
  end

  assign square_registers[517:444] = {u_cov_acc.u_mult_d.operand_q, u_cov_acc.u_mult_d.square};

  always_comb begin
    lane_registers[7:0] = u_cov_acc.rmw_gate;
    for (int lane = 0; lane < 3; lane++) begin
      lane_registers[8+33*lane +: 33] = u_cov_acc.sum_high[lane];
      for (int stage = 1; stage < 6; stage++) begin
        lane_registers[107+25*(5*lane+stage-1) +: 25] = {u_cov_acc.shift_flag[lane][stage], u_cov_acc.shift_term[lane][stage]};
      end
    end
    for (int k = 0; k < 5; k++) begin
      diagonal_registers[48*k +: 48] = u_cov_acc.held[k];
    end
  end

  gate_window_check #(.WIDTH(248)) u_input_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .window    (z_valid),
    .gated_clk (u_cov_acc.input_clk),
    .registers (input_registers)
  );

  gate_window_check #(.WIDTH(518)) u_square_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .window    (|z_history[8:0]),
    .gated_clk (u_cov_acc.square_clk),
    .registers (square_registers)
  );

  gate_window_check #(.WIDTH(482)) u_lane_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .window    (|z_history[9:3]),
    .gated_clk (u_cov_acc.lane_clk),
    .registers (lane_registers)
  );

  gate_window_check #(.WIDTH(240)) u_diagonal_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .window    (|z_history[3:2]),
    .gated_clk (u_cov_acc.diagonal_clk),
    .registers (diagonal_registers)
  );

  gate_window_check #(.WIDTH(320)) u_wdata_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .window    (|z_history[10:9]),
    .gated_clk (u_cov_acc.wdata_clk),
    .registers (acc_wdata)
  );

  // ---------------------------------------------------------------------------
  // Store clock gates and read register
  // ---------------------------------------------------------------------------

  // A slice takes a request in every sweep cycle and with every bank request
  // of either port. read_q may load only at the first unheld edge after a
  // macro read or a drain_view edge, and must always equal a read register
  // that loads in every unheld cycle (shadow).
  logic access_window;

  assign access_window = !sweep_done || acc_bank != 2'b00 || drain_bank != 2'b00;

  for (genvar k = 0; k < 5; k++) begin : g_store_window
    logic        macro_read;
    logic        read_due;
    logic [63:0] shadow;

    assign macro_read = (u_cov_mem.g_slice[k].u_bank0.u_macro.A_MEN && u_cov_mem.g_slice[k].u_bank0.u_macro.A_REN)
                     || (u_cov_mem.g_slice[k].u_bank1.u_macro.A_MEN && u_cov_mem.g_slice[k].u_bank1.u_macro.A_REN);

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_due <= 1'b1;
      end else begin
        read_due <= macro_read || drain_view != 2'b00 || (read_due && drain_hold);
      end
    end

    always @(posedge clk) begin
      if (!drain_hold) begin
        shadow <= u_cov_mem.g_slice[k].select_q ? u_cov_mem.g_slice[k].u_bank1.u_macro.A_DOUT
                                                : u_cov_mem.g_slice[k].u_bank0.u_macro.A_DOUT;
      end
    end

    read_register_shadow: assert property (
      @(posedge clk) disable iff (!rst_n)
      u_cov_mem.g_slice[k].read_q == shadow
    );

    gate_window_check #(.WIDTH(72)) u_access_window (
      .clk       (clk),
      .rst_n     (rst_n),
      .window    (access_window),
      .gated_clk (u_cov_mem.g_slice[k].access_clk),
      .registers ({u_cov_mem.g_slice[k].addr_q, u_cov_mem.g_slice[k].wdata_q})
    );

    gate_window_check #(.WIDTH(64)) u_read_window (
      .clk       (clk),
      .rst_n     (rst_n),
      .window    (read_due),
      .gated_clk (u_cov_mem.g_slice[k].read_clk),
      .registers (u_cov_mem.g_slice[k].read_q)
    );
  end

  // ---------------------------------------------------------------------------
  // Reference records
  // ---------------------------------------------------------------------------

  localparam int PAIR_FIRST  [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
  localparam int PAIR_SECOND [10] = '{1, 2, 3, 4, 2, 3, 4, 3, 4, 4};

  int ref_term [256][25];
  bit ref_flag [256][2];
  int expected_sat_events;
  int seen_sat_events;
  int errors;

  function automatic int sat24(longint value, output bit clamped);
    clamped = 1'b0;
    if (value > 64'sd8388607) begin
      clamped = 1'b1;
      return 8388607;
    end
    if (value < -64'sd8388608) begin
      clamped = 1'b1;
      return -8388608;
    end
    return int'(value);
  endfunction

  function automatic longint component(logic [239:0] z, int index);
    return longint'($signed(z[24*index+:24]));
  endfunction

  // Terms of the specification, section 8.3, and the update of one record.
  task automatic ref_accumulate(int gate, logic [239:0] z);
    longint product;
    int     term;
    bit     clamped;
    bit     term_clamped;
    bit     add_clamped;
    bit     row_flag [2];
    int     t;
    int     m;
    int     n;
    row_flag[0] = 1'b0;
    row_flag[1] = 1'b0;
    for (t = 0; t < 25; t++) begin
      if (t < 5) begin
        product = component(z, 2*t) * component(z, 2*t) + component(z, 2*t+1) * component(z, 2*t+1);
      end else begin
        m = PAIR_FIRST[(t-5)/2];
        n = PAIR_SECOND[(t-5)/2];
        if ((t - 5) % 2 == 0) begin
          product = component(z, 2*m) * component(z, 2*n) + component(z, 2*m+1) * component(z, 2*n+1);
        end else begin
          product = component(z, 2*m+1) * component(z, 2*n) - component(z, 2*m) * component(z, 2*n+1);
        end
      end
      term = sat24((product + 32768) >>> 16, term_clamped);
      ref_term[gate][t] = sat24(longint'(ref_term[gate][t]) + longint'(term), add_clamped);
      clamped = term_clamped | add_clamped;
      row_flag[(t < 13) ? 0 : 1] |= clamped;
    end
    for (int row = 0; row < 2; row++) begin
      if (row_flag[row] && !ref_flag[gate][row]) begin
        expected_sat_events++;
      end
      ref_flag[gate][row] |= row_flag[row];
    end
  endtask

  function automatic logic [319:0] ref_row(int gate, int row);
    logic [319:0] bits;
    bits = '0;
    if (row == 0) begin
      for (int t = 0; t < 13; t++) begin
        bits[24*t+:24] = ref_term[gate][t][23:0];
      end
      bits[312] = ref_flag[gate][0];
    end else begin
      for (int t = 13; t < 25; t++) begin
        bits[24*(t-13)+:24] = ref_term[gate][t][23:0];
      end
      bits[288] = ref_flag[gate][1];
    end
    return bits;
  endfunction

  task automatic ref_clear_all();
    for (int g = 0; g < 256; g++) begin
      for (int t = 0; t < 25; t++) begin
        ref_term[g][t] = 0;
      end
      ref_flag[g][0] = 1'b0;
      ref_flag[g][1] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stub engines and drain monitor
  // ---------------------------------------------------------------------------

  bit           engines_always_ready;
  bit           engines_hold;
  int           busy_left [NUM_ENGINES];
  int           expected_gate;
  int           gates_received;
  logic [319:0] row0_data;
  int           row0_gate;
  int           row0_engine;
  bit           row0_seen;
  int           last_start_cycle;
  int           cycle;
  int           spacing_errors;
  int           drain_mismatches;

  function automatic int engine_of(logic [NUM_ENGINES-1:0] load);
    for (int n = 0; n < NUM_ENGINES; n++) begin
      if (load[n]) begin
        return n;
      end
    end
    return -1;
  endfunction

  // With engines always ready a gate is sent six cycles after its fetch
  // starts, and the next fetch starts one cycle after the send.
  localparam int GATE_SPACING = 7;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if ($countones(drain_load) > 1) begin
        $display("[N=%0d] drain_load not one-hot: %b", NUM_ENGINES, drain_load);
        errors++;
      end
      if (eng_wake != drain_load) begin
        $display("[N=%0d] eng_wake %b differs from drain_load %b", NUM_ENGINES, eng_wake, drain_load);
        errors++;
      end
      if (sat_event) begin
        seen_sat_events++;
      end
      if (acc_bank != 2'b00 && !acc_busy) begin
        $display("[N=%0d] store request from the accumulator while acc_busy is low", NUM_ENGINES);
        errors++;
      end
      if (drain_load != '0) begin
        if (!drain_row) begin
          if (row0_seen) begin
            $display("[N=%0d] row 0 of gate %0d without row 1 of gate %0d", NUM_ENGINES, drain_gate, row0_gate);
            errors++;
          end
          row0_seen   <= 1'b1;
          row0_data   <= drain_data;
          row0_gate   <= int'(drain_gate);
          row0_engine <= engine_of(drain_load);
          if (engines_always_ready && expected_gate > 0) begin
            if (cycle - last_start_cycle != GATE_SPACING) begin
              $display("[N=%0d] gate %0d started %0d cycles after the previous one", NUM_ENGINES, drain_gate, cycle - last_start_cycle);
              spacing_errors++;
              errors++;
            end
          end
          last_start_cycle <= cycle;
        end else begin
          row0_seen <= 1'b0;
          if (!row0_seen || row0_gate != int'(drain_gate) || row0_engine != engine_of(drain_load)) begin
            $display("[N=%0d] row 1 beat of gate %0d does not follow its row 0 beat", NUM_ENGINES, drain_gate);
            errors++;
          end else begin
            if (int'(drain_gate) != expected_gate) begin
              $display("[N=%0d] gate %0d drained, %0d expected", NUM_ENGINES, drain_gate, expected_gate);
              errors++;
            end
            if (engine_of(drain_load) != int'(drain_gate) % NUM_ENGINES) begin
              $display("[N=%0d] gate %0d went to engine %0d", NUM_ENGINES, drain_gate, engine_of(drain_load));
              errors++;
            end
            if (row0_data != ref_row(int'(drain_gate), 0) || drain_data != ref_row(int'(drain_gate), 1)) begin
              if (drain_mismatches < 8) begin
                $display("[N=%0d] gate %0d record mismatch\n  row 0 %h\n  exp   %h\n  row 1 %h\n  exp   %h", NUM_ENGINES, drain_gate,
                         row0_data, ref_row(int'(drain_gate), 0), drain_data, ref_row(int'(drain_gate), 1));
              end
              drain_mismatches++;
              errors++;
            end
            for (int t = 0; t < 25; t++) begin
              ref_term[drain_gate][t] = 0;
            end
            ref_flag[drain_gate][0] = 1'b0;
            ref_flag[drain_gate][1] = 1'b0;
            records_checked++;
            expected_gate  = expected_gate + 1;
            gates_received = gates_received + 1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int n = 0; n < NUM_ENGINES; n++) begin
      if (!rst_n || engines_always_ready) begin
        load_ready[n] <= !engines_hold;
        busy_left[n]  <= 0;
      end else if (drain_load[n] && drain_row) begin
        load_ready[n] <= 1'b0;
        busy_left[n]  <= $urandom_range(40, 0);
      end else if (busy_left[n] > 0) begin
        busy_left[n] <= busy_left[n] - 1;
      end else begin
        load_ready[n] <= !engines_hold;
      end
    end
  end

  // Sequencer outputs against the state
  always @(posedge clk) begin
    if (rst_n) begin
      if (dwell_open != (drain_state == S_OPEN)) begin
        $display("[N=%0d] dwell_open wrong in state %0d", NUM_ENGINES, drain_state);
        errors++;
      end
      if (cfg_take_ok && !(drain_state == S_RESET_WAIT || drain_state == S_IDLE)) begin
        $display("[N=%0d] cfg_take_ok in state %0d", NUM_ENGINES, drain_state);
        errors++;
      end
      if (drain_active != (drain_state == S_FLUSH || drain_state == S_DRAIN || drain_state == S_OUTPUT)) begin
        $display("[N=%0d] drain_active wrong in state %0d", NUM_ENGINES, drain_state);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int last_z_cycle;
  int z_sent;
  int records_checked;
  int release_cycle;
  int sweep_cycle;

  // Stimulus changes on the falling edge, so it never races the units.
  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [23:0] random_value(int size);
    int choice;
    case (size)
      0:       return 24'($signed($urandom_range(8191, 0)) - 4096);
      1:       return 24'($signed($urandom_range(524287, 0)) - 262144);
      2:       return 24'($signed($urandom_range(1482910, 0)) - 741455);
      default: begin
        choice = $urandom_range(7, 0);
        if (choice == 0) begin
          return 24'h800000;
        end
        if (choice == 1) begin
          return 24'h7FFFFF;
        end
        return 24'($urandom);
      end
    endcase
  endfunction

  function automatic logic [239:0] random_z(int size);
    logic [239:0] z;
    for (int c = 0; c < 10; c++) begin
      z[24*c+:24] = random_value(size);
    end
    return z;
  endfunction

  // One z, no sooner than gap cycles after the previous one.
  task automatic send_z(int gate, logic [239:0] z, int gap);
    while (cycle - last_z_cycle < gap) begin
      @(negedge clk);
    end
    z_valid      = 1'b1;
    z_gate       = 8'(gate);
    z_data       = z;
    demod_busy   = 1'b1;
    last_z_cycle = cycle;
    z_sent++;
    ref_accumulate(gate, z);
    @(negedge clk);
    z_valid    = 1'b0;
    z_data     = random_z(3);
    demod_busy = 1'b0;
  endtask

  task automatic strobe_end();
    dwell_end_q = 1'b1;
    @(negedge clk);
    dwell_end_q = 1'b0;
  endtask

  task automatic pulse_profile_done();
    profile_done = 1'b1;
    @(negedge clk);
    profile_done = 1'b0;
  endtask

  // dwell_start in the current state, expecting a refusal unless in IDLE
  task automatic start_expect(bit accept);
    dwell_start_q = 1'b1;
    #1;
    if (dwell_start_accept != accept || refused_event != !accept) begin
      $display("[N=%0d] dwell_start in state %0d: accept %0d refused %0d", NUM_ENGINES, drain_state,
               dwell_start_accept, refused_event);
      errors++;
    end
    if (cfg_take_ok && drain_state != S_RESET_WAIT) begin
      $display("[N=%0d] cfg_take_ok with dwell_start in state %0d", NUM_ENGINES, drain_state);
      errors++;
    end
    @(negedge clk);
    dwell_start_q = 1'b0;
  endtask

  task automatic wait_state(logic [2:0] state, int limit);
    int count;
    count = 0;
    while (drain_state != state && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (drain_state != state) begin
      $display("[N=%0d] state %0d not reached, still %0d", NUM_ENGINES, state, drain_state);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      release_cycle <= -1;
      sweep_cycle   <= -1;
    end else begin
      if (release_cycle < 0) begin
        release_cycle <= cycle;
      end
      if (sweep_done && sweep_cycle < 0) begin
        sweep_cycle <= cycle;
      end
    end
  end

  // Core reset; the sweep must take 256 cycles, and dwell_start is refused
  // while it runs.
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    tick(3);
    rst_n = 1'b1;
    ref_clear_all();
    row0_seen = 1'b0;
    tick(100);
    start_expect(1'b0);
    wait_state(S_IDLE, 400);
    if (sweep_cycle - release_cycle != 256) begin
      $display("[N=%0d] sweep took %0d cycles", NUM_ENGINES, sweep_cycle - release_cycle);
      errors++;
    end
  endtask

  // Run the drain to the end and hand back profile_done.
  task automatic finish_dwell(int gate_count, int limit);
    int count;
    count = 0;
    while (gates_received < gate_count && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (gates_received != gate_count) begin
      $display("[N=%0d] %0d of %0d gates drained", NUM_ENGINES, gates_received, gate_count);
      errors++;
    end
    wait_state(S_OUTPUT, 10);
    tick($urandom_range(20, 2));
    pulse_profile_done();
    if (drain_state != S_IDLE) begin
      $display("[N=%0d] not idle after profile_done", NUM_ENGINES);
      errors++;
    end
  endtask

  task automatic open_dwell(int gate_count);
    @(negedge clk);
    cfg_gate_count = 9'(gate_count);
    wait_state(S_IDLE, 2000);
    start_expect(1'b1);
    expected_gate  = 0;
    gates_received = 0;
  endtask

  // A dwell of random z over gate_count gates.
  task automatic random_dwell(int gate_count, int z_count, int size, int end_gap);
    open_dwell(gate_count);
    for (int i = 0; i < z_count; i++) begin
      send_z($urandom_range(gate_count - 1, 0), random_z((size < 0) ? $urandom_range(3, 0) : size),
             8 + (($urandom_range(3, 0) == 0) ? $urandom_range(4, 0) : 0));
    end
    tick(end_gap);
    strobe_end();
    finish_dwell(gate_count, 20000);
  endtask

  string test_name;
  int    test_errors;

  task automatic begin_test(string name);
    test_name   = name;
    test_errors = errors;
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      passed++;
      $display("PASS N=%0d %s", NUM_ENGINES, test_name);
    end else begin
      failed++;
      $display("FAIL N=%0d %s", NUM_ENGINES, test_name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  initial begin
    done                 = 1'b0;
    passed               = 0;
    failed               = 0;
    errors               = 0;
    cycle                = 0;
    last_z_cycle         = -100;
    z_sent               = 0;
    records_checked      = 0;
    last_start_cycle     = 0;
    expected_sat_events  = 0;
    seen_sat_events      = 0;
    drain_mismatches     = 0;
    spacing_errors       = 0;
    engines_always_ready = 1'b1;
    engines_hold         = 1'b0;
    rst_n                = 1'b0;
    z_valid              = 1'b0;
    z_gate               = 8'd0;
    z_data               = '0;
    demod_busy           = 1'b0;
    dwell_start_q        = 1'b0;
    dwell_end_q          = 1'b0;
    cfg_valid            = 1'b1;
    cfg_gate_count       = 9'd256;
    profile_done         = 1'b0;
    row0_seen            = 1'b0;
    ref_clear_all();

    begin_test("reset sweep and refusal in RESET_WAIT");
    core_reset();
    end_test();

    begin_test("empty dwell of 256 gates reads zero records");
    random_dwell(256, 0, 0, 3);
    end_test();

    begin_test("random dwells, small and medium values");
    for (int d = 0; d < 4; d++) begin
      random_dwell($urandom_range(12, 1), 40, $urandom_range(1, 0), $urandom_range(8, 0));
    end
    end_test();

    begin_test("gate count 1, z every 8 cycles, dwell_end after the last z");
    for (int end_gap = 0; end_gap <= 8; end_gap += 4) begin
      open_dwell(1);
      for (int i = 0; i < 24; i++) begin
        send_z(0, random_z(1 + (i % 2)), 8);
      end
      tick(end_gap);
      strobe_end();
      finish_dwell(1, 200);
    end
    end_test();

    begin_test("saturation in scaling and in the add, flags and sat_event");
    expected_sat_events = 0;
    seen_sat_events     = 0;
    for (int d = 0; d < 3; d++) begin
      random_dwell(4, 30, -1, 2);
    end
    open_dwell(2);
    for (int i = 0; i < 12; i++) begin
      send_z(i % 2, {10{(i % 4 < 2) ? 24'h800000 : 24'h7FFFFF}}, 8);
    end
    strobe_end();
    finish_dwell(2, 200);
    tick(4);
    if (expected_sat_events == 0 || seen_sat_events != expected_sat_events) begin
      $display("[N=%0d] sat_event pulses %0d, expected %0d", NUM_ENGINES, seen_sat_events, expected_sat_events);
      errors++;
    end
    end_test();

    begin_test("full dwell with engines busy at random");
    engines_always_ready = 1'b0;
    random_dwell(256, 300, -1, 5);
    random_dwell(37, 100, 2, 1);
    engines_always_ready = 1'b1;
    end_test();

    begin_test("dwell_start refused in OPEN, FLUSH, DRAIN and OUTPUT");
    open_dwell(20);
    send_z(3, random_z(1), 8);
    start_expect(1'b0);
    demod_busy = 1'b1;
    strobe_end();
    wait_state(S_FLUSH, 2);
    tick(2);
    start_expect(1'b0);
    tick(10);
    engines_hold = 1'b1;
    demod_busy = 1'b0;
    wait_state(S_DRAIN, 20);
    tick(5);
    start_expect(1'b0);
    engines_hold = 1'b0;
    while (gates_received < 20) begin
      @(negedge clk);
    end
    wait_state(S_OUTPUT, 10);
    start_expect(1'b0);
    tick(3);
    start_expect(1'b0);
    pulse_profile_done();
    start_expect(1'b1);
    expected_gate  = 0;
    gates_received = 0;
    strobe_end();
    finish_dwell(20, 2000);
    end_test();

    begin_test("core reset during the drain clears every record");
    open_dwell(64);
    for (int i = 0; i < 40; i++) begin
      send_z($urandom_range(63, 0), random_z(2), 8);
    end
    strobe_end();
    engines_hold = 1'b1;
    wait_state(S_DRAIN, 40);
    tick(10);
    core_reset();
    engines_hold = 1'b0;
    random_dwell(256, 0, 0, 0);
    end_test();

    // read_q must take the macro output once after a reset, while no read
    // is pending
    begin_test("core reset while the read register holds row 1");
    open_dwell(8);
    send_z(3, random_z(2), 8);
    send_z(3, random_z(2), 8);
    tick(14);
    core_reset();
    random_dwell(8, 0, 0, 0);
    end_test();

    $display("N=%0d: %0d z, %0d records compared", NUM_ENGINES, z_sent, records_checked);
    done = 1'b1;
  end

endmodule
