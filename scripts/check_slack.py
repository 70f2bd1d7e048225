#!/usr/bin/env python3
# ============================================================================
# check_slack.py
# Placed setup slack against the pending list
# ============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

PENDING_KEY = "placed_setup_slack"


def read_slack(report):
    text = Path(report).read_text()
    match = re.search(r"worst slack max\s+(-?\d+(?:\.\d+)?)", text)
    if not match:
        raise ValueError(f"{report}: no 'worst slack max' line")
    return float(match.group(1))


def pending_keys(pending):
    path = Path(pending)
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def check(report, pending):
    slack = read_slack(report)
    print(f"placed setup WNS {slack:.3f} ns")
    if slack >= 0.0:
        return True
    if PENDING_KEY in pending_keys(pending):
        print(f"negative, listed as {PENDING_KEY} in {pending}")
        return True
    print(f"negative and not listed as {PENDING_KEY} in {pending}")
    return False


def self_test():
    # A negative slack with an empty pending list must fail, a missing
    # report line must stop the check.
    with tempfile.TemporaryDirectory() as folder:
        report = Path(folder) / "wns.txt"
        pending = Path(folder) / "pending"
        report.write_text("worst slack max -0.150\n")
        pending.write_text("")
        if check(report, pending):
            return False
        report.write_text("nothing here\n")
        try:
            check(report, pending)
        except ValueError:
            return True
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()

    if args.test:
        passed = self_test()
        print("check_slack self-test " + ("fails on the bad inputs as expected" if passed else "did not fail"))
        return 0 if passed else 1
    return 0 if check(args.report, args.pending) else 1


if __name__ == "__main__":
    sys.exit(main())
