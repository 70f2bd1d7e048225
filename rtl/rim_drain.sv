// ============================================================================
// rim_drain.sv
// Dwell sequencer, covariance drain and gate hand-out
// ============================================================================

// A gate takes three store cycles: read row 0, read row 1, write zero to both
// rows. Its two beats follow three cycles after each read, on the store's
// read register. After a gate goes to an engine, that engine's load_ready is
// not looked at until the second cycle after the gate's last beat, so an
// engine has two edges to drop load_ready once it has a gate.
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
  localparam int HOLDOFF     = 6;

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
  // Gate issue
  // ---------------------------------------------------------------------------

  logic [8:0]             next_gate;
  logic [ENGINE_BITS-1:0] next_engine;
  logic [7:0]             gate_q;
  logic [ENGINE_BITS-1:0] engine_q;
  logic                   step_read0;
  logic                   step_read1;
  logic                   step_clear;
  logic                   gates_left;
  logic                   engine_ok;
  logic                   start;
  logic [2:0]             holdoff [NUM_ENGINES];

  assign gates_left = next_gate < prof_gate_count;

  always_comb begin
    engine_ok = 1'b0;
    for (int n = 0; n < NUM_ENGINES; n++) begin
      if (next_engine == ENGINE_BITS'(n) && load_ready[n] && holdoff[n] == 3'd0) begin
        engine_ok = 1'b1;
      end
    end
  end

  assign start      = (state == DRAIN) & gates_left & engine_ok & ~step_read0 & ~step_read1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_gate   <= 9'd0;
      next_engine <= '0;
      gate_q      <= 8'd0;
      engine_q    <= '0;
      step_read0  <= 1'b0;
      step_read1  <= 1'b0;
      step_clear  <= 1'b0;
    end else begin
      step_read0 <= start;
      step_read1 <= step_read0;
      step_clear <= step_read1;
      if (dwell_start_accept) begin
        next_gate   <= 9'd0;
        next_engine <= '0;
      end else if (start) begin
        next_gate <= next_gate + 9'd1;
        gate_q    <= next_gate[7:0];
        engine_q  <= next_engine;
        if (next_engine == ENGINE_BITS'(NUM_ENGINES - 1)) begin
          next_engine <= '0;
        end else begin
          next_engine <= next_engine + 1'b1;
        end
      end
    end
  end

  for (genvar n = 0; n < NUM_ENGINES; n++) begin : g_holdoff
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        holdoff[n] <= 3'd0;
      end else if (start && next_engine == ENGINE_BITS'(n)) begin
        holdoff[n] <= 3'(HOLDOFF);
      end else if (holdoff[n] != 3'd0) begin
        holdoff[n] <= holdoff[n] - 3'd1;
      end
    end
  end

  assign mem_bank  = {step_read1 | step_clear, step_read0 | step_clear};
  assign mem_write = step_clear;
  assign mem_addr  = gate_q;

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------

  // A read presented in cycle t is on the store's read register in t+3; the
  // beat qualifiers follow through two stages and the output register.
  logic                   beat_valid  [2];
  logic                   beat_row    [2];
  logic [7:0]             beat_gate   [2];
  logic [ENGINE_BITS-1:0] beat_engine [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        beat_valid[s]  <= 1'b0;
        beat_row[s]    <= 1'b0;
        beat_gate[s]   <= 8'd0;
        beat_engine[s] <= '0;
      end
      drain_row  <= 1'b0;
      drain_gate <= 8'd0;
      drain_load <= '0;
    end else begin
      beat_valid[0]  <= step_read0 | step_read1;
      beat_row[0]    <= step_read1;
      beat_gate[0]   <= gate_q;
      beat_engine[0] <= engine_q;
      beat_valid[1]  <= beat_valid[0];
      beat_row[1]    <= beat_row[0];
      beat_gate[1]   <= beat_gate[0];
      beat_engine[1] <= beat_engine[0];
      drain_row      <= beat_row[1];
      drain_gate     <= beat_gate[1];
      for (int n = 0; n < NUM_ENGINES; n++) begin
        drain_load[n] <= beat_valid[1] && beat_engine[1] == ENGINE_BITS'(n);
      end
    end
  end

  assign drain_data = mem_rdata;
  assign eng_wake   = drain_load;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic drain_finished;

  assign drain_finished = ~gates_left & ~step_read0 & ~step_read1 & ~step_clear;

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

  // A start holds off only the engine that takes the gate. Any other engine
  // keeps counting down, so it is served as soon as the store is free.
  for (genvar n = 0; n < NUM_ENGINES; n++) begin : g_holdoff_rule
    holdoff_own_engine: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(state))
      (start && next_engine != ENGINE_BITS'(n)) |=>
          holdoff[n] == (($past(holdoff[n]) == 3'd0) ? 3'd0 : $past(holdoff[n]) - 3'd1)
    );
  end

endmodule
