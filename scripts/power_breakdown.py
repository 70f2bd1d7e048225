#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power of a window by unit and clock branch
# ============================================================================
"""Group the per-instance power of a sign-off power run by unit and by kind.

Cells that synthesis named after a register or a clock gate belong to the unit
in the first part of their name. Cells whose names synthesis or the layout made
up are given to the unit of the nearest named register that they feed. The
clock network is traced from each clock port through buffers, inverters and
clock gates: its cells are the trunk, the branch of the nearest clock gate
above them, or, where they drive an SRAM clock pin, an SRAM tap.
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
GATE_MASTERS = ("sg13g2_slgcp", "sg13g2_lgcp")
FILL_MASTERS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")
CLOCK_PORTS = ("clk", "ring_clk")

# Units in the order of the specification's unit table
UNITS = [
    ("g_engine[0]", "engine 0"),
    ("g_engine[1]", "engine 1"),
    ("g_engine[2]", "engine 2"),
    ("g_engine[3]", "engine 3"),
    ("u_drain", "drain"),
    ("u_scan_phase", "scan phase unit"),
    ("u_cov_acc", "accumulator"),
    ("u_cov_mem", "store slices"),
    ("u_demod", "demodulator"),
    ("u_demod_mem", "demodulator store"),
    ("u_smp", "sample input"),
    ("u_prof", "profile output"),
    ("u_ring", "register ring"),
    ("u_cfg", "crossings"),
    ("u_rst", "reset synchronizers"),
]


# ---------------------------------------------------------------------------
# Library and layout
# ---------------------------------------------------------------------------
def liberty_pins(path):
    """Cell -> set of output pins, and the set of register cells."""
    outputs = defaultdict(set)
    registers = set()
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            if cell and re.match(r"\s*ff\s*\(", line):
                registers.add(cell)
    return outputs, registers


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Instance -> master, and net -> list of (instance or PIN, pin)."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    section = "nets" if line.startswith("NETS ") else "special"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "special":
                continue
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                fields = text.split()
                masters[plain(fields[1])] = fields[2]
                continue
            head = text.split("+", 1)[0]
            fields = head.split()
            name = plain(fields[1])
            nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return masters, nets


# ---------------------------------------------------------------------------
# Units and clock network
# ---------------------------------------------------------------------------
def unit_of_name(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix + ".") or (prefix == "u_rst" and name.startswith("u_rst_")):
            return unit
    return None


def made_up(name):
    return unit_of_name(name) is None


def trace_clocks(masters, nets, outputs):
    """Clock cell -> (clock, branch), with branch 'trunk' or a gate's name."""
    driven_by = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in outputs.get(masters.get(inst, ""), ()):
                driven_by[net] = inst
            else:
                loads[net].append((inst, pin))
    net_of_output = {inst: net for net, inst in driven_by.items()}
    clock_cells = {}
    sram_taps = set()
    for clock in CLOCK_PORTS:
        if clock not in nets:
            continue
        queue = deque([(clock, "trunk")])
        while queue:
            net, branch = queue.popleft()
            for inst, pin in loads[net]:
                master = masters.get(inst, "")
                if master == SRAM:
                    if net != clock and net in driven_by:
                        sram_taps.add(driven_by[net])
                    continue
                below = None
                if master.startswith(GATE_MASTERS) and pin == "CLK":
                    below = inst
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    below = branch
                if below is None or inst in clock_cells:
                    continue
                clock_cells[inst] = (clock, branch if inst != below else branch, below)
                if inst in net_of_output:
                    queue.append((net_of_output[inst], below))
    return clock_cells, sram_taps, driven_by, loads


