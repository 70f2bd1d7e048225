#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views against the layout, the RTL and the block's slack
# ============================================================================
"""Check the hand-off views of rim_top against the layout, the RTL and the block's slack."""

import argparse
import math
import os
import re
import shutil
import sys
import tempfile
import tomllib
from pathlib import Path

TOP = "rim_top"
RTL = Path("rtl/rim_top.sv")
LIMITS = [Path("signoff/rim_top.limits.toml"), Path("signoff/rim_top.common.toml")]
LAYER_MAP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/sg13g2.map"
CORNERS = {"slow": "rim_top_slow_1p08V_125C", "fast": "rim_top_fast_1p32V_m40C"}
MODE = "func"

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ["clk", "ring_clk"]
RESETS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}

# Held at 0 by case analysis in mode func, so the model has no arc on them
MODE_PINS = ["scan_en", "scan_mode"]

# The model reads port slack up to 5% of the path apart from the block's own
# timing, which puts 5% on-chip variation on every path, and a port path
# lies within the period less the port's budget. The wrapper's port slack
# may differ from the block's by that share, and by 30 ps more for slew and
# wire.
DERATE = 0.05
SLEW_MARGIN = 0.030

# The hand-off SDC names the reference registers chosen on both corners, the
# committed one those of the corner alone, which moves port paths slightly.
SDC_MARGIN = 0.005
MODES = ["func", "shift"]


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def rtl_ports(path=RTL):
    """Bit-level ports of the top module, in RTL order, with direction."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    header = re.search(r"module\s+" + TOP + r"\s*#\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{path}: no port list of {TOP}")
    ports = {}
    for item in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", item)
        if not match:
            raise SystemExit(f"{path}: unparsed port '{item.strip()}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def microns(value):
    return round(float(value) * 1000)


def read_lef(path):
    lef = {"size": None, "pins": {}, "obs": {}}
    pin = layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            lef["size"] = (microns(words[1]), microns(words[3]))
        elif key == "PIN":
            pin = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
        elif key == "END" and pin is not None and len(words) > 1 and words[1] in lef["pins"]:
            pin = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(microns(value) for value in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].add((layer,) + box)
            else:
                raise SystemExit(f"{path}:{number}: RECT outside a pin and OBS")
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    if lef["size"] is None:
        raise SystemExit(f"{path}: no SIZE")
    return lef


def read_def_pins(path):
    """DIEAREA and the PINS section, streamed, since the DEF is large."""
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                break
        else:
            raise SystemExit(f"{path}: no PINS section")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise SystemExit(f"{path}: PINS section does not end")
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")

    for entry in " ".join(text).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise SystemExit(f"{path}: unparsed pin entry '{entry.strip()[:60]}'")
        pin = {"direction": None, "use": None, "shapes": set()}
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pin["direction"] = direction.group(1).lower() if direction else None
        pin["use"] = use.group(1) if use else None
        ports = entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise SystemExit(f"{path}: pin {name.group(1)} has a port without a place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise SystemExit(f"{path}: pin {name.group(1)} has orientation {orient}")
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not shapes:
                raise SystemExit(f"{path}: pin {name.group(1)} has a port without a shape")
            for layer, x0, y0, x1, y1 in shapes:
                pin["shapes"].add((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        pins[name.group(1)] = pin
    return die, pins


def layer_map(path=LAYER_MAP):
    """GDS layer and datatype of each metal's pin shapes and pin labels."""
    shapes, labels = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purpose, layer, datatype = words
        if purpose == "PIN,LEFPIN":
            shapes[(int(layer), int(datatype))] = name
        elif name == "NAME" and purpose.endswith("/PIN"):
            labels[(int(layer), int(datatype))] = purpose.split("/")[0]
    if not shapes or not labels:
        raise SystemExit(f"{path}: no pin layers")
    return shapes, labels


def read_gds_pins(path):
    import klayout.db as db

    shape_layers, label_layers = layer_map()
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(TOP)
    if top is None:
        raise SystemExit(f"{path}: no cell {TOP}")
    scale = round(layout.dbu * 1000, 6)
    if scale != 1.0:
        raise SystemExit(f"{path}: database unit {layout.dbu} um, expected 0.001")
    pins, labels = {}, []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in shape_layers:
            for shape in top.shapes(index).each():
                name = shape.property(1)
                if name is None or not shape.is_box():
                    raise SystemExit(f"{path}: pin shape without a name on {shape_layers[key]}")
                box = shape.box
                pins.setdefault(str(name), {"shapes": set()})["shapes"].add(
                    (shape_layers[key], box.left, box.bottom, box.right, box.top))
        elif key in label_layers:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels.append((text.string, label_layers[key], text.x, text.y))
    return pins, labels


