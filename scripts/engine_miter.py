#!/usr/bin/env python3
# ============================================================================
# engine_miter.py
# Engine wrapper with the early reset release of mutant 15
# ============================================================================
"""Write a copy of engine_reset_proof with the engine reset of mutant 15
beside the one as written, and the checks that compare them. The mutant's
synchronizer is rim_reset_sync with the table's rows of the mutant written
into it, renamed rim_reset_sync_mutant and appended to the copy. A copy of
the scan without its concurrent assertion, which the formal reader does not
take, is written beside the wrapper. A wrapper without the engine clock
gate, a synchronizer line that does not read as the table expects, or a
scan that keeps a formal statement after the cut stops the script."""

import argparse
import os
import re
import sys

from top_cut import strip_comments, without_assertions

GATE = "  rim_clock_gate u_clock_gate (\n"

TWIN = """\
  // Engine reset of mutant 15
  logic mutant_rst_n;

  rim_reset_sync_mutant #(.MUTANT(1'b1)) u_rst_mutant (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (mutant_rst_n)
  );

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

  // Edges of clk since core_rst_n rose, counted up to 2
  logic [1:0] release_edges;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_edges <= 2'd0;
    end else if (release_edges != 2'd2) begin
      release_edges <= release_edges + 2'd1;
    end
  end

  // An engine clock edge samples both resets as the engine's registers do, so
  // it is set by an edge that ends a cycle in which only the mutant's reset
  // is released, which the check on engine_clk alone does not see.
  logic early_edge = 1'b0;

  always_ff @(posedge engine_clk) begin
    if (mutant_rst_n && !rst_engine_n) begin
      early_edge <= 1'b1;
    end
  end

  // Both synchronizers in mode shift
  logic shift_rst_n;
  logic shift_mutant_rst_n;

  rim_reset_sync u_shift_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b1),
    .rst_out_n (shift_rst_n)
  );

  rim_reset_sync_mutant #(.MUTANT(1'b1)) u_shift_mutant (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b1),
    .rst_out_n (shift_mutant_rst_n)
  );

  // Checks
  always_comb begin
    early_release_idle: assert (!(mutant_rst_n && !rst_engine_n) || !engine_clk);
    release_order: assert (mutant_rst_n || !rst_engine_n);
    release_window: assert ((mutant_rst_n != rst_engine_n) == (release_edges == 2'd1));
    no_early_edge: assert (!early_edge);
    shift_raw_pin: assert (shift_rst_n == core_rst_n && shift_mutant_rst_n == core_rst_n);
  end

"""


def mutant_sync(table, sync, number):
    lines = open(sync).read().split("\n")
    found = 0
    for row in open(table).read().split("\n"):
        if not row or row.startswith("#"):
            continue
        fields = row.split("\t")
        if len(fields) != 5:
            raise ValueError(f"unreadable row '{row}'")
        if fields[0] != number or fields[1] != sync:
            continue
        index = int(fields[2]) - 1
        if not 0 <= index < len(lines) or lines[index] != fields[3]:
            raise ValueError(f"{sync}:{fields[2]} does not read '{fields[3]}'")
        lines[index] = fields[4]
        found += 1
    if not found:
        raise ValueError(f"no row of {number} for {sync}")
    text = "\n".join(lines)
    text, count = re.subn(r"\bmodule rim_reset_sync\b", "module rim_reset_sync_mutant", text)
    if count != 1 or "MUTANT" not in text:
        raise ValueError(f"{sync} with the rows of {number} has no MUTANT parameter")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--table", default="tests/mutants/unit_edits.tsv")
    parser.add_argument("--sync", default="rtl/rim_reset_sync.sv")
    parser.add_argument("--mutant", default="15")
    parser.add_argument("--scan", default="rtl/rim_scan.sv")
    args = parser.parse_args()

    text = open(args.source).read()
    if text.count(GATE) != 1:
        print(f"engine_miter: {args.source} has no engine clock gate as expected")
        return 1
    try:
        sync = mutant_sync(args.table, args.sync, args.mutant)
    except ValueError as error:
        print(f"engine_miter: {error}")
        return 1
    scan = without_assertions(open(args.scan).read())
    if scan is None or re.search(r"\b(assert|assume|property)\b", strip_comments(scan)):
        print(f"engine_miter: {args.scan} keeps a formal statement after the cut")
        return 1
    end = text.rfind("endmodule")
    with open(args.out, "w") as handle:
        handle.write(text[:end] + TWIN + text[end:] + "\n" + sync)
    with open(os.path.join(os.path.dirname(args.out), "rim_scan.sv"), "w") as handle:
        handle.write(scan)
    return 0


if __name__ == "__main__":
    sys.exit(main())
