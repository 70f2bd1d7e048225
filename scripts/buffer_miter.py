#!/usr/bin/env python3
# ============================================================================
# buffer_miter.py
# Packet buffer with the gate register of mutant 100 beside it
# ============================================================================
"""Write a copy of rim_packet_buffer with a second gate register that
follows mutant 100 (it takes gate_in on every power word but the last of a
packet) and an assertion that both registers agree while the packet is
full, which is the only time the profile output reads pkt_gate, and a cover
of a full packet with a gate other than the reset value. Both share
every other register, so a failure of the assertion is a difference between
the mutant and the unit as written.

A copy of rim_scan (--scan) without its phase rule goes beside it. The
formal reader takes no concurrent assertions, and the harness drives the
phases freely, so the rule is not part of this claim. A copy whose fill
control or phase rule does not read as expected stops the script."""

import argparse
import os
import sys

FILL = """\
      if (power_valid) begin
        if (count == 6'(HEIGHTS - 1)) begin
          count    <= 6'd0;
          full     <= 1'b1;
          pkt_gate <= gate_in;
        end else begin
          count <= count + 6'd1;
        end
      end
"""

TWIN = """\
  // Gate register of mutant 100 and the check against pkt_gate
  logic [7:0] mutant_gate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_gate <= 8'd0;
    end else if (power_valid && !(count == 6'(HEIGHTS - 1))) begin
      mutant_gate <= gate_in;
    end
  end

  always_comb begin
    mutant_alike: assert (!full || mutant_gate == pkt_gate);
    packet_reached: cover (full && pkt_gate != 8'd0);
  end

"""


PHASE_RULE = """\
  phase_held_in_scan: assert property (
    @(posedge clk) disable iff (in_reset)
    (scan_phase == PHASE_ISSUE && issue_count != 6'd0) |-> valid_local
  );
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--scan", default="rtl/rim_scan.sv")
    args = parser.parse_args()

    text = open(args.source).read()
    if text.count(FILL) != 1:
        print(f"buffer_miter: {args.source} has no fill control as expected")
        return 1
    end = text.rfind("endmodule")
    if end < 0:
        print(f"buffer_miter: {args.source} has no endmodule")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:end] + TWIN + text[end:])

    text = open(args.scan).read()
    if text.count(PHASE_RULE) != 1:
        print(f"buffer_miter: {args.scan} has no phase rule as expected")
        return 1
    with open(os.path.join(os.path.dirname(args.out), "rim_scan.sv"), "w") as handle:
        handle.write(text.replace(PHASE_RULE, ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