def read_liberty(path):
    text = Path(path).read_text()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    area = re.search(r'\bcell\s*\([^)]*\)\s*\{\s*area\s*:\s*([0-9.]+)\s*;', text)
    library = {"cell": cell.group(1) if cell else None, "time_unit": unit.group(1) if unit else None,
               "area": float(area.group(1)) if area else None, "pins": {}}
    starts = [match for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        arcs = set()
        for chunk in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", chunk)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', chunk)
            if not kind:
                raise SystemExit(f"{path}: pin {match.group(1)} has a timing group without a type")
            arcs.add((kind.group(1), related.group(1).strip() if related else match.group(1)))
        library["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else None, "arcs": arcs}
    if library["cell"] is None or not library["pins"]:
        raise SystemExit(f"{path}: no cell or no pins")
    return library


def read_sdc(path):
    """Clocks, port delays, loads and constants of a flat written SDC."""
    sdc = {"clocks": {}, "uncertainty": {}, "delays": {}, "loads": {}, "constants": {}, "drivers": {}}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            sdc["clocks"][name] = float(re.search(r"-period (\S+)", line).group(1))
        elif line.startswith("set_clock_uncertainty"):
            side, value, clock = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line).groups()
            sdc["uncertainty"][(clock, side)] = float(value)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            kind = "input" if line.startswith("set_input") else "output"
            value = float(line.split()[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            side = "max" if " -max" in line else "min"
            port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", line).group(1)
            sdc["delays"].setdefault(port, {"kind": kind, "clock": clock})[side] = value
        elif line.startswith("set_load"):
            value, port = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line).groups()
            sdc["loads"][port] = float(value)
        elif line.startswith("set_case_analysis"):
            value, port = re.match(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line).groups()
            sdc["constants"][port] = value
        elif line.startswith("set_driving_cell"):
            cell = re.search(r"-lib_cell (\S+)", line).group(1)
            port = re.search(r"\[get_ports \{(\S+)\}\]", line).group(1)
            sdc["drivers"][port] = cell
    if not sdc["clocks"] or not sdc["delays"]:
        raise SystemExit(f"{path}: no clocks or no port delays")
    return sdc


def read_slack(path):
    """Mean register latency and reference arrivals of each clock, and port slack."""
    latency, slack = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "latency":
            latency[words[1]] = float(words[2])
        elif len(words) == 4 and words[0] == "arrival":
            latency[(words[1], "early")] = float(words[2])
            latency[(words[1], "late")] = float(words[3])
        elif len(words) == 4 and words[0] == "worst":
            latency[("worst", words[1])] = (float(words[2]), float(words[3]))
        elif len(words) == 4 and words[0] == "slack":
            slack[words[1]] = tuple(math.inf if value == "INF" else float(value) for value in words[2:])
        else:
            raise SystemExit(f"{path}:{number}: unparsed line '{line.strip()[:60]}'")
    return latency, slack


def port_limits():
    """Driver and load of every port in mode func, first matching entry."""
    entries = []
    for path in LIMITS:
        entries += tomllib.loads(path.read_text()).get("timing", {}).get("port", [])
    return [entry for entry in entries if MODE in entry.get("modes", [MODE])]


def limit_for(entries, port, key):
    base = port.split("[")[0]
    for entry in entries:
        if key in entry and re.fullmatch(entry["name"].replace("*", ".*"), base):
            return entry[key]
    return None


# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------
def write_wrapper(views):
    ports = rtl_ports()
    sdc = read_sdc(views / f"{TOP}.{MODE}.sdc")
    entries = port_limits()
    check = views / "check"
    check.mkdir(exist_ok=True)

    buses = {}
    for name, direction in ports.items():
        base = name.split("[")[0]
        bit = int(name[len(base) + 1:-1]) if "[" in name else None
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = ["// Generated by scripts/check_views.py from the RTL ports; do not edit.",
             "module rim_wrapper ("]
    declarations = []
    for base, (direction, bits) in buses.items():
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
        declarations.append(f"  {direction} {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {TOP} u_block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in buses))
    lines.append("  );")
    lines.append("endmodule")
    (check / "rim_wrapper.v").write_text("\n".join(lines) + "\n")

    for corner in CORNERS:
        latency, _ = read_slack(check / f"block_{corner}.txt")
        out = ["# Generated by scripts/check_views.py from the hand-off constraints; do not edit."]
        for clock, period in sdc["clocks"].items():
            out.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
            for side in ("setup", "hold"):
                out.append(f"set_clock_uncertainty -{side} {sdc['uncertainty'][(clock, side)]} [get_clocks {clock}]")
        out.append("set_propagated_clock [all_clocks]")
        for port, value in sdc["constants"].items():
            out.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
        for port, direction in ports.items():
            if direction == "input":
                driver = limit_for(entries, port, "driver")
                if driver is None:
                    raise SystemExit(f"no driver for {port} in the limits")
                out.append(f"set_driving_cell -lib_cell {driver} -pin X [get_ports {{{port}}}]")
            elif port in sdc["loads"]:
                out.append(f"set_load {sdc['loads'][port]} [get_ports {{{port}}}]")

        # The block's budgets count from its reference register, late for
        # the launch of setup and the capture of hold, early otherwise. The
        # model counts from its clock pin, so that arrival is added back.
        for port, delay in sdc["delays"].items():
            for side in ("max", "min"):
                if delay["kind"] == "input":
                    shift = latency[(delay["clock"], "late" if side == "max" else "early")]
                else:
                    shift = -latency[(delay["clock"], "early" if side == "max" else "late")]
                out.append(f"set_{delay['kind']}_delay {delay[side] + shift:.4f} -{side} "
                           f"-clock {delay['clock']} [get_ports {{{port}}}]")
        (check / f"wrapper_{corner}.sdc").write_text("\n".join(out) + "\n")
    print(f"wrote {check}/rim_wrapper.v and wrapper constraints for {', '.join(CORNERS)}")
    return 0


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def edge_of(box, die):
    layer, x0, y0, x1, y1 = box
    sides = [("west", x0 == die[0]), ("east", x1 == die[2]), ("south", y0 == die[1]), ("north", y1 == die[3])]
    found = [side for side, touches in sides if touches]
    return found[0] if len(found) == 1 else None


def check_pins(lef, die, def_pins, gds_pins, labels, ports, failures):
    size = (die[2] - die[0], die[3] - die[1])
    if lef["size"] != size:
        failures.append(f"pins: LEF size {lef['size']} against DEF die {size}")

    wanted = set(ports) | set(SUPPLIES)
    for source, pins in (("LEF", lef["pins"]), ("DEF", def_pins), ("GDS", gds_pins)):
        for name in sorted(wanted - set(pins)):
            failures.append(f"pins: {name} missing in the {source}")
        for name in sorted(set(pins) - wanted):
            failures.append(f"pins: {name} in the {source} is no RTL port or supply")

    for name in sorted(wanted & set(lef["pins"]) & set(def_pins) & set(gds_pins)):
        shapes = lef["pins"][name]["shapes"]
        if shapes != def_pins[name]["shapes"]:
            failures.append(f"pins: {name} shapes differ between LEF and DEF "
                            f"({sorted(shapes ^ def_pins[name]['shapes'])[:2]})")
        if shapes != gds_pins[name]["shapes"]:
            failures.append(f"pins: {name} shapes differ between LEF and GDS "
                            f"({sorted(shapes ^ gds_pins[name]['shapes'])[:2]})")
        if name in SUPPLIES:
            if {shape[0] for shape in shapes} != {SUPPLY_LAYER}:
                failures.append(f"pins: supply {name} is not on {SUPPLY_LAYER} alone")
            if lef["pins"][name]["use"] != SUPPLIES[name]:
                failures.append(f"pins: supply {name} has USE {lef['pins'][name]['use']} in the LEF")
            continue
        for source, pins in (("LEF", lef["pins"]), ("DEF", def_pins)):
            if pins[name]["direction"] != ports[name]:
                failures.append(f"pins: {name} is {pins[name]['direction']} in the {source}, "
                                f"{ports[name]} in the RTL")
        if len(shapes) != 1:
            failures.append(f"pins: {name} has {len(shapes)} shapes")
            continue
        shape = next(iter(shapes))
        if shape[0] not in SIGNAL_LAYERS:
            failures.append(f"pins: {name} is on {shape[0]}")
        if edge_of(shape, die) is None:
            failures.append(f"pins: {name} does not lie on one edge of the die")

    # Each pin has its label on its own layer, inside one of its shapes
    labelled = {}
    for text, layer, x, y in labels:
        shapes = gds_pins.get(text, {"shapes": set()})["shapes"]
        if any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in shapes):
            labelled[text] = True
        else:
            failures.append(f"pins: GDS label {text} on {layer} at ({x}, {y}) is on no shape of its pin")
    for name in sorted(wanted & set(gds_pins)):
        if name not in labelled:
            failures.append(f"pins: {name} has no label in the GDS")

    used = {shape[0] for pin in lef["pins"].values() for shape in pin["shapes"]} | set(SIGNAL_LAYERS)
    for layer in sorted(used - set(lef["obs"])):
        failures.append(f"pins: the LEF has no obstruction on {layer}")


def expected_arcs(port, direction, sdc):
    """Arc kinds a port must have, and the clock they relate to."""
    if port in CLOCKS:
        return {("min_clock_tree_path", port), ("max_clock_tree_path", port)}
    if port in MODE_PINS:
        return set()
    if port in RESETS:
        return {("setup_rising", RESETS[port])}
    clock = sdc["delays"][port]["clock"] if port in sdc["delays"] else None
    if clock is None:
        return None
    if direction == "input":
        return {("setup_rising", clock), ("hold_rising", clock)}
    return {("rising_edge", clock)}


def check_liberty(library, corner, ports, sdc, size, failures):
    label = f"liberty {corner}"
    if library["cell"] != TOP:
        failures.append(f"{label}: cell {library['cell']}, expected {TOP}")
    outline = size[0] * size[1] / 1e6
    if library["area"] is None or abs(library["area"] - outline) > 0.01:
        failures.append(f"{label}: area {library['area']} um2, the outline is {outline:.3f} um2")
    if library["time_unit"] != "1ns":
        failures.append(f"{label}: time unit {library['time_unit']}")
    pins = library["pins"]
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"{label}: no pin {name}")
    for name in sorted(set(pins) - set(ports)):
        failures.append(f"{label}: pin {name} is no RTL port")
    for name in sorted(set(ports) & set(pins)):
        if pins[name]["direction"] != ports[name]:
            failures.append(f"{label}: {name} is {pins[name]['direction']}, {ports[name]} in the RTL")
        wanted = expected_arcs(name, ports[name], sdc)
        if wanted is None:
            failures.append(f"{label}: {name} has no clock in the hand-off constraints")
            continue
        missing = wanted - pins[name]["arcs"]
        if missing:
            failures.append(f"{label}: {name} lacks {', '.join(sorted(f'{kind} on {pin}' for kind, pin in missing))}")
        if not wanted and pins[name]["arcs"]:
            failures.append(f"{label}: mode pin {name} has arcs")
        foreign = {pin for _, pin in pins[name]["arcs"]} - ({pin for _, pin in wanted} or {name})
        if wanted and foreign:
            failures.append(f"{label}: {name} has arcs related to {', '.join(sorted(foreign))}")


def slack_margin(port, sdc):
    delay = sdc["delays"][port]
    return SLEW_MARGIN + DERATE * (sdc["clocks"][delay["clock"]] - delay["max"])


def check_slack(block, wrapper, corner, sdc, failures):
    """The wrapper's port slack against the block's own, within the margin."""
    _, own = block
    _, model = wrapper
    compared = 0
    worst = (0.0, None, 0.0)
    for port in sorted(own):
        if port in CLOCKS or port in RESETS:
            continue
        if port not in model:
            failures.append(f"slack {corner}: {port} missing from the wrapper's report")
            continue
        for side, own_value, model_value in zip(("setup", "hold"), own[port], model[port]):
            if math.isinf(own_value) or math.isinf(model_value):
                if math.isinf(own_value) != math.isinf(model_value):
                    failures.append(f"slack {corner}: {port} {side} is {own_value} on the block, "
                                    f"{model_value} on the model")
                continue
            if port not in sdc["delays"]:
                failures.append(f"slack {corner}: {port} is timed but has no budget in the constraints")
                continue
            compared += 1
            difference = model_value - own_value
            margin = slack_margin(port, sdc)
            if abs(difference) / margin > abs(worst[0]) / worst[2] if worst[2] else True:
                worst = (difference, f"{port} {side}", margin)
            if abs(difference) > margin:
                failures.append(f"slack {corner}: {port} {side} {model_value:.3f} ns on the model, "
                                f"{own_value:.3f} ns on the block, margin {margin:.3f} ns")
    if not compared:
        failures.append(f"slack {corner}: no port compared")
    return compared, worst


def check_sdc(views, corner, block, failures, quiet):
    """Each hand-off SDC reads alone, and func times the block as the committed one."""
    own = block[0].get(("worst", MODE))
    if own is None:
        failures.append(f"sdc {corner}: no worst slack of the block itself")
        return
    for mode in MODES:
        path = views / "check" / f"sdc_{mode}_{corner}.txt"
        if not path.exists():
            failures.append(f"sdc {corner}: {path.name} missing, so the {mode} SDC was not read")
            continue
        handed = read_slack(path)[0].get(("worst", mode))
        if handed is None:
            failures.append(f"sdc {corner}: no worst slack in {path.name}")
            continue
        if mode == MODE:
            for side, own_value, handed_value in zip(("setup", "hold"), own, handed):
                if abs(handed_value - own_value) > SDC_MARGIN:
                    failures.append(f"sdc {corner}: worst {side} {handed_value:.4f} ns under the hand-off SDC, "
                                    f"{own_value:.4f} ns under the committed one")
        if not quiet:
            print(f"sdc {corner}: {mode} read alone, worst setup {handed[0]:.4f} ns, hold {handed[1]:.4f} ns"
                  + (f" (committed SDC {own[0]:.4f}, {own[1]:.4f})" if mode == MODE else ""))


def run_checks(views, def_path, gds_path, quiet=False):
    failures = []
    ports = rtl_ports()
    sdc = read_sdc(views / f"{TOP}.{MODE}.sdc")

    lef = read_lef(views / f"{TOP}.lef")
    die, def_pins = read_def_pins(def_path)
    gds_pins, labels = read_gds_pins(gds_path)
    check_pins(lef, die, def_pins, gds_pins, labels, ports, failures)
    if not quiet:
        edges = {}
        for name in ports:
            if name in lef["pins"] and len(lef["pins"][name]["shapes"]) == 1:
                edge = edge_of(next(iter(lef["pins"][name]["shapes"])), die)
                edges[edge] = edges.get(edge, 0) + 1
        print(f"pins: {len(ports)} ports and {len(SUPPLIES)} supplies in LEF, DEF and GDS; by edge "
              + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items(), key=str)))

    for corner, name in CORNERS.items():
        library = read_liberty(views / f"{name}.lib")
        check_liberty(library, corner, ports, sdc, lef["size"], failures)
        if not quiet:
            arcs = sum(len(pin["arcs"]) for pin in library["pins"].values())
            print(f"liberty {corner}: {len(library['pins'])} pins, {arcs} arc kinds by related pin; "
                  f"no arcs on {', '.join(MODE_PINS)} (held by case analysis)")
        block = read_slack(views / "check" / f"block_{corner}.txt")
        wrapper = read_slack(views / "check" / f"wrapper_{corner}.txt")
        check_sdc(views, corner, block, failures, quiet)
        compared, worst = check_slack(block, wrapper, corner, sdc, failures)
        if not quiet:
            print(f"slack {corner}: {compared} port checks; closest to its margin {worst[1]}, "
                  f"{worst[0] * 1000:+.1f} ps of {worst[2] * 1000:.0f} ps; clocks and resets not compared")
    return failures


