// ============================================================================
// gate_cell_compare_tb.sv
// Every input sequence of five steps through the gating cell
// ============================================================================

`timescale 1ns/10ps

module gate_cell_compare_tb;

  logic gate;
  logic test;
  logic clock;
  wire  gated;

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated),
    .GATE (gate),
    .SCE  (test),
    .CLK  (clock)
  );

  localparam int STEPS = 5;

  // The enable moves only while the clock holds still, so that no setup or
  // hold window of the kit's model is met and its notifier stays quiet.
  initial begin
    logic [STEPS*3-1:0] sequence_bits;
    logic [63:0]        trace;
    int                 count;

    count = 0;
    trace = '0;
    for (int sequence_index = 0; sequence_index < (1 << (STEPS * 3)); sequence_index++) begin
      sequence_bits = (STEPS * 3)'(sequence_index);

      clock = 1'b0;
      gate  = 1'b0;
      test  = 1'b0;
      #2;

      for (int step = 0; step < STEPS; step++) begin
        {clock, gate, test} = {clock, sequence_bits[3*step +: 2]};
        #1;
        clock = sequence_bits[3*step + 2];
        #1;
        trace = {trace[62:0], gated === 1'b1};
        if (gated !== 1'b0 && gated !== 1'b1) begin
          $display("GATED UNKNOWN at sequence %0d step %0d", sequence_index, step);
        end
        count++;
        if (count % 64 == 0) begin
          $display("TRACE %016h", trace);
        end
      end
    end
    $display("TRACE %016h", trace);
    $display("STEPS %0d", count);
    $finish;
  end

endmodule
