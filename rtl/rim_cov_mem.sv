// ============================================================================
// rim_cov_mem.sv
// Covariance store: two banks of five macros, bank select
// ============================================================================

// A request presented in cycle t is registered at the end of t and reaches
// the macros in t+1. A read of bank b presented in t returns its row on rdata
// in t+3, and rdata holds it until a later read's row replaces it. A write
// presented in t is seen by a read presented in t+1. Bit k of bank selects
// bank k; write is only meaningful with a bank selected, and a drain write
// always writes zero. drain_view points the bank select at one bank without
// a macro access, so that the read registers take a row that its macro still
// shows; while drain_hold is high they keep their row.
module rim_cov_mem (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  input  logic [1:0]     acc_bank,
  input  logic           acc_write,
  input  logic [7:0]     acc_addr,
  input  logic [319:0]   acc_wdata,

  input  logic [1:0]     drain_bank,
  input  logic           drain_write,
  input  logic [7:0]     drain_addr,
  input  logic           drain_hold,
  input  logic [1:0]     drain_view,

  output logic [319:0]   rdata,
  output logic           sweep_done
);

  // Assertions are disabled through their own net, because lint takes rst_n
  // in a disable clause as a synchronous use of an asynchronous reset. They
  // hold from the first reset on: before it sweep_done is unknown, and after
  // it sweep_done is never unknown.
  logic in_reset;

  assign in_reset = ~rst_n;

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
  // Request select
  // ---------------------------------------------------------------------------

  logic         use_drain;
  logic         use_acc;
  logic [1:0]   request_bank;
  logic         request_write;
  logic [7:0]   request_addr;
  logic [319:0] request_wdata;

  assign use_drain = |drain_bank;
  assign use_acc   = |acc_bank;

  always_comb begin
    if (sweeping) begin
      request_bank  = 2'b11;
      request_write = 1'b1;
      request_addr  = sweep_addr;
      request_wdata = '0;
    end else if (use_drain) begin
      request_bank  = drain_bank;
      request_write = drain_write;
      request_addr  = drain_addr;
      request_wdata = '0;
    end else begin
      request_bank  = acc_bank;
      request_write = acc_write & use_acc;
      request_addr  = acc_addr;
      request_wdata = acc_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  // Slice k holds row bits 64k+63:64k in bank 0 macro k and bank 1 macro k.
  // Its request registers, select and read register sit in the channel
  // between the two macros, so each slice has its own copy of the request.
  for (genvar k = 0; k < 5; k++) begin : g_slice
    logic [1:0]  enable_q;
    logic        write_q;
    logic [7:0]  addr_q;
    logic [63:0] wdata_q;
    logic        select_q;
    logic [63:0] read_q;
    logic [63:0] rdata_bank0;
    logic [63:0] rdata_bank1;
    logic        access_clk;
    logic        read_clk;
    logic        read_edge;
    logic        read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 2'b00;
        write_q  <= 1'b0;
      end else begin
        enable_q <= request_bank;
        write_q  <= request_write;
      end
    end

    // Address and write data, clocked by requests
    rim_clock_gate u_access_gate (
      .clk_in      (clk),
      .enable      (|request_bank),
      .test_enable (test_enable),
      .clk_out     (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr_q <= 8'd0;
      end else begin
        addr_q <= request_addr;
      end
    end

    // No reset: a macro only takes wdata_q with a write, which loads it first.
    always_ff @(posedge access_clk) begin
      if (request_write) begin
        wdata_q <= request_wdata[64*k+63:64*k];
      end
    end

    rim_sram_256x64 u_bank0 (
      .clk    (clk),
      .enable (enable_q[0]),
      .write  (write_q),
      .addr   (addr_q),
      .wdata  (wdata_q),
      .rdata  (rdata_bank0)
    );

    rim_sram_256x64 u_bank1 (
      .clk    (clk),
      .enable (enable_q[1]),
      .write  (write_q),
      .addr   (addr_q),
      .wdata  (wdata_q),
      .rdata  (rdata_bank1)
    );

    // Bank select follows the bank of the last read, so the macro output
    // passes one two-input select before the read register.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q <= 1'b0;
      end else if (|drain_view) begin
        select_q <= drain_view[1];
      end else if (!write_q && (|enable_q)) begin
        select_q <= enable_q[1];
      end
    end

    // A macro output changes only at its read edge, and select_q only at a
    // read or drain_view edge, so between those edges the select already
    // shows read_q. read_q is clocked from the edge after one until the first
    // unheld edge, and through the reset value of read_pending once after
    // reset. drain_hold stays a hold multiplexer, because it comes from the
    // engines' load_ready across the block and would be late at a gate.
    assign read_edge = ((|enable_q) & ~write_q) | (|drain_view);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b1;
      end else begin
        read_pending <= read_edge | (read_pending & drain_hold);
      end
    end

    rim_clock_gate u_read_gate (
      .clk_in      (clk),
      .enable      (read_pending),
      .test_enable (test_enable),
      .clk_out     (read_clk)
    );

    // No reset: read_q is only used two cycles after a read.
    always_ff @(posedge read_clk) begin
      if (!drain_hold) begin
        read_q <= select_q ? rdata_bank1 : rdata_bank0;
      end
    end

    assign rdata[64*k+63:64*k] = read_q;

    // -------------------------------------------------------------------------
    // Latency checks on macro pins and read register
    // -------------------------------------------------------------------------

    // The read register holds the macro output of the read one edge before.
    bank0_read_one_cycle: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
      $past(g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_REN, 2) |-> read_q == $past(g_slice[k].u_bank0.u_macro.A_DOUT)
    );

    bank1_read_one_cycle: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
      $past(g_slice[k].u_bank1.u_macro.A_MEN && g_slice[k].u_bank1.u_macro.A_REN, 2) |-> read_q == $past(g_slice[k].u_bank1.u_macro.A_DOUT)
    );

    // A held register keeps its row, and takes the selected macro output at
    // the edge after the hold ends.
    hold_keeps_row: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
      $past(drain_hold) |-> read_q == $past(g_slice[k].read_q)
    );

    bank1_read_after_hold: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
      $past(drain_hold, 2) && !$past(drain_hold) && $past(g_slice[k].select_q) |-> read_q == $past(g_slice[k].u_bank1.u_macro.A_DOUT)
    );

    // Row 1 is read one edge after row 0 of the same record.
    record_stagger: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
      $past(g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_REN) |-> (g_slice[k].u_bank1.u_macro.A_MEN && g_slice[k].u_bank1.u_macro.A_REN) && g_slice[k].u_bank1.u_macro.A_ADDR == $past(g_slice[k].u_bank0.u_macro.A_ADDR)
    );

    // Row 0 of a record read from bank 0 at edge e is written by edge e+5.
    record_row0_written: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
      $past(g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_REN, 5) |->
          ($past(g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_WEN, 4) && $past(g_slice[k].u_bank0.u_macro.A_ADDR, 4) == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
       || ($past(g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_WEN, 3) && $past(g_slice[k].u_bank0.u_macro.A_ADDR, 3) == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
       || ($past(g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_WEN, 2) && $past(g_slice[k].u_bank0.u_macro.A_ADDR, 2) == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
       || ($past(g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_WEN, 1) && $past(g_slice[k].u_bank0.u_macro.A_ADDR, 1) == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
       || ((g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_WEN) && g_slice[k].u_bank0.u_macro.A_ADDR == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
    );

    // Row 1 likewise, so the record is complete in the seventh cycle of its slot.
    record_row1_written: assert property (
      @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
      $past(g_slice[k].u_bank0.u_macro.A_MEN && g_slice[k].u_bank0.u_macro.A_REN, 5) |->
          ($past(g_slice[k].u_bank1.u_macro.A_MEN && g_slice[k].u_bank1.u_macro.A_WEN, 4) && $past(g_slice[k].u_bank1.u_macro.A_ADDR, 4) == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
       || ($past(g_slice[k].u_bank1.u_macro.A_MEN && g_slice[k].u_bank1.u_macro.A_WEN, 3) && $past(g_slice[k].u_bank1.u_macro.A_ADDR, 3) == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
       || ($past(g_slice[k].u_bank1.u_macro.A_MEN && g_slice[k].u_bank1.u_macro.A_WEN, 2) && $past(g_slice[k].u_bank1.u_macro.A_ADDR, 2) == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
       || ($past(g_slice[k].u_bank1.u_macro.A_MEN && g_slice[k].u_bank1.u_macro.A_WEN, 1) && $past(g_slice[k].u_bank1.u_macro.A_ADDR, 1) == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
       || ((g_slice[k].u_bank1.u_macro.A_MEN && g_slice[k].u_bank1.u_macro.A_WEN) && g_slice[k].u_bank1.u_macro.A_ADDR == $past(g_slice[k].u_bank0.u_macro.A_ADDR, 5))
    );
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  ports_exclusive: assert property (
    @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
    !(use_acc && use_drain)
  );

  hold_without_accumulator: assert property (
    @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
    drain_hold |-> !use_acc
  );

  no_request_in_sweep: assert property (
    @(posedge clk) disable iff (in_reset || $isunknown(sweep_done))
    sweeping |-> !(use_acc || use_drain)
  );

endmodule
