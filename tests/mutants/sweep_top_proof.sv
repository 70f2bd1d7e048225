// ============================================================================
// sweep_top_proof.sv
// Block with the sweep of mutant 107, from the chip reset
// ============================================================================

// Every pin is free. The run starts with rst_n low up to the first clk edge,
// so the core reset and every synchronizer behind it are set.
module sweep_top_proof (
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  rim_top u_top (.*);

  logic run_started = 1'b0;

  always_ff @(posedge clk) begin
    run_started <= 1'b1;
  end

  always_comb begin
    if (!run_started) begin
      start_in_reset: assume (!rst_n);
    end
  end

endmodule
