// ============================================================================
// rim_demod_mem.sv
// Demodulator store: four SRAM macros, reset sweep
// ============================================================================

module rim_demod_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [7:0]   addr,
  input  logic         read,
  input  logic         write,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  output logic         sweep_done
);

  // ---------------------------------------------------------------------------
  // Reset sweep
  // ---------------------------------------------------------------------------

  logic [7:0] sweep_addr;
  logic       sweeping;

  assign sweeping = ~sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= 8'd0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  assign macro_enable = sweeping | read | write;
  assign macro_write  = sweeping | write;
  assign macro_addr   = sweeping ? sweep_addr : addr;
  assign macro_wdata  = sweeping ? 256'd0 : wdata;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    rim_sram_256x64 u_sram (
      .clk    (clk),
      .enable (macro_enable),
      .write  (macro_write),
      .addr   (macro_addr),
      .wdata  (macro_wdata[64*m+63:64*m]),
      .rdata  (macro_rdata[64*m+63:64*m])
    );
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  // Read latency: a read presented in cycle t returns its row on rdata in cycle
  // t+2, and rdata then holds that row until a later read's row replaces it.
  // A write presented in cycle t is seen by a read presented in cycle t+1.
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read & ~write & ~sweeping;
    end
  end

  rim_clock_gate u_clock_gate_read (
    .clk_in      (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .clk_out     (read_clk)
  );

  // No reset: rdata is only used two cycles after a read, when it has been loaded.
  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  // The rules hold from the first reset on. Before it sweep_done is unknown,
  // and after it sweep_done is never unknown, so the extra term only masks
  // the start of a four-state run.
  /* verilator lint_off SYNCASYNCNET */
  no_access_in_sweep: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(sweep_done))
    sweeping |-> !(read || write)
  );

  no_read_with_write: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(sweep_done))
    !(read && write)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
