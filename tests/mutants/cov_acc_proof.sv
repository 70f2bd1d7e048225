// ============================================================================
// cov_acc_proof.sv
// Accumulator outputs outside flagged records, for the mutant proofs
// ============================================================================

// The demodulator sends a z at most every 8 cycles, so no z comes within 7
// cycles of the one before. The store takes mem_wdata only in a write cycle,
// so the data is shown only then. A row 0 write that carries the record flag
// shows the flag alone, and its row 1 write and the sat_event pulse that
// follows that write are hidden, because a flagged gate is sent as 0xFFFF
// whatever its record holds.
module cov_acc_proof (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           z_request,
  input  logic [7:0]     z_gate,
  input  logic [239:0]   z_data,
  output logic [1:0]     mem_bank,
  output logic           mem_write,
  output logic [7:0]     mem_addr,
  output logic [319:0]   view_wdata,
  input  logic [319:0]   mem_rdata,
  output logic           acc_busy,
  output logic           view_sat_event
);

  // ---------------------------------------------------------------------------
  // Sample spacing
  // ---------------------------------------------------------------------------

  logic       z_valid;
  logic [6:0] z_recent;

  assign z_valid = z_request && !(|z_recent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_recent <= '0;
    end else begin
      z_recent <= {z_recent[5:0], z_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------

  logic [319:0] mem_wdata;
  logic         sat_event;

  rim_cov_acc u_cov_acc (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .z_valid     (z_valid),
    .z_gate      (z_gate),
    .z_data      (z_data),
    .mem_bank    (mem_bank),
    .mem_write   (mem_write),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata),
    .acc_busy    (acc_busy),
    .sat_event   (sat_event)
  );

  // ---------------------------------------------------------------------------
  // Flagged update
  // ---------------------------------------------------------------------------

  logic row0_write;
  logic row1_write;
  logic row0_flagged;
  logic after_row1;

  assign row0_write = mem_write && mem_bank == 2'b01;
  assign row1_write = mem_write && mem_bank == 2'b10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_flagged <= 1'b0;
      after_row1   <= 1'b0;
    end else begin
      if (row0_write) begin
        row0_flagged <= mem_wdata[312];
      end
      after_row1 <= row1_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Shown outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!mem_write) begin
      view_wdata = '0;
    end else if (row0_write && mem_wdata[312]) begin
      view_wdata = {7'd0, 1'b1, 312'd0};
    end else if (row1_write && row0_flagged) begin
      view_wdata = '0;
    end else begin
      view_wdata = mem_wdata;
    end
  end

  assign view_sat_event = sat_event && !(after_row1 && row0_flagged);

endmodule
