// ============================================================================
// rim_top.sv
// Range-imaging processor top level
// ============================================================================

module rim_top #(
  parameter int NUM_ENGINES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [7:0]  smp_gate,
  input  logic [2:0]  smp_carrier,
  input  logic        dwell_start,
  input  logic        dwell_end,

  output logic [63:0] prof_tdata,
  output logic        prof_tvalid,
  output logic        prof_tlast,
  output logic [7:0]  prof_tuser,
  input  logic        prof_tready,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Chains are stitched after placement; the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_core_rst_n;

  rim_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // Each unit releases from its own second stage, placed with the unit, so
  // that the recovery paths stay local. Every stage is two flops deep from
  // core_rst_n, so all units leave reset in the same cycle.
  logic                   rst_cfg_n;
  logic                   rst_smp_n;
  logic                   rst_demod_n;
  logic                   rst_cov_n;
  logic                   rst_drain_n;
  logic                   rst_prof_n;
  logic                   rst_phase_n;
  logic [NUM_ENGINES-1:0] rst_engine_n;

  rim_reset_sync u_rst_cfg (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_n)
  );

  rim_reset_sync u_rst_smp (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_smp_n)
  );

  rim_reset_sync u_rst_demod (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_demod_n)
  );

  rim_reset_sync u_rst_cov (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cov_n)
  );

  rim_reset_sync u_rst_drain (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_drain_n)
  );

  rim_reset_sync u_rst_prof (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_prof_n)
  );

  rim_reset_sync u_rst_phase (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_phase_n)
  );

  for (genvar n = 0; n < NUM_ENGINES; n++) begin : g_engine_reset
    rim_reset_sync u_rst_engine (
      .clk       (clk),
      .rst_in_n  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_out_n (rst_engine_n[n])
    );
  end

  rim_reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register ring and configuration
  // ---------------------------------------------------------------------------

  logic [8:0]  reg_gate_count;
  logic [6:0]  reg_coh_len;
  logic [79:0] reg_phase;
  logic [15:0] reg_scan_start;
  logic [15:0] reg_scan_step;
  logic [15:0] reg_loading;
  logic        commit_request;
  logic        commit_busy;
  logic [5:0]  status_word;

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

  logic        cfg_take_ok;
  logic        dwell_open;
  logic        drain_active;
  logic        refused_event;
  logic        overrun_event;
  logic        sat_event;
  logic [8:0]  cfg_gate_count;
  logic [6:0]  cfg_coh_len;
  logic [79:0] cfg_phase;
  logic [15:0] cfg_scan_start;
  logic [15:0] cfg_scan_step;
  logic [15:0] cfg_loading;
  logic        cfg_valid;
  // The sticky status bits clear inside u_cfg, so no unit here reads
  // cfg_landed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        cfg_landed;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .rst_n          (rst_cfg_n),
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
  // Sample input and demodulator
  // ---------------------------------------------------------------------------

  logic               dwell_start_q;
  logic               dwell_end_q;
  logic               dwell_start_accept;
  logic               s_valid;
  logic signed [15:0] s_i;
  logic signed [15:0] s_q;
  logic [7:0]         s_gate;
  logic [2:0]         s_carrier;

  rim_sample_in u_smp (
    .clk                (clk),
    .rst_n              (rst_smp_n),
    .test_enable        (scan_en),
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

  logic [7:0]   demod_mem_addr;
  logic         demod_mem_read;
  logic         demod_mem_write;
  logic [255:0] demod_mem_wdata;
  logic [255:0] demod_mem_rdata;
  logic         demod_sweep_done;
  logic         z_valid;
  logic [7:0]   z_gate;
  logic [239:0] z_data;
  logic         demod_busy;

  rim_demod u_demod (
    .clk                (clk),
    .rst_n              (rst_demod_n),
    .test_enable        (scan_en),
    .cfg_gate_count     (cfg_gate_count),
    .cfg_coh_len        (cfg_coh_len),
    .cfg_phase          (cfg_phase),
    .dwell_start_accept (dwell_start_accept),
    .s_valid            (s_valid),
    .s_i                (s_i),
    .s_q                (s_q),
    .s_gate             (s_gate),
    .s_carrier          (s_carrier),
    .mem_addr           (demod_mem_addr),
    .mem_read           (demod_mem_read),
    .mem_write          (demod_mem_write),
    .mem_wdata          (demod_mem_wdata),
    .mem_rdata          (demod_mem_rdata),
    .z_valid            (z_valid),
    .z_gate             (z_gate),
    .z_data             (z_data),
    .demod_busy         (demod_busy)
  );

  rim_demod_mem u_demod_mem (
    .clk         (clk),
    .rst_n       (rst_demod_n),
    .test_enable (scan_en),
    .addr        (demod_mem_addr),
    .read        (demod_mem_read),
    .write       (demod_mem_write),
    .wdata       (demod_mem_wdata),
    .rdata       (demod_mem_rdata),
    .sweep_done  (demod_sweep_done)
  );

  // ---------------------------------------------------------------------------
  // Covariance accumulator and store
  // ---------------------------------------------------------------------------

  logic [1:0]   acc_mem_bank;
  logic         acc_mem_write;
  logic [7:0]   acc_mem_addr;
  logic [319:0] acc_mem_wdata;
  logic [1:0]   drain_mem_bank;
  logic         drain_mem_write;
  logic [7:0]   drain_mem_addr;
  logic         drain_mem_hold;
  logic [1:0]   drain_mem_view;
  logic [319:0] cov_mem_rdata;
  logic         cov_sweep_done;
  logic         acc_busy;

  rim_cov_acc u_cov_acc (
    .clk         (clk),
    .rst_n       (rst_cov_n),
    .test_enable (scan_en),
    .z_valid     (z_valid),
    .z_gate      (z_gate),
    .z_data      (z_data),
    .mem_bank    (acc_mem_bank),
    .mem_write   (acc_mem_write),
    .mem_addr    (acc_mem_addr),
    .mem_wdata   (acc_mem_wdata),
    .mem_rdata   (cov_mem_rdata),
    .acc_busy    (acc_busy),
    .sat_event   (sat_event)
  );

  rim_cov_mem u_cov_mem (
    .clk         (clk),
    .rst_n       (rst_cov_n),
    .test_enable (scan_en),
    .acc_bank    (acc_mem_bank),
    .acc_write   (acc_mem_write),
    .acc_addr    (acc_mem_addr),
    .acc_wdata   (acc_mem_wdata),
    .drain_bank  (drain_mem_bank),
    .drain_write (drain_mem_write),
    .drain_addr  (drain_mem_addr),
    .drain_hold  (drain_mem_hold),
    .drain_view  (drain_mem_view),
    .rdata       (cov_mem_rdata),
    .sweep_done  (cov_sweep_done)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and drain
  // ---------------------------------------------------------------------------

  logic                   profile_done;
  logic [8:0]             prof_gate_count;
  logic [NUM_ENGINES-1:0] load_ready;
  logic [NUM_ENGINES-1:0] eng_wake;
  logic [319:0]           drain_data;
  logic                   drain_row;
  logic [7:0]             drain_gate;
  logic [NUM_ENGINES-1:0] drain_load;

  rim_drain #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_drain (
    .clk                (clk),
    .rst_n              (rst_drain_n),
    .demod_sweep_done   (demod_sweep_done),
    .cov_sweep_done     (cov_sweep_done),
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
    .mem_bank           (drain_mem_bank),
    .mem_write          (drain_mem_write),
    .mem_addr           (drain_mem_addr),
    .mem_hold           (drain_mem_hold),
    .mem_view           (drain_mem_view),
    .mem_rdata          (cov_mem_rdata),
    .drain_data         (drain_data),
    .drain_row          (drain_row),
    .drain_gate         (drain_gate),
    .drain_load         (drain_load),
    .eng_wake           (eng_wake)
  );

  // ---------------------------------------------------------------------------
  // Scan phases shared by the engines
  // ---------------------------------------------------------------------------

  logic                   phase_valid;
  logic [5:0]             phase_height;
  logic signed [11:0]     phase_cosine [4];
  logic signed [11:0]     phase_sine [4];
  logic [NUM_ENGINES-1:0] engine_busy;

  // The drain wakes an engine only in its drain state, six cycles or more
  // after the fetch of the gate began there, so drain_active gives the phase
  // pipeline the three cycles of lead that its window needs.
  rim_scan_phase u_scan_phase (
    .clk            (clk),
    .rst_n          (rst_phase_n),
    .test_enable    (scan_en),
    .scan_window    (drain_active),
    .engine_busy    (|engine_busy),
    .cfg_scan_start (cfg_scan_start),
    .cfg_scan_step  (cfg_scan_step),
    .phase_valid    (phase_valid),
    .phase_height   (phase_height),
    .phase_cosine   (phase_cosine),
    .phase_sine     (phase_sine)
  );

  // ---------------------------------------------------------------------------
  // Gate engines
  // ---------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0]    pkt_ready;
  logic [NUM_ENGINES*8-1:0]  pkt_gate;
  logic [NUM_ENGINES-1:0]    pkt_valid;
  logic [NUM_ENGINES*64-1:0] pkt_data;
  logic [NUM_ENGINES-1:0]    pkt_last;
  logic [NUM_ENGINES-1:0]    pkt_take;

  for (genvar n = 0; n < NUM_ENGINES; n++) begin : g_engine
    logic engine_clk;

    // The enable is formed on the ungated clock, so the drain's load enable
    // wakes the engine in time for its first load edge.
    rim_clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (eng_wake[n] | engine_busy[n]),
      .test_enable (scan_en),
      .clk_out     (engine_clk)
    );

    rim_engine u_engine (
      .clk          (engine_clk),
      .rst_n        (rst_engine_n[n]),
      .test_enable  (scan_en),
      .drain_data   (drain_data),
      .drain_row    (drain_row),
      .drain_gate   (drain_gate),
      .drain_load   (drain_load[n]),
      .cfg_loading  (cfg_loading),
      .phase_valid  (phase_valid),
      .phase_height (phase_height),
      .phase_cosine (phase_cosine),
      .phase_sine   (phase_sine),
      .load_ready   (load_ready[n]),
      .busy         (engine_busy[n]),
      .pkt_ready    (pkt_ready[n]),
      .pkt_gate     (pkt_gate[8*n +: 8]),
      .pkt_valid    (pkt_valid[n]),
      .pkt_data     (pkt_data[64*n +: 64]),
      .pkt_last     (pkt_last[n]),
      .pkt_take     (pkt_take[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Profile output
  // ---------------------------------------------------------------------------

  rim_prof_out #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_prof (
    .clk             (clk),
    .rst_n           (rst_prof_n),
    .test_enable     (scan_en),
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

endmodule
