// ============================================================================
// cov_acc_outputs_proof.sv
// Accumulator outputs of mutant 3 against the unmutated ones
// ============================================================================

// The demodulator sends a z at most every 8 cycles. Both record adds read
// the store through their own port, and the two records read may differ only
// where the store can hold different records: the row 0 flags are equal, and
// a record whose row 0 flag is clear is equal in both rows. The claims are
// that every write keeps that relation and that sat_event differs only after
// the row 1 write of a record whose row 0 write was flagged.
module cov_acc_outputs_proof (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           z_request,
  input  logic [7:0]     z_gate,
  input  logic [239:0]   z_data,
  input  logic [319:0]   mem_rdata,
  input  logic [319:0]   mem_rdata_mutant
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
  // Accumulators
  // ---------------------------------------------------------------------------

  logic [1:0]   mem_bank;
  logic         mem_write;
  logic [7:0]   mem_addr;
  logic [319:0] mem_wdata;
  logic [319:0] mem_wdata_mutant;
  logic         acc_busy;
  logic         sat_event;
  logic         sat_event_mutant;

  rim_cov_acc u_cov_acc (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .z_valid          (z_valid),
    .z_gate           (z_gate),
    .z_data           (z_data),
    .mem_bank         (mem_bank),
    .mem_write        (mem_write),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata),
    .acc_busy         (acc_busy),
    .sat_event        (sat_event),
    .mem_rdata_mutant (mem_rdata_mutant),
    .mem_wdata_mutant (mem_wdata_mutant),
    .sat_event_mutant (sat_event_mutant)
  );

  // ---------------------------------------------------------------------------
  // Record reads
  // ---------------------------------------------------------------------------

  // The row 0 add comes three cycles after the row 0 read request, and the
  // row 1 add one cycle after that.
  logic       row0_read;
  logic [2:0] row0_read_delay;
  logic       row0_add;
  logic       row1_add;
  logic       read_flagged;

  assign row0_read = !mem_write && mem_bank == 2'b01;
  assign row0_add  = row0_read_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_read_delay <= '0;
      row1_add        <= 1'b0;
    end else begin
      row0_read_delay <= {row0_read_delay[1:0], row0_read};
      row1_add        <= row0_add;
    end
  end

  always_ff @(posedge clk) begin
    if (row0_add) begin
      read_flagged <= mem_rdata[312];
    end
  end

  always_comb begin
    if (rst_n && row0_add) begin
      row0_flag_equal: assume (mem_rdata_mutant[312] == mem_rdata[312]);
      row0_read_equal: assume (mem_rdata[312] || mem_rdata_mutant == mem_rdata);
    end
    if (rst_n && row1_add) begin
      row1_read_equal: assume (read_flagged || mem_rdata_mutant == mem_rdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Record writes and sat_event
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

  always_comb begin
    if (rst_n && row0_write) begin
      row0_flag_kept: assert (mem_wdata_mutant[312] == mem_wdata[312]);
      row0_write_kept: assert (mem_wdata[312] || mem_wdata_mutant == mem_wdata);
    end
    if (rst_n && row1_write) begin
      row1_write_kept: assert (row0_flagged || mem_wdata_mutant == mem_wdata);
    end
    if (rst_n) begin
      sat_event_kept: assert (sat_event_mutant == sat_event || (after_row1 && row0_flagged));
    end
  end

endmodule
