#!/usr/bin/env python3
# ============================================================================
# status_miter.py
# Crossing unit with the status capture of mutant 110 beside it
# ============================================================================
"""Write a copy of rim_cfg_cross with a second status capture that follows
mutant 110 (the ring side takes status_hold on every ring_clk edge while
status_req_ring is high) and an assertion that both captures agree. The two
captures share every other register, so a failure of the assertion is a
difference between the mutant and the unit as written. A copy whose status
capture does not read as expected stops the script."""

import argparse
import sys

CAPTURE = """\
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack  <= 1'b0;
      status_word <= '0;
    end else if (!core_running_ring) begin
      status_ack  <= 1'b0;
      status_word <= '0;
    end else if (status_req_ring && !status_ack) begin
      status_ack  <= 1'b1;
      status_word <= status_hold;
    end else if (!status_req_ring) begin
      status_ack  <= 1'b0;
    end
  end
"""

TWIN = """\
  // Status capture of mutant 110 and the check against the capture above
  logic       mutant_ack;
  logic [5:0] mutant_word;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mutant_ack  <= 1'b0;
      mutant_word <= '0;
    end else if (!core_running_ring) begin
      mutant_ack  <= 1'b0;
      mutant_word <= '0;
    end else if (status_req_ring && !1'b0) begin
      mutant_ack  <= 1'b1;
      mutant_word <= status_hold;
    end else if (!status_req_ring) begin
      mutant_ack  <= 1'b0;
    end
  end

  always_comb begin
    mutant_alike: assert (mutant_ack == status_ack && mutant_word == status_word);
  end

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.source).read()
    if text.count(CAPTURE) != 1:
        print(f"status_miter: {args.source} has no status capture as expected")
        return 1
    end = text.rfind("endmodule")
    if end < 0:
        print(f"status_miter: {args.source} has no endmodule")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:end] + TWIN + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
