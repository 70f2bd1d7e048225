#!/usr/bin/env python3
# ============================================================================
# check_layout.py
# Layout measurements against the specification's targets
# ============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

UTILIZATION_AIM = 0.66
UTILIZATION_MAX = 0.70
TAP_ADVANCE = (0.2, 0.8)

# Lines each measurement report must hold
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "ring_clk")
REPORTS = {
    "measure_utilization.txt": ["utilization", "core_area", "pair_box_area", "cell_area", "cell_count"],
    "measure_clock.txt": [f"{group}_{corner}_{statistic}"
                          for corner in CORNERS
                          for group in ("clk_register", "sram_clock_pin", "ring_clk_register")
                          for statistic in ("min", "max", "mean")]
                         + [f"sram_tap_advance_{corner}" for corner in CORNERS],
    "measure_port_skew.txt": [f"port_skew_{clock}_{corner}" for clock in CLOCKS for corner in CORNERS],
    "measure_metal5.txt": ["metal5_turned_strap_count", "metal5_turned_strap_length"],
}
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_figures(reports, failures):
    figures = {}
    units = {}
    notes = []
    for name, required in REPORTS.items():
        path = Path(reports) / name
        if not path.exists():
            failures.append(f"{name}: report missing")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.startswith("#"):
                notes.append(line[1:].strip())
                continue
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or not NUMBER.match(words[1]):
                failures.append(f"{name}:{number}: unparsed line '{line.strip()[:80]}'")
                continue
            figures[words[0]] = float(words[1])
            units[words[0]] = words[2]
        for key in required:
            if key not in figures:
                failures.append(f"{name}: no line {key}")
    return figures, units, notes


def count_overflow(path, failures):
    # The router's report lists one marker for each gcell over capacity, in
    # four lines: type, nets, capacity and usage, box.
    path = Path(path)
    if not path.exists():
        failures.append(f"{path.name}: congestion report missing")
        return None
    markers = tracks = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "srcs:" or line.startswith("violation type:"):
            markers += line.startswith("violation type:")
        elif words[0] == "comment:" and re.search(r"congestion:(\d+)", line):
            tracks += int(re.search(r"congestion:(\d+)", line).group(1))
        elif words[0] != "bbox":
            failures.append(f"{path.name}:{number}: unparsed line '{line.strip()[:80]}'")
    return markers, tracks


# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
def check(layout, reports):
    failures = []
    figures, units, notes = read_figures(reports, failures)

    def target(key, passed, text):
        if key not in figures:
            return
        value = figures[key]
        state = "met" if passed(value) else "NOT MET"
        print(f"{key:30s} {value:12.4f}  {text:34s} {state}")
        if not passed(value):
            failures.append(f"{key}: {value:.4f} against {text}")

    print("Targets")
    target("utilization", lambda value: value <= UTILIZATION_MAX,
           f"at most {UTILIZATION_MAX:.2f}, aim {UTILIZATION_AIM:.2f}")
    target("sram_tap_advance_slow", lambda value: TAP_ADVANCE[0] <= value <= TAP_ADVANCE[1],
           f"{TAP_ADVANCE[0]} to {TAP_ADVANCE[1]} ns")
    target("metal5_turned_strap_length", lambda value: value == 0.0, "0 um")

    overflow = count_overflow(Path(layout) / "reports" / "route_congestion.rpt", failures)
    if overflow is not None:
        markers, tracks = overflow
        state = "met" if markers == 0 else "NOT MET"
        print(f"{'global_route_overflow_gcells':30s} {markers:12d}  {'0 (' + str(tracks) + ' tracks over)':34s} {state}")
        if markers:
            failures.append(f"global route overflow: {markers} gcells over capacity by {tracks} tracks")

    print("\nPrinted only (sign-off judges port skew)")
    for key in sorted(figures):
        if units[key] == "ns" and key != "sram_tap_advance_slow":
            print(f"{key:30s} {figures[key]:12.4f} ns")
    for note in notes:
        print(note)

    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
GOOD = {
    "measure_utilization.txt": "utilization 0.6500 ratio\ncore_area 4857778.4 um2\npair_box_area 1878281.1 um2\n"
                               "cell_area 1900000.0 um2\ncell_count 110000 count\n",
    "measure_clock.txt": "".join(f"{group}_{corner}_{statistic} 1.0 ns\n"
                                 for corner in CORNERS
                                 for group in ("clk_register", "sram_clock_pin", "ring_clk_register")
                                 for statistic in ("min", "max", "mean"))
                         + "sram_tap_advance_slow 0.45 ns\nsram_tap_advance_fast 0.20 ns\n",
    "measure_port_skew.txt": "".join(f"port_skew_{clock}_{corner} 0.1 ns\n" for clock in CLOCKS for corner in CORNERS)
                             + "# clk slow latest u_a/CLK (prof_tvalid)\n",
    "measure_metal5.txt": "metal5_turned_strap_count 0 count\nmetal5_turned_strap_length 0.00 um\n",
}
MARKER = ("violation type: Vertical congestion\n\tsrcs: net:a net:b\n\tcomment: capacity:2 usage:3 congestion:1\n"
          "\tbbox = (10.0, 10.0) - (17.2, 17.2) on Layer -\n")

# Each bad input changes one report of the good set
BAD = [
    ("missing line", "measure_clock.txt", lambda text: text.replace("sram_tap_advance_slow 0.45 ns\n", "")),
    ("garbage line", "measure_port_skew.txt", lambda text: text + "port_skew_clk_slow 0.1 ns extra\n"),
    ("value not a number", "measure_metal5.txt", lambda text: text.replace("0.00 um", "nan um")),
    ("utilization over the limit", "measure_utilization.txt", lambda text: text.replace("0.6500", "0.7100")),
    ("tap advance under the range", "measure_clock.txt", lambda text: text.replace("0.45 ns", "0.15 ns")),
    ("tap advance over the range", "measure_clock.txt", lambda text: text.replace("0.45 ns", "0.85 ns")),
    ("strap over a turned macro", "measure_metal5.txt", lambda text: text.replace("0.00 um", "37.80 um")),
    ("missing report", "measure_metal5.txt", None),
    ("overflow marker", "route_congestion.rpt", lambda text: MARKER),
    ("garbage in the congestion report", "route_congestion.rpt", lambda text: "overflow everywhere\n"),
    ("missing congestion report", "route_congestion.rpt", None),
]


def write_case(folder, changed=None, change=None):
    layout = Path(folder)
    reports = layout / "reports"
    reports.mkdir(parents=True, exist_ok=True)
    for name, text in list(GOOD.items()) + [("route_congestion.rpt", "")]:
        path = reports / name
        if path.exists():
            path.unlink()
        if name == changed and change is None:
            continue
        path.write_text(change(text) if name == changed else text)
    return layout, reports


def self_test():
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        print("== good input")
        if not check(*write_case(folder)):
            print("self-test: the good input failed")
            passed = False
        for label, name, change in BAD:
            print(f"\n== {label}")
            if check(*write_case(folder, name, change)):
                print(f"self-test: '{label}' was not seen")
                passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="layout folder, with reports/route_congestion.rpt")
    parser.add_argument("--reports", help="folder of the measure_*.txt reports; default LAYOUT/reports")
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()

    if args.test:
        passed = self_test()
        print("\ncheck_layout self-test " + ("fails on every bad input as expected" if passed else "FAILED"))
        return 0 if passed else 1
    if not args.layout:
        parser.error("a layout folder is needed")
    return 0 if check(args.layout, args.reports or Path(args.layout) / "reports") else 1


if __name__ == "__main__":
    sys.exit(main())
