// ============================================================================
// rim_drain.sv
// Dwell sequencer, covariance drain and gate hand-out
// ============================================================================

// A gate is fetched ahead of its engine: the drain reads row 0 and row 1 and
// clears the record. The store's read register takes row 1 at its read, then
// row 0 again from bank 0's outputs, and holds it while bank 1 keeps row 1 on
// its outputs. The row 0 beat goes out in the first
// cycle of the engine's load_ready and row 1 follows in the next. The engine
// drops load_ready at the edge that takes row 0, long before the next gate is
// armed.
module rim_drain #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   demod_sweep_done,
  input  logic                   cov_sweep_done,
  input  logic                   cfg_valid,
  input  logic [8:0]             cfg_gate_count,

  input  logic                   dwell_start_q,
  input  logic                   dwell_end_q,
  input  logic                   demod_busy,
  input  logic                   acc_busy,
  input  logic                   profile_done,
  input  logic [NUM_ENGINES-1:0] load_ready,

  output logic                   dwell_start_accept,
  output logic                   refused_event,
  output logic                   dwell_open,
  output logic                   drain_active,
  output logic                   cfg_take_ok,
  output logic [8:0]             prof_gate_count,

  output logic [1:0]             mem_bank,
  output logic                   mem_write,
  output logic [7:0]             mem_addr,
  output logic                   mem_hold,
  output logic [1:0]             mem_view,
  input  logic [319:0]           mem_rdata,

  output logic [319:0]           drain_data,
  output logic                   drain_row,
  output logic [7:0]             drain_gate,
  output logic [NUM_ENGINES-1:0] drain_load,
  output logic [NUM_ENGINES-1:0] eng_wake
);

  // Assertions are disabled through their own net, because lint takes rst_n
  // in a disable clause as a synchronous use of an asynchronous reset.
  logic in_reset;

  assign in_reset = ~rst_n;

  localparam int ENGINE_BITS = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;

  typedef enum logic [2:0] {
    RESET_WAIT = 3'd0,
    IDLE       = 3'd1,
    OPEN       = 3'd2,
    FLUSH      = 3'd3,
    DRAIN      = 3'd4,
    OUTPUT     = 3'd5
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Dwell strobes
  // ---------------------------------------------------------------------------

  assign dwell_start_accept = (state == IDLE) & dwell_start_q & cfg_valid;
  assign refused_event      = dwell_start_q & ~dwell_start_accept;
  assign dwell_open         = (state == OPEN);
  assign drain_active       = (state == FLUSH) | (state == DRAIN) | (state == OUTPUT);

  // No commit lands in the cycle of an accepted dwell_start, so the gate count
  // taken here is the one the dwell runs with.
  assign cfg_take_ok = (state == RESET_WAIT) | ((state == IDLE) & ~dwell_start_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_gate_count <= 9'd256;
    end else if (dwell_start_accept) begin
      prof_gate_count <= cfg_gate_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Gate fetch
  // ---------------------------------------------------------------------------

  logic [8:0]             next_gate;
  logic [ENGINE_BITS-1:0] next_engine;
  logic [7:0]             gate_q;
  logic [NUM_ENGINES-1:0] engine_q;
  logic                   step_read0;
  logic                   step_read1;
  logic                   step_clear;
  logic [1:0]             step_pass;
  logic                   armed;
  logic                   row1_beat;
  logic                   fetching;
  logic                   gates_left;
  logic                   start;
  logic                   send;

  assign gates_left = next_gate < prof_gate_count;
  assign fetching   = step_read0 | step_read1 | step_clear | (|step_pass);
  assign start      = (state == DRAIN) & gates_left & ~fetching & ~armed;

  // The gate is armed in the cycle in which its clear would reach the read
  // register, so none of its requests is still in the store when it is sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_gate   <= 9'd0;
      next_engine <= '0;
      gate_q      <= 8'd0;
      engine_q    <= '0;
      step_read0  <= 1'b0;
      step_read1  <= 1'b0;
      step_clear  <= 1'b0;
      step_pass   <= 2'b00;
      armed       <= 1'b0;
      row1_beat   <= 1'b0;
    end else begin
      step_read0 <= start;
      step_read1 <= step_read0;
      step_clear <= step_read1;
      step_pass  <= {step_pass[0], step_clear};
      armed      <= (armed & ~send) | step_pass[1];
      row1_beat  <= send;
      if (dwell_start_accept) begin
        next_gate   <= 9'd0;
        next_engine <= '0;
      end else if (start) begin
        next_gate <= next_gate + 9'd1;
        gate_q    <= next_gate[7:0];
        for (int n = 0; n < NUM_ENGINES; n++) begin
          engine_q[n] <= next_engine == ENGINE_BITS'(n);
        end
        if (next_engine == ENGINE_BITS'(NUM_ENGINES - 1)) begin
          next_engine <= '0;
        end else begin
          next_engine <= next_engine + 1'b1;
        end
      end
    end
  end

  assign mem_bank  = {step_read1 | step_clear, step_read0 | step_clear};
  assign mem_write = step_clear;
  assign mem_addr  = gate_q;

  // ---------------------------------------------------------------------------
  // Hand-off
  // ---------------------------------------------------------------------------

  // load_ready reaches the load enables, the wake terms and the hold within
  // the cycle, so an engine takes row 0 at the edge after it becomes ready.
  assign send     = armed & (|(engine_q & load_ready));
  // The read register takes row 1 at its read, as the store's latency rules
  // ask, then row 0 again from bank 0's outputs, and keeps it until the send
  // with the select already on bank 1, whose outputs still show row 1.
  assign mem_view = step_pass;
  assign mem_hold = armed & ~send;

  always_comb begin
    for (int n = 0; n < NUM_ENGINES; n++) begin
      drain_load[n] = engine_q[n] & ((armed & load_ready[n]) | row1_beat);
    end
  end

  assign drain_row  = row1_beat;
  assign drain_gate = gate_q;
  assign drain_data = mem_rdata;
  assign eng_wake   = drain_load;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic drain_finished;

  assign drain_finished = ~gates_left & ~fetching & ~armed & ~row1_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET_WAIT;
    end else begin
      case (state)
        RESET_WAIT: begin
          if (demod_sweep_done && cov_sweep_done && cfg_valid) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (dwell_start_accept) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (dwell_end_q) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!demod_busy && !acc_busy) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_finished) begin
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (profile_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= RESET_WAIT;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Interface rules
  // ---------------------------------------------------------------------------

  profile_done_in_output: assert property (
    @(posedge clk) disable iff (in_reset)
    profile_done |-> (state == OUTPUT)
  );

  // A load enable reaches only the engine that takes the gate, which is
  // engine g mod NUM_ENGINES for gate g.
  for (genvar n = 0; n < NUM_ENGINES; n++) begin : g_load_rule
    load_own_engine: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(state))
      drain_load[n] |-> (int'(drain_gate) % NUM_ENGINES) == n
    );
  end

  // The scan phase pipeline opens its clock on drain_active, so a wake needs
  // drain_active in its own cycle and the three before.
  wake_after_window: assert property (
    @(posedge clk) disable iff (in_reset || $isunknown(state))
    (|eng_wake) |-> drain_active && $past(drain_active, 1) && $past(drain_active, 2)
                    && $past(drain_active, 3)
  );

endmodule
