#!/usr/bin/env python3
# ============================================================================
# cov_acc_miter.py
# Accumulator with the clamp of mutant 3 tracked to the record add
# ============================================================================
"""Write a copy of rim_cov_acc with a one-bit delay line beside each lane
that carries the condition of the negative pair-term clamp, which mutant 3
removes, to the record add, and assertions that a term read by the add with
that condition set comes with a diagonal flag of row 0 in the same update.
The row 1 add comes one cycle after the row 0 add, so its claim is on the
row 0 diagonal flags of the cycle before. A further assertion holds every
lane sum below 2^49 before it is cut to 50 bits. The slot rule of the
accumulator is kept, as an immediate assertion.

Beside it goes a copy of rim_cov_mult whose square is constrained against
the operand register of the cycle before by the ranges that the exhaustive
run of tests/mutants/cov_mult_range.sv checks, so that the proof can cut the
square. A copy whose clamp, slot rule, add or square does not read as
expected stops the script."""

import argparse
import os
import sys

CLAMP = "      end else if (sum_high[lane][32] && !(&sum_high[lane][31:23])) begin\n"

# The formal reader takes no concurrent assertions, so the slot rule is
# written as an immediate one.
SPACING = """\
  z_spacing: assert property (
    @(posedge clk) disable iff (in_reset)
    z_valid |-> !(|phase[6:0])
  );
"""

SPACING_NOW = """\
  always_comb begin
    if (!in_reset) begin
      z_spacing: assert (!z_valid || !(|phase[6:0]));
    end
  end
"""

ADDEND = """\
      if (add_row1 && j < ROW0 - 1) begin
        addend[j] = delay_term[lane_of(ROW0+j)][stage_of(ROW0+j)];
      end else if (j < 5) begin
        addend[j] = diagonal[j];
      end else begin
        addend[j] = delay_term[lane_of(j)][stage_of(j)];
      end
"""

SQUARE = """\
  always_ff @(posedge clk) begin
    square <= operand_wide * operand_wide;
  end
"""

# Each range holds for every value of operand_q in the exhaustive run. The
# first cycle is left free, because the square register has no reset and
# holds no square of a known operand yet.
RANGE = """\
  // ---------------------------------------------------------------------------
  // Square range
  // ---------------------------------------------------------------------------
  logic signed [24:0] operand_before;
  logic               square_loaded = 1'b0;

  always_ff @(posedge clk) begin
    operand_before <= operand_q;
    square_loaded  <= 1'b1;
  end

  localparam logic [48:0]        SQUARE_MOST      = 49'd1 << 48;
  localparam logic [48:0]        NEAR_MOST        = SQUARE_MOST - (49'd1 << 17);
  localparam logic [48:0]        COMPONENT_SQUARE = 49'd1 << 46;
  localparam logic signed [24:0] OPERAND_MIN      = {1'b1, 24'd0};
  localparam logic signed [24:0] COMPONENT        = 25'sd8388608;

  always_comb begin
    if (square_loaded) begin
      square_most: assume (square <= SQUARE_MOST);
      square_near_most: assume (square < NEAR_MOST || operand_before == OPERAND_MIN);
      square_component_most: assume (operand_before < -COMPONENT || operand_before > COMPONENT
                                     || square <= COMPONENT_SQUARE);
      square_component_least: assume ((operand_before != -COMPONENT && operand_before != COMPONENT)
                                      || square >= COMPONENT_SQUARE);
    end
  end

"""

CHECKS = """\
  // ---------------------------------------------------------------------------
  // Negative pair-term clamp of mutant 3
  // ---------------------------------------------------------------------------
  logic negative [LANES][DELAY];
  logic negative_shift [LANES][1:DELAY-1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int stage = 1; stage < DELAY; stage++) begin
        negative_shift[lane][stage] <= negative[lane][stage-1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      negative[lane][0] = !(!sum_high[lane][32] && (|sum_high[lane][31:23]))
                          && sum_high[lane][32] && !(&sum_high[lane][31:23]);
      for (int stage = 1; stage < DELAY; stage++) begin
        negative[lane][stage] = negative_shift[lane][stage];
      end
    end
  end

  // Negative clamps among the terms that the add reads
  logic row0_negative;
  logic row1_negative;
  logic row0_diagonal;
  logic row0_diagonal_q;

  always_comb begin
    row0_negative = 1'b0;
    row1_negative = 1'b0;
    for (int j = 5; j < ROW0; j++) begin
      row0_negative = row0_negative | negative[lane_of(j)][stage_of(j)];
    end
    for (int j = 0; j < ROW0 - 1; j++) begin
      row1_negative = row1_negative | negative[lane_of(ROW0+j)][stage_of(ROW0+j)];
    end
    row0_diagonal = 1'b0;
    for (int k = 0; k < 5; k++) begin
      row0_diagonal = row0_diagonal | diagonal_flag[k];
    end
  end

  always_ff @(posedge clk) begin
    row0_diagonal_q <= row0_diagonal;
  end

  // The run starts in the accumulator reset.
  logic run_started = 1'b0;

  always_ff @(posedge clk) begin
    run_started <= 1'b1;
  end

  always_comb begin
    if (!run_started) begin
      start_in_reset: assume (!rst_n);
    end
  end

  // Lane sums in range while a z is summed
  logic [51:0] lane_exact [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_exact[lane] = 52'(square[lane][0]) + 52'(square[lane][1]) + 52'(rounding[lane])
                       - 52'(held_m[lane]) - 52'(held_n[lane]);
    end
    if (rst_n && (|phase[9:2])) begin
      lane_0_in_range: assert ($signed(lane_exact[0]) < 52'sh2000000000000);
      lane_1_in_range: assert ($signed(lane_exact[1]) < 52'sh2000000000000);
      lane_2_in_range: assert ($signed(lane_exact[2]) < 52'sh2000000000000);
    end
  end

  always_comb begin
    if (rst_n) begin
      row0_clamp_flagged: assert (!(phase[9] && row0_negative) || row0_diagonal);
      row1_clamp_flagged: assert (!(phase[10] && row1_negative) || row0_diagonal_q);
    end
  end

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--squarer", default="rtl/rim_cov_mult.sv")
    args = parser.parse_args()

    text = open(args.source).read()
    for piece in (CLAMP, SPACING, ADDEND):
        if text.count(piece) != 1:
            print(f"cov_acc_miter: {args.source} lacks, or repeats, '{piece.splitlines()[0].strip()}'")
            return 1
    text = text.replace(SPACING, SPACING_NOW)
    end = text.rfind("endmodule")
    if end < 0:
        print(f"cov_acc_miter: {args.source} has no endmodule")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:end] + CHECKS + text[end:])

    squarer = open(args.squarer).read()
    end = squarer.rfind("endmodule")
    if squarer.count(SQUARE) != 1 or end < 0:
        print(f"cov_acc_miter: {args.squarer} lacks, or repeats, the square register")
        return 1
    with open(os.path.join(os.path.dirname(args.out), "rim_cov_mult.sv"), "w") as handle:
        handle.write(squarer[:end] + RANGE + squarer[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
