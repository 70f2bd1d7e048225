// ============================================================================
// rim_latency_check.sv
// Bank read and record update latency checks, one slice
// ============================================================================

// Ports are the pins of one slice's two macros and the value of its read
// register, so the checker can be connected to the RTL or to a netlist.
module rim_latency_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bank0_men,
  input  logic        bank0_wen,
  input  logic        bank0_ren,
  input  logic [7:0]  bank0_addr,
  input  logic [63:0] bank0_dout,

  input  logic        bank1_men,
  input  logic        bank1_wen,
  input  logic        bank1_ren,
  input  logic [7:0]  bank1_addr,
  input  logic [63:0] bank1_dout,

  input  logic [63:0] read_register
);

  logic in_reset;
  logic read0;
  logic read1;
  logic write0;
  logic write1;

  assign in_reset = ~rst_n;
  assign read0    = bank0_men & bank0_ren;
  assign read1    = bank1_men & bank1_ren;
  assign write0   = bank0_men & bank0_wen;
  assign write1   = bank1_men & bank1_wen;

  // ---------------------------------------------------------------------------
  // Bank read in one cycle, bank select included
  // ---------------------------------------------------------------------------

  bank0_read_one_cycle: assert property (
    @(posedge clk) disable iff (in_reset)
    $past(read0, 2) |-> read_register == $past(bank0_dout)
  );

  bank1_read_one_cycle: assert property (
    @(posedge clk) disable iff (in_reset)
    $past(read1, 2) |-> read_register == $past(bank1_dout)
  );

  // ---------------------------------------------------------------------------
  // Record update within seven cycles of its slot
  // ---------------------------------------------------------------------------

  record_stagger: assert property (
    @(posedge clk) disable iff (in_reset)
    $past(read0) |-> read1 && bank1_addr == $past(bank0_addr)
  );

  record_row0_written: assert property (
    @(posedge clk) disable iff (in_reset)
    $past(read0, 5) |->
        ($past(write0, 4) && $past(bank0_addr, 4) == $past(bank0_addr, 5))
     || ($past(write0, 3) && $past(bank0_addr, 3) == $past(bank0_addr, 5))
     || ($past(write0, 2) && $past(bank0_addr, 2) == $past(bank0_addr, 5))
     || ($past(write0, 1) && $past(bank0_addr, 1) == $past(bank0_addr, 5))
     || (write0 && bank0_addr == $past(bank0_addr, 5))
  );

  record_row1_written: assert property (
    @(posedge clk) disable iff (in_reset)
    $past(read0, 5) |->
        ($past(write1, 4) && $past(bank1_addr, 4) == $past(bank0_addr, 5))
     || ($past(write1, 3) && $past(bank1_addr, 3) == $past(bank0_addr, 5))
     || ($past(write1, 2) && $past(bank1_addr, 2) == $past(bank0_addr, 5))
     || ($past(write1, 1) && $past(bank1_addr, 1) == $past(bank0_addr, 5))
     || (write1 && bank1_addr == $past(bank0_addr, 5))
  );

endmodule
