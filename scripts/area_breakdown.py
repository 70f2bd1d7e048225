#!/usr/bin/env python3
# ============================================================================
# area_breakdown.py
# Cells, area and registers by unit of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+([^\s(]+)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def liberty_areas(paths):
    areas = {}
    registers = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                if cell and re.match(r"\s*ff\s*\(", line):
                    registers.add(cell)
    return areas, registers


def read_netlist(path):
    """Module name -> list of (master, instance name)."""
    modules = defaultdict(list)
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            found = MODULE.match(line)
            if found:
                current = found.group(1)
                modules[current]
                statement = ""
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS and not statement:
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def main():
    parser = argparse.ArgumentParser(description="Cells, area and registers by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="rim_top")
    parser.add_argument("--depth", type=int, default=3, help="levels of instances to list")
    arguments = parser.parse_args()

    areas, register_cells = liberty_areas(arguments.lib)
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit("no module " + arguments.top)

    totals = {}

    def total(module):
        if module in totals:
            return totals[module]
        cells = area = registers = 0
        for master, _ in modules[module]:
            if master in modules:
                sub = total(master)
                cells += sub[0]
                area += sub[1]
                registers += sub[2]
            elif master in areas:
                cells += 1
                area += areas[master]
                registers += master in register_cells
            else:
                sys.exit("no area for cell " + master)
        totals[module] = (cells, area, registers)
        return totals[module]

    def own(module):
        cells = area = registers = 0
        for master, _ in modules[module]:
            if master not in modules:
                cells += 1
                area += areas[master]
                registers += master in register_cells
        return cells, area, registers

    top = total(arguments.top)
    print("%-56s %9s %12s %9s %7s" % ("unit", "cells", "area um2", "registers", "share"))

    def walk(module, path, depth):
        cells, area, registers = total(module)
        print("%-56s %9d %12.0f %9d %6.1f%%" % (path, cells, area, registers, 100.0 * area / top[1]))
        children = [(name, master) for master, name in modules[module] if master in modules]
        if depth == 0 or not children:
            return
        cells, area, registers = own(module)
        if cells:
            print("%-56s %9d %12.0f %9d %6.1f%%" % (path + " (own cells)", cells, area, registers, 100.0 * area / top[1]))
        for name, master in sorted(children):
            walk(master, path + "." + name, depth - 1)

    walk(arguments.top, arguments.top, arguments.depth)


if __name__ == "__main__":
    main()
