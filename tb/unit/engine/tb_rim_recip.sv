// ============================================================================
// tb_rim_recip.sv
// Scan reciprocal testbench against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_rim_recip;

  localparam int MAX_VALUES  = 1 << 18;
  localparam int LATENCY     = 3;
  localparam int SHOW_ERRORS = 8;

  string       folder;
  logic [31:0] count [1];
  logic [47:0] vectors [MAX_VALUES];
  int          total;

  logic clk = 1'b0;

  always #4 clk = ~clk;

  logic signed [20:0] x;
  logic [11:0]        y;
  logic [4:0]         k;

  rim_recip #(
    .X_WIDTH (21)
  ) u_recip (
    .clk (clk),
    .x   (x),
    .y   (y),
    .k   (k)
  );

  int passed = 0;
  int failed = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/engine/vectors";
    end
    $readmemh({folder, "/recip_count.hex"}, count);
    $readmemh({folder, "/recip.hex"}, vectors);
    total = int'(count[0]);
    if (total == 0 || total > MAX_VALUES) begin
      $display("bad vector count %0d", total);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    // One value a cycle; the result of value n is checked LATENCY edges later
    x = '0;
    for (int cycle = 0; cycle < total + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        logic [47:0] want;
        want = vectors[cycle - LATENCY];
        if (y !== want[19:8] || k !== want[4:0]) begin
          failed++;
          if (failed <= SHOW_ERRORS) begin
            $display("x %h: got y %h k %0d, want y %h k %0d", want[44:24], y, k,
                     want[19:8], want[4:0]);
          end
        end else begin
          passed++;
        end
      end
      if (cycle < total) begin
        x = vectors[cycle][44:24];
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != total) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