# ---------------------------------------------------------------------------
# Own test on damaged copies
# ---------------------------------------------------------------------------
def self_test(views, def_path, gds_path):
    import klayout.db as db

    if run_checks(views, def_path, gds_path, quiet=True):
        print("FAIL the views themselves do not pass")
        return 1
    scratch = Path(tempfile.mkdtemp(prefix="check_views_", dir="/tmp"))

    # A small DEF with the header and PINS section stands for the large one
    small_def = scratch / "pins.def"
    with open(def_path) as handle, open(small_def, "w") as out:
        keep = True
        for line in handle:
            if line.startswith(("ROW", "TRACKS", "GCELLGRID", "VIAS", "COMPONENTS")):
                keep = False
            if line.startswith("PINS"):
                keep = True
            if keep:
                out.write(line)
            if line.startswith("END PINS"):
                break

    # A small GDS with the top cell's pin shapes and labels alone
    shape_layers, label_layers = layer_map()
    layout = db.Layout()
    layout.read(str(gds_path))
    small = db.Layout()
    small.dbu = layout.dbu
    top = small.create_cell(TOP)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in shape_layers or (info.layer, info.datatype) in label_layers:
            target = small.layer(info)
            for shape in layout.cell(TOP).shapes(index).each():
                top.shapes(target).insert(shape)
    small_gds = scratch / "pins.gds"
    small.write(str(small_gds))

    def views_copy(name, edit=None):
        copy = scratch / name
        shutil.copytree(views, copy, ignore=shutil.ignore_patterns("*.spef", "*.v", "*.gds", "model"))
        if edit:
            path, old, new = edit
            text = (copy / path).read_text()
            if isinstance(old, tuple):
                start, end = old
                text = text[:start] + new + text[end:]
            elif old in text:
                text = text.replace(old, new, 1)
            else:
                raise SystemExit(f"test {name}: '{old}' not in {path}")
            (copy / path).write_text(text)
        return copy

    def gds_copy(name, change):
        copy = db.Layout()
        copy.read(str(small_gds))
        change(copy, copy.cell(TOP))
        path = scratch / f"{name}.gds"
        copy.write(str(path))
        return path

    def move_gds_pin(layout, cell):
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                if shape.is_box() and shape.property(1) == "prof_tvalid":
                    shape.box = shape.box.moved(0, 420)
                    return

    def rename_gds_label(layout, cell):
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                if shape.is_text() and shape.text.string == "smp_i[3]":
                    shape.text = db.Text("smp_i[4]", shape.text.trans)
                    return

    lef_text = (views / f"{TOP}.lef").read_text()
    first_rect = re.search(r"PIN ring_in_valid\b.*?RECT\s+([^;]+);", lef_text, re.S).group(1)
    x0, y0, x1, y1 = first_rect.split()
    moved_rect = f"{float(x0) - 0.48:g} {y0} {float(x1) - 0.48:g} {y1}"
    def_text = small_def.read_text()
    dwell_layer = re.search(r"- dwell_start .*?\+ LAYER (\S+)", def_text, re.S).group(1)
    slow_lib = f"{CORNERS['slow']}.lib"
    lib_text = (views / slow_lib).read_text()
    hold_group = re.search(r'(pin\("smp_q\[2\]"\).*?)(timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;)',
                           lib_text, re.S)
    if not hold_group:
        raise SystemExit(f"{slow_lib}: no hold arc of smp_q[2] to damage")
    sdc_text = (views / "check" / "sdc_func_slow.txt").read_text()
    sdc_worst = re.search(r"worst\s+func\s+(\S+)", sdc_text)
    wrapper_text = (views / "check" / "wrapper_fast.txt").read_text()
    tvalid = re.search(r"slack\s+prof_tvalid\s+(\S+)\s+(\S+)", wrapper_text)

    cases = [
        ("LEF pin moved", views_copy("lef_moved", (f"{TOP}.lef", first_rect, moved_rect)),
         small_def, small_gds, "ring_in_valid shapes differ between LEF and DEF"),
        ("LEF pin missing", views_copy("lef_missing", (f"{TOP}.lef", "PIN scan_mode", "PIN scan_mode_spare")),
         small_def, small_gds, "scan_mode missing in the LEF"),
        ("DEF pin on another layer", views, def_layer_change(scratch, small_def, "dwell_start", dwell_layer),
         small_gds, "dwell_start shapes differ between LEF and DEF"),
        ("GDS pin moved", views, small_def, gds_copy("gds_moved", move_gds_pin),
         "prof_tvalid shapes differ between LEF and GDS"),
        ("GDS label on the wrong pin", views, small_def, gds_copy("gds_label", rename_gds_label),
         "GDS label smp_i[4]"),
        ("Liberty hold arc dropped",
         views_copy("lib_arc", (slow_lib, hold_group.span(2),
                                'timing() {\n      related_pin : "clk";\n      timing_type : setup_falling;')),
         small_def, small_gds, "smp_q[2] lacks hold_rising on clk"),
        ("Liberty pin missing", views_copy("lib_pin", (slow_lib, 'pin("dwell_end")', 'pin("dwell_stop")')),
         small_def, small_gds, "liberty slow: no pin dwell_end"),
        ("Liberty area of the instances", views_copy("lib_area", (slow_lib, "area : 5104000.000;",
                                                                  "area : 4781458.296;")),
         small_def, small_gds, "liberty slow: area 4781458.296"),
        ("wrapper slack off", views_copy("slack", (f"check/wrapper_fast.txt", tvalid.group(0),
                                                   tvalid.group(0).replace(tvalid.group(1),
                                                                           f"{float(tvalid.group(1)) - 0.5:.6f}"))),
         small_def, small_gds, "slack fast: prof_tvalid setup"),
        ("hand-off SDC off", views_copy("sdc", ("check/sdc_func_slow.txt", sdc_worst.group(0),
                                                sdc_worst.group(0).replace(sdc_worst.group(1),
                                                                           f"{float(sdc_worst.group(1)) + 0.02:.4f}"))),
         small_def, small_gds, "sdc slow: worst setup"),
    ]
    caught = 0
    for label, case_views, case_def, case_gds, wanted in cases:
        failures = run_checks(case_views, case_def, case_gds, quiet=True)
        found = [failure for failure in failures if wanted in failure]
        if found:
            caught += 1
            print(f"PASS {label}: {found[0]}")
        else:
            print(f"FAIL {label}: not caught ({failures[:2]})")
    shutil.rmtree(scratch)
    print(f"{caught} passed, {len(cases) - caught} failed")
    return 0 if caught == len(cases) else 1


