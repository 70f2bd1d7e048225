// ============================================================================
// rim_cfg_cross.sv
// Configuration and status crossings between ring and core
// ============================================================================

module rim_cfg_cross (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [8:0]  reg_gate_count,
  input  logic [6:0]  reg_coh_len,
  input  logic [79:0] reg_phase,
  input  logic [15:0] reg_scan_start,
  input  logic [15:0] reg_scan_step,
  input  logic [15:0] reg_loading,
  input  logic        commit_request,
  output logic        commit_busy,
  output logic [5:0]  status_word,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_take_ok,
  input  logic        dwell_open,
  input  logic        drain_active,
  input  logic        refused_event,
  input  logic        overrun_event,
  input  logic        sat_event,
  output logic [8:0]  cfg_gate_count,
  output logic [6:0]  cfg_coh_len,
  output logic [79:0] cfg_phase,
  output logic [15:0] cfg_scan_start,
  output logic [15:0] cfg_scan_step,
  output logic [15:0] cfg_loading,
  output logic        cfg_valid,
  output logic        cfg_landed
);

  localparam int COPY_BITS = 9 + 7 + 80 + 16 + 16 + 16;

  // ---------------------------------------------------------------------------
  // Ring side: commit request
  // ---------------------------------------------------------------------------

  logic cfg_req;
  logic cfg_ack;
  logic cfg_ack_ring;
  logic cfg_valid_ring;
  logic commit_pending;
  logic ring_running;
  logic handshake_busy;
  logic commit_start;

  rim_sync u_sync_ack (
    .clk      (ring_clk),
    .data_in  (cfg_ack),
    .data_out (cfg_ack_ring)
  );

  rim_sync u_sync_valid (
    .clk      (ring_clk),
    .data_in  (cfg_valid),
    .data_out (cfg_valid_ring)
  );

  // The automatic commit waits one cycle after reset so that the copy never
  // loads while the ring is held in reset.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  assign handshake_busy = cfg_req || cfg_ack_ring;
  assign commit_start   = !handshake_busy && (commit_pending || commit_request || (ring_running && !cfg_valid_ring));
  assign commit_busy    = handshake_busy || commit_pending || commit_request;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_req        <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (commit_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_ring) begin
        cfg_req <= 1'b0;
      end

      if (commit_start) begin
        commit_pending <= 1'b0;
      end else if (commit_request) begin
        commit_pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring side: commit copy
  // ---------------------------------------------------------------------------

  // Effective values: 0 and counts above the maximum act as the maximum.
  logic [8:0] gate_count_effective;
  logic [6:0] coh_len_effective;

  assign gate_count_effective = (reg_gate_count == 9'd0 || reg_gate_count > 9'd256) ? 9'd256 : reg_gate_count;
  assign coh_len_effective    = (reg_coh_len == 7'd0 || reg_coh_len > 7'd64) ? 7'd64 : reg_coh_len;

  // The copy has no reset, so a ring reset in mid-handshake cannot tear the
  // value that the core is capturing.
  logic [COPY_BITS-1:0] commit_copy;

  always_ff @(posedge ring_clk) begin
    if (commit_start) begin
      commit_copy <= {gate_count_effective, coh_len_effective, reg_phase, reg_scan_start, reg_scan_step, reg_loading};
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: shadow registers
  // ---------------------------------------------------------------------------

  logic cfg_req_core;
  logic cfg_take;
  logic core_running;

  rim_sync u_sync_req (
    .clk      (clk),
    .data_in  (cfg_req),
    .data_out (cfg_req_core)
  );

  // No take while the core is held in reset, so the shadow registers without
  // a reset keep their value through it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  assign cfg_take = core_running && cfg_req_core && !cfg_ack && cfg_take_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      cfg_valid  <= 1'b0;
      cfg_landed <= 1'b0;
    end else begin
      if (cfg_take) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_core) begin
        cfg_ack <= 1'b0;
      end

      if (cfg_take) begin
        cfg_valid <= 1'b1;
      end

      cfg_landed <= cfg_take;
    end
  end

  // These shadow registers keep their value through a core reset; cfg_valid
  // qualifies them. Qualified crossing: the copy is held stable while the
  // synchronized request is high.
  always_ff @(posedge clk) begin
    if (cfg_take) begin
      {cfg_gate_count, cfg_coh_len, cfg_phase} <= commit_copy[COPY_BITS-1:48];
      cfg_loading <= commit_copy[15:0];
    end
  end

  // The scan phase unit compares its copies with these two on every cycle,
  // so they are cleared by the reset to keep that compare known before the
  // first commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_scan_start <= 16'd0;
      cfg_scan_step  <= 16'd0;
    end else if (cfg_take) begin
      {cfg_scan_start, cfg_scan_step} <= commit_copy[47:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: sticky status
  // ---------------------------------------------------------------------------

  logic dwell_refused;
  logic sample_overrun;
  logic saturated;

  // An event in the landing cycle wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_refused  <= 1'b0;
      sample_overrun <= 1'b0;
      saturated      <= 1'b0;
    end else begin
      dwell_refused  <= (dwell_refused && !cfg_take) || refused_event;
      sample_overrun <= (sample_overrun && !cfg_take) || overrun_event;
      saturated      <= (saturated && !cfg_take) || sat_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Status crossing
  // ---------------------------------------------------------------------------

  logic       status_req;
  logic       status_ack;
  logic       status_req_ring;
  logic       status_ack_core;
  logic [5:0] status_hold;

  rim_sync u_sync_status_ack (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_core)
  );

  logic status_load;

  assign status_load = core_running && !status_req && !status_ack_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  // The holding register has no reset and does not load in reset, so a core
  // reset during a capture on the ring side leaves the word stable.
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold <= {saturated, sample_overrun, dwell_refused, drain_active, dwell_open, cfg_valid};
    end
  end

  rim_sync u_sync_status_req (
    .clk      (ring_clk),
    .data_in  (status_req),
    .data_out (status_req_ring)
  );

  // The loop stops while the core is in reset, so the ring shows the reset
  // state itself from the synchronized run flag.
  logic core_running_ring;

  rim_sync u_sync_running (
    .clk      (ring_clk),
    .data_in  (core_running),
    .data_out (core_running_ring)
  );

  // Qualified crossing: status_hold is held while status_req is high.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack  <= 1'b0;
      status_word <= '0;
    end else if (!core_running_ring) begin
      status_ack  <= 1'b0;
      status_word <= '0;
    end else if (status_req_ring && !status_ack) begin
      status_ack  <= 1'b1;
      status_word <= status_hold;
    end else if (!status_req_ring) begin
      status_ack  <= 1'b0;
    end
  end

endmodule
