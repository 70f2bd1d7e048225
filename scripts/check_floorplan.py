#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of a placed DEF
# ============================================================================
"""Check a placed DEF of rim_top against the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LEF = f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

UTILIZATION_MAX = 0.66
HALO = 10.0
CHANNEL = 80.0
CHAINS = 8

# Regions fence the units during global placement only, and legalization and
# repair then move cells a little. A register counts as in its region while
# its centre lies within this distance of the region's box.
REGION_TOLERANCE = 10.0

# Units with a region, by instance name
REGION_UNITS = [
    (r"g_engine\[(\d+)\]\.u_engine\.u_buffer\.", "buffer_{}"),
    (r"g_engine\[(\d+)\]\.", "engine_{}"),
    (r"u_prof\.", "profile"),
]

# Pin edges by interface
PIN_EDGES = [
    (r"smp_|dwell_", "west"),
    (r"prof_", "east"),
    (r"ring_", "north"),
    (r"clk$|rst_n$|scan_", "south"),
]

# Expected macro orientation by instance name
ORIENTATIONS = [
    (r"u_cov_mem\.g_slice\[\d\]\.u_bank0\.", {"FS"}),
    (r"u_cov_mem\.g_slice\[\d\]\.u_bank1\.", {"N"}),
    (r"u_demod_mem\.", {"W", "E"}),
]

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def cell_sizes(path):
    sizes, name = {}, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_regions(path):
    regions = {}
    if not os.path.exists(path):
        raise SystemExit(f"regions: no table {path}")
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 8:
                raise SystemExit(f"{path}:{number}: unparsed line '{line.strip()}'")
            regions[words[0]] = tuple(float(value) for value in words[1:5])
    if not regions:
        raise SystemExit(f"regions: {path} holds no region")
    return regions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(value) / design["units"] for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    design["rows"] = [(float(x) / design["units"], float(y) / design["units"]) for x, y in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][unescape(name)] = (master, float(x) / design["units"], float(y) / design["units"], orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise SystemExit(f"unparsed or unplaced component: {entry.strip()[:120]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(name.group(1))] = (
            layer.group(1) if layer else None,
            float(place.group(1)) / design["units"] if place else None,
            float(place.group(2)) / design["units"] if place else None,
        )

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            terms = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+")[0])
            design["nets"][unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in terms]
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def macro_boxes(design):
    width, height = 784.48, 118.78
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master != SRAM:
            continue
        turned = orient in {"W", "E", "FW", "FE"}
        boxes[name] = (x, y, x + (height if turned else width), y + (width if turned else height), orient)
    return boxes


def pair_boxes(boxes):
    pairs = []
    for k in range(5):
        lower = boxes.get(f"u_cov_mem.g_slice[{k}].u_bank0.u_macro")
        upper = boxes.get(f"u_cov_mem.g_slice[{k}].u_bank1.u_macro")
        if lower and upper:
            pairs.append(("cov", k, lower, upper))
    demod = sorted((box for name, box in boxes.items() if name.startswith("u_demod_mem.")), key=lambda box: (box[1], box[0]))
    for k in range(0, len(demod) - 1, 2):
        pairs.append(("demod", k // 2, demod[k], demod[k + 1]))
    return pairs


def check(design, sizes, regions=None):
    failures = []
    x0, y0, x1, y1 = design["die"]
    boxes = macro_boxes(design)
    pairs = pair_boxes(boxes)

    # macros and their pairs
    if len(boxes) != 14:
        failures.append(f"macros: {len(boxes)} found, 14 expected")
    for name, box in boxes.items():
        for pattern, allowed in ORIENTATIONS:
            if re.match(pattern, name) and box[4] not in allowed:
                failures.append(f"orientation: {name} is {box[4]}, expected {sorted(allowed)}")
    for kind, k, first, second in pairs:
        if kind == "cov":
            gap = second[1] - first[3]
            if abs(first[0] - 700.0) > 1.0 or abs(second[0] - first[0]) > 0.01:
                failures.append(f"column: slice {k} at x {first[0]:.2f} and {second[0]:.2f}, expected 700")
        else:
            gap = second[0] - first[2]
            if first[2] > 340.0 or second[2] > 340.0:
                failures.append(f"west edge: demodulator pair {k} reaches x {max(first[2], second[2]):.2f}")
        if abs(gap - CHANNEL) > 0.01:
            failures.append(f"channel: {kind} pair {k} is {gap:.2f} um, expected {CHANNEL}")

    # keep-outs: no standard cell in a pair's halo ring
    halo_boxes = []
    for _, _, first, second in pairs:
        inner = (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))
        halo_boxes.append((inner, (inner[0] - HALO, inner[1] - HALO, inner[2] + HALO, inner[3] + HALO)))
    intruders = 0
    cell_area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM:
            continue
        if master not in sizes:
            failures.append(f"cell {name}: unknown master {master}")
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += sizes[master][0] * sizes[master][1]
        for inner, outer in halo_boxes:
            inside_outer = outer[0] <= x < outer[2] and outer[1] <= y < outer[3]
            inside_inner = inner[0] <= x < inner[2] and inner[1] <= y < inner[3]
            if inside_outer and not inside_inner:
                intruders += 1
    if intruders:
        failures.append(f"keep-out: {intruders} cells in macro halos")

    # utilization over the core outside the pair boxes with their halos
    core = (x0 + 10.0, y0 + 10.0, x1 - 10.0, y1 - 10.0)
    free = (core[2] - core[0]) * (core[3] - core[1])
    for _, outer in halo_boxes:
        free -= (min(outer[2], core[2]) - max(outer[0], core[0])) * (min(outer[3], core[3]) - max(outer[1], core[1]))
    utilization = cell_area / free
    print(f"utilization {utilization:.3f} (cells {cell_area / 1e6:.3f} mm2 over {free / 1e6:.3f} mm2)")
    if utilization > UTILIZATION_MAX:
        failures.append(f"utilization: {utilization:.3f} over {UTILIZATION_MAX}")

    # pins on their edges, on signal layers
    for name, (layer, x, y) in design["pins"].items():
        if name in {"VDD", "VSS"}:
            continue
        if x is None:
            failures.append(f"pin {name}: not placed")
            continue
        if layer not in SIGNAL_LAYERS:
            failures.append(f"pin {name}: layer {layer} is not a signal layer")
        edge = {abs(x - x0): "west", abs(x - x1): "east", abs(y - y0): "south", abs(y - y1): "north"}[min(abs(x - x0), abs(x - x1), abs(y - y0), abs(y - y1))]
        expected = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
        if expected is None:
            failures.append(f"pin {name}: no edge is assigned")
        elif edge != expected:
            failures.append(f"pin {name}: on the {edge} edge, expected {expected}")

    failures += check_chains(design)
    if regions is not None:
        failures += check_regions(design, sizes, regions)
    return failures


def region_of(name):
    for pattern, region in REGION_UNITS:
        match = re.match(pattern, name)
        if match:
            return region.format(*match.groups())
    return None


def check_regions(design, sizes, regions):
    failures = []
    members = defaultdict(list)
    filled = defaultdict(float)
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM or master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        for region, (x0, y0, x1, y1) in regions.items():
            if x0 <= centre[0] < x1 and y0 <= centre[1] < y1:
                filled[region] += width * height
        region = region_of(name)
        if region is not None:
            members[region].append((name, centre))

    # The profile output gets a box only on request (flow/regions.tcl), so
    # only the engines must have regions.
    for region in sorted(set(members) - set(regions) - {"profile"}):
        failures.append(f"region {region}: {len(members[region])} cells have no region")
    for region, (x0, y0, x1, y1) in sorted(regions.items()):
        cells = members.get(region, [])
        if not cells:
            failures.append(f"region {region}: no cell of the unit is placed")
            continue
        outside = [(name, centre) for name, centre in cells
                   if not (x0 - REGION_TOLERANCE <= centre[0] <= x1 + REGION_TOLERANCE
                           and y0 - REGION_TOLERANCE <= centre[1] <= y1 + REGION_TOLERANCE)]
        density = filled[region] / ((x1 - x0) * (y1 - y0))
        print(f"region {region:9s} ({x0:7.1f}, {y0:7.1f}) to ({x1:7.1f}, {y1:7.1f}): "
              f"{len(cells) - len(outside)} of {len(cells)} registers inside, density {density:.3f}")
        if outside:
            def distance(item):
                x, y = item[1]
                return max(x0 - x, x - x1, y0 - y, y - y1)
            name, (x, y) = max(outside, key=distance)
            failures.append(f"region {region}: {len(outside)} of {len(cells)} registers more than "
                            f"{REGION_TOLERANCE:.0f} um outside, the farthest {name} at ({x:.1f}, {y:.1f})")
    return failures


def check_chains(design):
    failures = []
    components = design["components"]
    flops = {name for name, (master, *_rest) in components.items() if master.startswith("sg13g2_sdf")}
    unscanned = [name for name, (master, *_rest) in components.items() if re.match(r"sg13g2_dfrbp", master)]
    if unscanned:
        failures.append(f"scan: {len(unscanned)} flops are not scan flops, such as {unscanned[0]}")

    # drivers, and the net on each input of buffers and delay cells
    driver, net_of = {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if (inst == "PIN" and pin.startswith("scan_in")) or pin in OUTPUT_PINS:
                driver[net] = (inst, pin)

    def source(net):
        # walks back through buffers and inverters to a flop or a port
        for _ in range(50):
            inst, pin = driver.get(net, (None, None))
            if inst == "PIN" or inst in flops:
                return pin if inst == "PIN" else inst
            if inst is None or not re.match(r"sg13g2_(buf|inv|dlygate)", components[inst][0]):
                return None
            net = net_of.get((inst, "A"))
        return None

    following = defaultdict(list)
    for flop in flops:
        following[source(net_of.get((flop, "SCD")))].append(flop)
    ends = {}
    for k in range(CHAINS):
        ends[k] = source(next((net for net, terms in design["nets"].items() if ("PIN", f"scan_out[{k}]") in terms), None))

    lengths, seen = [], set()
    for k in range(CHAINS):
        node, length = f"scan_in[{k}]", 0
        while len(following.get(node, [])) == 1 and following[node][0] not in seen:
            node = following[node][0]
            seen.add(node)
            length += 1
        if len(following.get(node, [])) > 1:
            failures.append(f"scan: chain {k} forks after {node}")
        lengths.append(length)
        if "stage_first" in node:
            failures.append(f"scan: chain {k} ends on a synchronizer first stage {node}")
        if ends[k] != node or not length:
            failures.append(f"scan: chain {k} does not end at scan_out[{k}]")
    if flops - seen:
        failures.append(f"scan: {len(flops - seen)} scan flops on no chain")
    core = lengths[:7]
    if core and max(core) - min(core) > 1:
        failures.append(f"scan: clk chains are not balanced: {core}")
    print(f"chains {lengths}")
    return failures


# ---------------------------------------------------------------------------
# Own test on a damaged copy
# ---------------------------------------------------------------------------
def damaged_copy(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_width = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+)", text).group(1)
    damage = [
        (r"(u_cov_mem\.g_slice\\\[2\\\]\.u_bank1\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist \+ \w+ \( )(\d+)",
         lambda match: match.group(1) + str(int(match.group(2)) + 50 * units)),
        (r"(- smp_valid \+ NET smp_valid.*?\+ (?:PLACED|FIXED) \( )(\d+)",
         lambda match: match.group(1) + die_width),
        # one engine 1 register into the west logic
        (r"(- g_engine\\\[1\\\]\.\S+ sg13g2_sdf\w+ \+ PLACED \( )(\d+)",
         lambda match: match.group(1) + str(400 * units)),
    ]
    moved = text
    for pattern, change in damage:
        moved, count = re.subn(pattern, change, moved, count=1, flags=re.S)
        if count != 1:
            raise SystemExit(f"test: the damage found nothing to change for {pattern[:40]}")
    register = unescape(re.search(r"- (g_engine\\\[1\\\]\.\S+) sg13g2_sdf\w+ \+ PLACED", text).group(1))
    handle, name = tempfile.mkstemp(suffix=".def")
    with os.fdopen(handle, "w") as out:
        out.write(moved)
    return name, register


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--regions", help="region table of a floorplan with placement regions")
    parser.add_argument("--test", action="store_true", help="damage a copy and expect the check to fail")
    args = parser.parse_args()
    sizes = cell_sizes(CELL_LEF)
    regions = read_regions(args.regions) if args.regions else None
    if regions is None:
        print("regions: not checked, no region table given")

    if args.test:
        bad, register = damaged_copy(args.def_file)
        failures = check(read_def(bad), sizes, regions)
        os.unlink(bad)
        wanted = ["column: slice 2", "pin smp_valid: on the east edge"]
        if regions is not None:
            wanted.append(f"farthest {register} at (")
        missed = [text for text in wanted if not any(text in failure for failure in failures)]
        if missed:
            print(f"FAIL: the damaged copy was not caught: {missed}")
            return 1
        print("PASS: the damaged copy fails as expected")
        return 0

    failures = check(read_def(args.def_file), sizes, regions)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
