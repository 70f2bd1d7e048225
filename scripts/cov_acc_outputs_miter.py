#!/usr/bin/env python3
# ============================================================================
# cov_acc_outputs_miter.py
# Accumulator with a second record add that follows mutant 3
# ============================================================================
"""Write a copy of rim_cov_acc that holds, beside its own datapath from the
pair-term scaling to sat_event, a second one with the line of mutant 3 from
the mutant table. The second datapath reads the record from the new port
mem_rdata_mutant and drives mem_wdata_mutant and sat_event_mutant. Every
other register and the store requests are shared, so the copy is the
unmutated and the mutated accumulator on the same z. The negative clamp
claims that cov_acc_miter.py asserts are added as assumptions. The script
stops if a signal of the copied datapath is read outside it, or if a piece
it edits does not read as expected."""

import argparse
import re
import sys

import cov_acc_miter

FIRST_START = "  logic signed [23:0] scaled      [LANES];\n"
FIRST_END = "  // ---------------------------------------------------------------------------\n  // Diagonal term scaling\n"
SECOND_START = "  logic               add_row1;\n"
SECOND_END = "  // ---------------------------------------------------------------------------\n  // Store requests\n"

SHARED_LINES = [
    "  logic               add_row1;\n",
    "  logic [ROW0-1:0]    row_mask;\n",
    "  assign add_row1 = phase[10];\n",
    "  assign row_mask = add_row1 ? {1'b0, {(ROW0-1){1'b1}}} : {ROW0{1'b1}};\n",
]

COPIED = [
    "scaled", "scaled_flag", "delay_term", "delay_flag", "shift_term", "shift_flag",
    "addend", "total", "add_clamp", "term_clamp", "old_flag", "new_flag", "old_value",
    "sum", "total_bits", "g_total", "mem_wdata", "flag_set", "sat_event", "mem_rdata",
]

LAST_PORT = "  output logic           sat_event\n);\n"

NEW_PORTS = """\
  output logic           sat_event,

  input  logic [319:0]   mem_rdata_mutant,
  output logic [319:0]   mem_wdata_mutant,
  output logic           sat_event_mutant
);
"""


def mutant_line(table):
    for row in open(table).read().split("\n"):
        fields = row.split("\t")
        if len(fields) == 5 and fields[0] == "3":
            return fields[3] + "\n", fields[4] + "\n"
    return None


def without_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--table", default="tests/mutants/edits.tsv")
    args = parser.parse_args()

    text = open(args.source).read()
    edit = mutant_line(args.table)
    if edit is None:
        print(f"cov_acc_outputs_miter: {args.table} has no row for mutant 3")
        return 1

    for piece in (FIRST_START, FIRST_END, SECOND_START, SECOND_END, LAST_PORT, cov_acc_miter.SPACING):
        if text.count(piece) != 1:
            print(f"cov_acc_outputs_miter: {args.source} lacks, or repeats, '{piece.splitlines()[0].strip()}'")
            return 1
    first = text[text.index(FIRST_START):text.index(FIRST_END)]
    second = text[text.index(SECOND_START):text.index(SECOND_END)]
    if first.count(edit[0]) != 1:
        print(f"cov_acc_outputs_miter: the clamp of mutant 3 does not read '{edit[0].strip()}'")
        return 1

    # Copied signals may be read only inside the copied parts.
    body = text[text.index(LAST_PORT) + len(LAST_PORT):]
    rest = without_comments(body.replace(first, "").replace(second, ""))
    for name in COPIED:
        if re.search(rf"\b{name}\b", rest):
            print(f"cov_acc_outputs_miter: {name} is read outside the copied datapath")
            return 1

    # Second datapath
    copy = first.replace(edit[0], edit[1]) + second
    for line in SHARED_LINES:
        if copy.count(line) != 1:
            print(f"cov_acc_outputs_miter: '{line.strip()}' lacks, or repeats")
            return 1
        copy = copy.replace(line, "")
    copy = "\n".join(line for line in copy.split("\n") if not line.strip().startswith("//"))
    for name in COPIED:
        copy = re.sub(rf"\b{name}\b", f"{name}_mutant", copy)

    # Clamp claims of cov_acc_clamp as assumptions
    checks = cov_acc_miter.CHECKS
    claims = checks[checks.index("  // Lane sums in range"):checks.index("  always_comb begin\n    if (rst_n) begin\n      row0_clamp")]
    checks = checks.replace(claims, "")
    for name in ("row0_clamp_flagged", "row1_clamp_flagged"):
        if checks.count(f"{name}: assert") != 1:
            print(f"cov_acc_outputs_miter: cov_acc_miter.py lacks the claim {name}")
            return 1
        checks = checks.replace(f"{name}: assert", f"{name}: assume")

    text = text.replace(LAST_PORT, NEW_PORTS)
    text = text.replace(cov_acc_miter.SPACING, cov_acc_miter.SPACING_NOW)
    text = text.replace(SECOND_END, "  // ---------------------------------------------------------------------------\n"
                        "  // Record add of mutant 3\n"
                        "  // ---------------------------------------------------------------------------\n\n"
                        + copy + "\n" + SECOND_END)
    end = text.rfind("endmodule")
    with open(args.out, "w") as handle:
        handle.write(text[:end] + checks + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
