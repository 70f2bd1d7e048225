#!/usr/bin/env python3
# ============================================================================
# top_cut.py
# Block sources with the units outside the sweep proof cut
# ============================================================================
"""Write OUT/cut_units.sv, which holds every unit of rim_top that the proof of
mutant 107 cuts as a module with its own ports and no body, so that each of
its outputs is undriven and is made free in every step. Write OUT/rim_drain.sv,
a copy of the drain source with its concurrent assertions removed, because
the formal reader takes none. The script stops if a unit has no single module
header or if anything but a whole assertion would be removed."""

import argparse
import json
import os
import re
import sys

CUT = [
    "rim_ring_node", "rim_cfg_cross", "rim_sample_in", "rim_demod", "rim_demod_mem",
    "rim_cov_acc", "rim_cov_mem", "rim_scan_phase", "rim_scan", "rim_packet_buffer", "rim_prof_out",
]

ASSERTION = re.compile(r"^ *\w+: assert property \(\n", re.M)


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def header(text, name):
    starts = [match.start() for match in re.finditer(rf"^module {name}\b", text, re.M)]
    if len(starts) != 1:
        return None
    end = text.find("\n);\n", starts[0])
    if end < 0:
        return None
    return text[starts[0]:end + len("\n);\n")]


def without_assertions(text):
    pieces = []
    position = 0
    for match in ASSERTION.finditer(text):
        depth = 0
        index = match.end() - 2
        while index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if text[index + 1:index + 3] != ";\n":
            return None
        pieces.append(text[position:match.start()])
        position = index + 3
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drain")
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    stubs = []
    for name in CUT:
        found = [path for path in files if os.path.basename(path) == name + ".sv"]
        text = open(found[0]).read() if len(found) == 1 else ""
        block = header(text, name)
        if block is None:
            print(f"top_cut: no single module header of {name} in the design files")
            return 1
        stubs.append(block + "endmodule\n")

    drain = without_assertions(open(args.drain).read())
    if drain is None:
        print(f"top_cut: an assertion of {args.drain} does not end as expected")
        return 1
    if re.search(r"\b(assert|assume|property)\b", strip_comments(drain)):
        print(f"top_cut: {args.drain} keeps a formal statement after the cut")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cut_units.sv"), "w") as handle:
        handle.write("\n".join(stubs))
    with open(os.path.join(args.out, "rim_drain.sv"), "w") as handle:
        handle.write(drain)
    return 0


if __name__ == "__main__":
    sys.exit(main())
