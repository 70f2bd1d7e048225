// ============================================================================
// gate_latency_check.sv
// Bank read and record update latency, one slice
// ============================================================================

// The rules are those of the covariance store's own latency checker. The
// pins are read at the falling edge, where a netlist with no delays has
// settled, so the sample taken after rising edge e-1 is what edge e sees.
module gate_latency_check (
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

  input  logic [63:0] read_register,

  output int          checked [5],
  output int          wrong   [5]
);

  localparam int RULES = 5;
  localparam int DEPTH = 6;

  localparam int BANK0_READ = 0;
  localparam int BANK1_READ = 1;
  localparam int STAGGER    = 2;
  localparam int ROW0_WRITE = 3;
  localparam int ROW1_WRITE = 4;

  typedef struct {
    logic        live;
    logic        read0;
    logic        read1;
    logic        write0;
    logic        write1;
    logic [7:0]  addr0;
    logic [7:0]  addr1;
    logic [63:0] dout0;
    logic [63:0] dout1;
    logic [63:0] register;
  } edge_t;

  // history[j] is what rising edge e-j saw, e being the next edge
  edge_t history [DEPTH];

  initial begin
    for (int rule = 0; rule < RULES; rule++) begin
      checked[rule] = 0;
      wrong[rule]   = 0;
    end
    for (int j = 0; j < DEPTH; j++)
      history[j].live = 1'b0;
  end

  function automatic bit row_written(input int bank, input logic [7:0] addr);
    for (int j = 0; j < DEPTH - 1; j++) begin
      if (bank == 0 && history[j].write0 === 1'b1 && history[j].addr0 === addr)
        return 1'b1;
      if (bank == 1 && history[j].write1 === 1'b1 && history[j].addr1 === addr)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic judge(input int rule, input bit ok, input string what);
    checked[rule]++;
    if (!ok) begin
      if (wrong[rule]++ < 3)
        $display("%m: %s at %0t", what, $time);
    end
  endtask

  always @(negedge clk) begin
    for (int j = DEPTH - 1; j > 0; j--)
      history[j] = history[j - 1];
    history[0].live     = rst_n === 1'b1;
    history[0].read0    = bank0_men & bank0_ren;
    history[0].read1    = bank1_men & bank1_ren;
    history[0].write0   = bank0_men & bank0_wen;
    history[0].write1   = bank1_men & bank1_wen;
    history[0].addr0    = bank0_addr;
    history[0].addr1    = bank1_addr;
    history[0].dout0    = bank0_dout;
    history[0].dout1    = bank1_dout;
    history[0].register = read_register;

    // bank read in one cycle, bank select included
    if (all_live(3) && history[2].read0 === 1'b1)
      judge(BANK0_READ, !$isunknown(history[1].dout0) && history[0].register === history[1].dout0,
            $sformatf("bank 0 read of row %0d: read register %h, macro gave %h", history[2].addr0,
                      history[0].register, history[1].dout0));
    if (all_live(3) && history[2].read1 === 1'b1)
      judge(BANK1_READ, !$isunknown(history[1].dout1) && history[0].register === history[1].dout1,
            $sformatf("bank 1 read of row %0d: read register %h, macro gave %h", history[2].addr1,
                      history[0].register, history[1].dout1));

    // row 1 read one edge after row 0, then both rows written within five
    if (all_live(2) && history[1].read0 === 1'b1)
      judge(STAGGER, history[0].read1 === 1'b1 && history[0].addr1 === history[1].addr0,
            $sformatf("row 0 read of %0d not followed by row 1", history[1].addr0));
    if (all_live(6) && history[5].read0 === 1'b1) begin
      judge(ROW0_WRITE, row_written(0, history[5].addr0),
            $sformatf("row 0 of %0d not written within five edges of its read", history[5].addr0));
      judge(ROW1_WRITE, row_written(1, history[5].addr0),
            $sformatf("row 1 of %0d not written within five edges of its read", history[5].addr0));
    end
  end

  function automatic bit all_live(input int count);
    for (int j = 0; j < count; j++)
      if (history[j].live !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

endmodule
