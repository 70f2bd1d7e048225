#!/usr/bin/env python3
# ============================================================================
# engine_miter.py
# Engine wrapper with the early reset release of mutant 16
# ============================================================================
"""Write a copy of engine_reset_proof with the engine reset of mutant 16
beside the one as written (the second stage of u_rst_engine set on the first
clk edge after core_rst_n rises) and an assertion that the gated engine clock
stays low in every cycle in which only the mutant's reset is released. A
copy without the engine clock gate stops the script."""

import argparse
import sys

GATE = "  rim_clock_gate u_clock_gate (\n"

TWIN = """\
  // Engine reset of mutant 16 and the check of the engine clock
  logic mutant_rst_n;

  // The run starts in the core reset, so every register with a reset is set.
  logic run_started = 1'b0;

  always_ff @(posedge clk) begin
    run_started <= 1'b1;
  end

  always_comb begin
    if (!run_started) begin
      start_in_reset: assume (!core_rst_n);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mutant_rst_n <= 1'b0;
    end else begin
      mutant_rst_n <= 1'b1;
    end
  end

  always_comb begin
    early_release_idle: assert (!(mutant_rst_n && !rst_engine_n) || !engine_clk);
  end

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.source).read()
    if text.count(GATE) != 1:
        print(f"engine_miter: {args.source} has no engine clock gate as expected")
        return 1
    end = text.rfind("endmodule")
    with open(args.out, "w") as handle:
        handle.write(text[:end] + TWIN + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
