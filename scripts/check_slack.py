#!/usr/bin/env python3
# ============================================================================
# check_slack.py
# Layout slack and router markers against the pending list
# ============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path


def pending_keys(pending):
    path = Path(pending)
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def placed_figures(reports):
    text = (Path(reports) / "place_wns.txt").read_text()
    match = re.search(r"worst slack max\s+(-?\d+(?:\.\d+)?)", text)
    if not match:
        raise ValueError(f"{reports}/place_wns.txt: no 'worst slack max' line")
    return {"placed_setup_slack": float(match.group(1))}


def routed_figures(reports):
    figures = {}
    slack = (Path(reports) / "finish_slack.txt").read_text()
    for corner, side, key in (("slow", "max", "routed_setup_slack"), ("fast", "min", "routed_hold_slack"),
                              ("fast", "max", "routed_fast_setup_slack"), ("slow", "min", "routed_slow_hold_slack")):
        match = re.search(rf"^{corner}\s+{side}\s+worst\s+(-?\d+(?:\.\d+)?)", slack, re.M)
        if not match:
            raise ValueError(f"{reports}/finish_slack.txt: no {corner} {side} line")
        figures[key] = float(match.group(1))
    drc = (Path(reports) / "route_drc_count.txt").read_text()
    match = re.search(r"detailed route violations:\s+(\d+)", drc)
    if not match:
        raise ValueError(f"{reports}/route_drc_count.txt: no violation count")
    figures["router_violations"] = -float(match.group(1))
    return figures


def check(figures, pending):
    listed = pending_keys(pending)
    passed = True
    for key, value in figures.items():
        if value >= 0.0:
            state = "met"
        elif key in listed:
            state = "negative, listed in pending"
        else:
            state = "negative and not listed in pending"
            passed = False
        print(f"{key:26s} {value:9.3f}  {state}")
    return passed


def self_test():
    # A negative slack or a router marker with an empty pending list must
    # fail, and a report without its line must stop the check.
    with tempfile.TemporaryDirectory() as folder:
        reports = Path(folder)
        pending = reports / "pending"
        pending.write_text("")
        (reports / "place_wns.txt").write_text("worst slack max -0.150\n")
        (reports / "finish_slack.txt").write_text(
            "slow  max  worst    0.100  total 0.0\nslow  min  worst 0.1 total 0.0\n"
            "fast  max  worst    0.100  total 0.0\nfast  min  worst 0.1 total 0.0\n")
        (reports / "route_drc_count.txt").write_text("detailed route violations: 3\n")
        if check(placed_figures(reports), pending) or check(routed_figures(reports), pending):
            return False
        (reports / "place_wns.txt").write_text("nothing here\n")
        try:
            placed_figures(reports)
        except ValueError:
            return True
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="?")
    parser.add_argument("--stage", choices=("place", "finish"), default="place")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()

    if args.test:
        passed = self_test()
        print("check_slack self-test " + ("fails on the bad inputs as expected" if passed else "did not fail"))
        return 0 if passed else 1
    figures = placed_figures(args.reports) if args.stage == "place" else routed_figures(args.reports)
    return 0 if check(figures, args.pending) else 1


if __name__ == "__main__":
    sys.exit(main())