def def_layer_change(scratch, small_def, pin, layer):
    text = small_def.read_text()
    start = text.index(f"- {pin} ")
    end = text.index(";", start)
    other = "Metal2" if layer != "Metal2" else "Metal4"
    path = scratch / "def_layer.def"
    path.write_text(text[:start] + text[start:end].replace(f"+ LAYER {layer}", f"+ LAYER {other}") + text[end:])
    return path


def bad_model(views, bad):
    """A copy of the views whose fast model is the slow one, for the wrapper."""
    if bad.exists():
        shutil.rmtree(bad)
    (bad / "check").mkdir(parents=True)
    for name in (f"{TOP}.lef", f"{TOP}.{MODE}.sdc", f"{CORNERS['slow']}.lib"):
        shutil.copy(views / name, bad / name)
    shutil.copy(views / f"{CORNERS['slow']}.lib", bad / f"{CORNERS['fast']}.lib")
    for name in ("rim_wrapper.v", "wrapper_fast.sdc", "wrapper_slow.txt", "block_slow.txt", "block_fast.txt"):
        shutil.copy(views / "check" / name, bad / "check" / name)
    for path in (views / "check").glob("sdc_*.txt"):
        shutil.copy(path, bad / "check" / path.name)
    print(f"wrote {bad} with the slow model as the fast one")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["wrapper", "check", "bad-model"],
                        help="wrapper: write the wrapper and its constraints; check: compare the views; "
                             "bad-model: copy the views with the slow model as the fast one")
    parser.add_argument("views")
    parser.add_argument("paths", nargs="*", help="the DEF and the GDS for check, the copy's folder for bad-model")
    parser.add_argument("--test", action="store_true", help="damage copies and expect each check to fail")
    parser.add_argument("--expect", help="pass only if the checks fail with this text")
    args = parser.parse_args()
    views = Path(args.views)

    if args.action == "wrapper":
        return write_wrapper(views)
    if args.action == "bad-model":
        if len(args.paths) != 1:
            parser.error("bad-model needs the folder of the copy")
        return bad_model(views, Path(args.paths[0]))
    if len(args.paths) != 2:
        parser.error("check needs the DEF and the GDS")
    def_file, gds_file = (Path(path) for path in args.paths)
    for path in (def_file, gds_file):
        if not path.exists():
            print(f"FAIL {path} missing")
            return 1
    if args.test:
        return self_test(views, def_file, gds_file)

    failures = run_checks(views, def_file, gds_file, quiet=bool(args.expect))
    if args.expect:
        found = [failure for failure in failures if args.expect in failure]
        print(f"{'PASS' if found else 'FAIL'} expected failure '{args.expect}': "
              f"{len(found)} of {len(failures)} failures, such as {found[0] if found else failures[:1]}")
        return 0 if found else 1
    for failure in failures:
        print(f"FAIL {failure}")
    print("views: " + ("all checks met" if not failures else f"{len(failures)} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