def attribute(masters, nets, registers, driven_by, loads, clock_cells):
    """Unit of every instance: its own name, or that of the registers it feeds."""
    unit = {}
    for inst in masters:
        named = unit_of_name(inst)
        if named:
            unit[inst] = named
    net_of_output = {inst: net for net, inst in driven_by.items()}
    for inst in masters:
        if inst in unit or inst in clock_cells:
            continue
        seen = {inst}
        queue = deque([inst])
        found = None
        while queue and found is None:
            current = queue.popleft()
            net = net_of_output.get(current)
            if net is None:
                continue
            for load, _pin in loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                if load in unit and unit_of_name(load):
                    found = unit[load]
                    break
                queue.append(load)
        unit[inst] = found or "ports and ties"
    return unit


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
def read_power(path):
    """Instance -> total power in mW, from the sign-off instance table."""
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = reader.fieldnames or []
        name_column = next((c for c in columns if c.lower() in ("instance", "inst", "name")), None)
        total_column = next((c for c in columns if c.lower().startswith("total")), None)
        if name_column is None or total_column is None:
            raise SystemExit(f"{path}: no instance or total column in {columns}")
        scale = 1000.0 if total_column.lower().endswith("_w") or "(w)" in total_column.lower() else 1.0
        for row in reader:
            power[plain(row[name_column])] = float(row[total_column]) * scale
    if not power:
        raise SystemExit(f"{path}: no instances")
    return power


