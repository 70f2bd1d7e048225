// ============================================================================
// cov_mult_range.sv
// Range of the covariance square over every operand
// ============================================================================

// The operand register is loaded with each of its 2^25 values in turn, and
// the square two edges later is checked against the ranges that the
// accumulator proof assumes. Values up to 2^24 - 2 are formed as a sum,
// 2^24 - 1 only as a difference.
module cov_mult_range;

  localparam longint OPERANDS   = 64'd1 << 25;
  localparam longint SQUARE_MAX = 64'd1 << 48;
  localparam longint NEAR_MAX   = SQUARE_MAX - (64'd1 << 17);
  localparam longint DIAGONAL   = 64'd1 << 46;

  logic               clk = 1'b0;
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic               subtract;
  logic        [48:0] square;

  rim_cov_mult u_mult (
    .clk      (clk),
    .x        (x),
    .y        (y),
    .subtract (subtract),
    .square   (square)
  );

  // ---------------------------------------------------------------------------
  // Operand for step n
  // ---------------------------------------------------------------------------

  function automatic longint operand_of(longint n);
    return n - (64'd1 << 24);
  endfunction

  task automatic drive(longint n);
    longint value;
    value = operand_of(n);
    if (value == (64'd1 << 24) - 1) begin
      x        = 24'sh7FFFFF;
      y        = 24'sh800000;
      subtract = 1'b1;
    end else begin
      x        = 24'(value >>> 1);
      y        = 24'(value - (value >>> 1));
      subtract = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  longint checked   = 0;
  int     failed    = 0;
  int     register  = 0;
  int     bound     = 0;
  int     near      = 0;
  int     diagonal  = 0;

  task automatic check(longint value, longint result);
    longint magnitude;
    magnitude = (value < 0) ? -value : value;
    if (result > SQUARE_MAX) begin
      bound++;
    end
    if (result >= NEAR_MAX && value != -(64'd1 << 24)) begin
      near++;
    end
    if (magnitude <= (64'd1 << 23) && result > DIAGONAL) begin
      diagonal++;
    end
    if (magnitude == (64'd1 << 23) && result < DIAGONAL) begin
      diagonal++;
    end
    checked++;
  endtask

  task automatic report(string claim, int count);
    if (count != 0) begin
      $display("FAIL %s: %0d operands", claim, count);
      failed++;
    end else begin
      $display("PASS %s", claim);
    end
  endtask

  // Each edge loads the operand register with step n and the square
  // register with the square of step n - 1.
  initial begin
    for (longint n = 0; n <= OPERANDS; n++) begin
      if (n < OPERANDS) begin
        drive(n);
      end
      clk = 1'b1;
      #1;
      if (n < OPERANDS && 64'(u_mult.operand_q) != operand_of(n)) begin
        register++;
      end
      if (n >= 1) begin
        check(operand_of(n - 1), 64'(square));
      end
      clk = 1'b0;
      #1;
    end

    report("operand register takes every value", register);
    report("square at most 2^48", bound);
    report("square from 2^48 - 2^17 only for operand -2^24", near);
    report("square at most 2^46 for operands -2^23 to 2^23, exactly 2^46 at both ends", diagonal);
    if (checked != OPERANDS) begin
      $display("FAIL %0d squares checked, expected %0d", checked, OPERANDS);
      failed++;
    end
    $display("%0d operands, %0d passed, %0d failed", checked, 5 - failed, failed);
    $finish;
  end

endmodule
