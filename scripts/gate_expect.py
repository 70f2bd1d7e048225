#!/usr/bin/env python3
# ============================================================================
# gate_expect.py
# Verdict of a gate-level run on a damaged netlist
# ============================================================================
"""Judge the log of a testbench run on a damaged netlist: the run must exit
non-zero and fail every listed item, and any other failing item must match a
pattern given with --may-fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("--fail", action="append", default=[], help="item that must fail")
    parser.add_argument("--may-fail", action="append", default=[],
                        help="pattern of items that may fail as a result of the damage")
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {args.log}: {error}")
        print("0 passed, 1 failed")
        return 1

    failed_items = [line[5:].split(":")[0] for line in lines if line.startswith("FAIL ")]
    totals = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    totals = [match for match in totals if match]

    results = []
    results.append(("the run exits non-zero", args.status != 0, f"status {args.status}"))
    results.append(("the testbench reports its totals", len(totals) == 1,
                    f"{len(totals)} total lines"))
    for item in args.fail:
        results.append((f"fails '{item}'", item in failed_items, ""))
    allowed = [item for item in failed_items
               if item not in args.fail and any(re.fullmatch(pattern, item) for pattern in args.may_fail)]
    unexpected = [item for item in failed_items if item not in args.fail and item not in allowed]
    results.append(("no other item fails", not unexpected, ", ".join(unexpected[:3])))
    if totals:
        count = int(totals[0].group(2))
        results.append(("failure count", count == len(failed_items),
                        f"{count} failed, {len(failed_items)} listed"))
    for item in allowed:
        print(f"note: '{item}' also fails")

    passed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        passed += ok
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