def read_activity(path, period_ns):
    """Pin -> (transitions per cycle, probability of 1), from sign-off's activity."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if not found and not line.startswith('set "::so::activity'):
                continue
            if not found:
                raise SystemExit(f"{path}: unparsed line {line.strip()[:80]}")
            activity[plain(found.group(1))] = (float(found.group(2)) * period_ns * 1e-9, float(found.group(3)))
    if not activity:
        raise SystemExit(f"{path}: no activity")
    return activity


def kind_of(inst, master, registers, clock_cells):
    if master == SRAM:
        return "macros"
    if inst in clock_cells:
        return "clock"
    if master in registers:
        return "registers"
    if master.startswith(FILL_MASTERS):
        return "fill and ties"
    return "logic"


def toggles(args, masters, registers, clock_cells, unit, outputs):
    """Transitions per cycle of register and logic outputs by unit, and SRAM pins."""
    windows = []
    for entry in args.activity:
        name, _, path = entry.partition("=")
        windows.append((name, read_activity(path, args.period)))
    print()
    print("unit\tkind\tpins\t" + "\t".join(f"{name} transitions per cycle" for name, _a in windows))
    groups = defaultdict(list)
    for inst, master in masters.items():
        if inst in clock_cells or master == SRAM or master.startswith(FILL_MASTERS):
            continue
        kind = "register outputs" if master in registers else "logic outputs"
        for pin in outputs.get(master, ()):
            groups[(unit[inst], kind)].append(f"{inst}.{pin}")
    unit_names = [label for _prefix, label in UNITS]
    for label in unit_names:
        for kind in ("register outputs", "logic outputs"):
            pins = groups.get((label, kind))
            if not pins:
                continue
            values = []
            for _name, activity in windows:
                rates = [activity[pin][0] for pin in pins if pin in activity]
                if len(rates) < 0.95 * len(pins):
                    raise SystemExit(f"{label} {kind}: {len(pins) - len(rates)} pins without activity")
                values.append(f"{sum(rates) / len(rates):.4f}")
            print(f"{label}\t{kind}\t{len(pins)}\t" + "\t".join(values))
    print()
    print("SRAM pins\tmacros\t" + "\t".join(f"{name} accesses per 1000 cycles\t{name} address transitions\t{name} data transitions" for name, _a in windows))
    macros = sorted(inst for inst, master in masters.items() if master == SRAM)
    for label, prefix in (("covariance store", "u_cov_mem."), ("demodulator store", "u_demod_mem.")):
        members = [inst for inst in macros if inst.startswith(prefix)]
        cells = []
        for _name, activity in windows:
            try:
                access = sum(activity[f"{inst}.A_MEN"][1] for inst in members) * 1000 / len(members)
                address = sum(activity[f"{inst}.A_ADDR[{bit}]"][0] for inst in members for bit in range(8)) * 1000 / len(members)
                data = sum(activity[f"{inst}.A_DIN[{bit}]"][0] for inst in members for bit in range(64)) * 1000 / len(members)
            except KeyError as missing:
                raise SystemExit(f"no activity for SRAM pin {missing}")
            cells += [f"{access:.1f}", f"{address:.1f}", f"{data:.1f}"]
        print(f"{label}\t{len(members)}\t" + "\t".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF of the run")
    parser.add_argument("windows", nargs="+", help="NAME=power/instances.tsv of a sign-off run")
    parser.add_argument("--branches", help="write the clock power of every branch to this TSV")
    parser.add_argument("--activity", nargs="*", default=[], help="NAME=activity/activity.tcl of the same runs")
    parser.add_argument("--period", type=float, default=8.0, help="clk period in ns")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("PDK_ROOT is not set")
    outputs, registers = liberty_pins(Path(pdk) / LIBERTY)
    outputs[SRAM] = {f"A_DOUT[{bit}]" for bit in range(64)}
    masters, nets = read_def(args.def_file)
    clock_cells, sram_taps, driven_by, loads = trace_clocks(masters, nets, outputs)
    unit = attribute(masters, nets, registers, driven_by, loads, clock_cells)

    windows = []
    for entry in args.windows:
        name, _, path = entry.partition("=")
        power = read_power(path)
        missing = [inst for inst in masters if inst not in power and not masters[inst].startswith(FILL_MASTERS)]
        if len(missing) > 0.01 * len(masters):
            raise SystemExit(f"{path}: {len(missing)} instances of the layout have no power")
        windows.append((name, power))

    # Unit table: registers, logic and macros by unit
    flops = defaultdict(int)
    for inst, master in masters.items():
        if master in registers and inst not in clock_cells:
            flops[unit[inst]] += 1
    sums = [defaultdict(float) for _ in windows]
    clock_sums = [defaultdict(float) for _ in windows]
    totals = [0.0 for _ in windows]
    for index, (_name, power) in enumerate(windows):
        for inst, master in masters.items():
            value = power.get(inst, 0.0)
            totals[index] += value
            kind = kind_of(inst, master, registers, clock_cells)
            if kind == "clock":
                clock, branch, below = clock_cells[inst]
                if clock == "ring_clk":
                    part = "ring_clk tree"
                elif inst in sram_taps:
                    part = "SRAM taps"
                elif master.startswith(GATE_MASTERS):
                    part = f"gate cells, {unit.get(inst) or unit_of_name(inst) or 'other'}"
                elif below == "trunk":
                    part = "trunk"
                else:
                    part = f"branches, {unit_of_name(below) or 'other'}"
                clock_sums[index][part] += value
            else:
                sums[index][(unit[inst], kind)] += value

    names = [name for name, _power in windows]
    print("# Generated by scripts/power_breakdown.py; power by unit and kind (mW) and transitions per cycle")
    unit_names = [label for _prefix, label in UNITS] + ["ports and ties"]
    print("unit\tflops\t" + "\t".join(f"{n} registers (mW)\t{n} logic (mW)\t{n} macros (mW)" for n in names))
    for label in unit_names:
        if not flops[label] and not any(sums[i][(label, k)] for i in range(len(windows)) for k in ("registers", "logic", "macros")):
            continue
        cells = [str(flops[label])]
        for index in range(len(windows)):
            cells += [f"{sums[index][(label, kind)]:.3f}" for kind in ("registers", "logic", "macros")]
        print(label + "\t" + "\t".join(cells))
    parts = sorted({part for index in range(len(windows)) for part in clock_sums[index]})
    for part in parts:
        print(f"clock: {part}\t\t" + "\t".join(f"{clock_sums[i][part]:.3f}\t\t" for i in range(len(windows))))
    print("total\t\t" + "\t".join(f"{totals[i]:.3f}\t\t" for i in range(len(windows))))

    if args.activity:
        toggles(args, masters, registers, clock_cells, unit, outputs)

    if args.branches:
        with open(args.branches, "w") as handle:
            handle.write("# Generated by scripts/power_breakdown.py; clock power by branch (mW)\n")
            handle.write("branch\tcells\t" + "\t".join(names) + "\n")
            branch_cells = defaultdict(list)
            for inst, (clock, _branch, below) in clock_cells.items():
                if inst in sram_taps:
                    branch_cells["SRAM taps"].append(inst)
                elif below == "trunk":
                    branch_cells[f"{clock} trunk"].append(inst)
                else:
                    branch_cells[below].append(inst)
            for branch in sorted(branch_cells):
                members = branch_cells[branch]
                values = [sum(power.get(inst, 0.0) for inst in members) for _name, power in windows]
                handle.write(f"{branch}\t{len(members)}\t" + "\t".join(f"{v:.4f}" for v in values) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
