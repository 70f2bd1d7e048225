#!/usr/bin/env python3
# ============================================================================
# gate_mutate.py
# Damaged netlist copies for the negative gate-level runs
# ============================================================================
"""Write a copy of a netlist with known faults, for the runs that must fail."""

import argparse
import re
import sys

import gate_netlist
from gate_chains import repin


def read_order(path):
    order = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, _ = line.split()
        order[(int(chain), int(position))] = name
    return order


def chain_position(order, chain, text):
    """A position, or a share of the chain's length such as 50%."""
    if text.endswith("%"):
        length = max((position for index, position in order if index == chain), default=0)
        return max(1, round(length * float(text[:-1]) / 100))
    return int(text)


def flop_at(order, chain, position):
    if (chain, position) not in order:
        raise SystemExit(f"no flop at chain {chain} position {position}")
    return order[(chain, position)]


def find_instance(netlist, name):
    """An instance by its full name, or by its register name before the '$'."""
    if name in netlist.cells:
        return name
    found = [cell for cell in netlist.cells if cell.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"no single instance {name} ({len(found)} found)")
    return found[0]


def output_buffer(netlist, port):
    source = netlist.driver.get(port)
    if source is None or not re.match(r"sg13g2_buf", netlist.cells.get(source[0], "")):
        raise SystemExit(f"{port} is not driven by a buffer")
    return source[0]


FAULTS = """Faults, any number of them:
  swap:CHAIN:POSITION   flops POSITION and POSITION+1 of a chain change places
  cut:CHAIN:POSITION    the scan input of that flop is tied low
  sce:CHAIN:POSITION    the scan enable of that flop is tied low
  x:PORT                the output buffer of PORT is driven unknown
  xlow:PORT             the output buffer of PORT is unknown where it would be low
  delay:INSTANCE        one more flop, with no reset, in front of the D input of
                        INSTANCE (a register name without its '$' suffix is enough)
Chain positions come from chain_order.txt of the good netlist (--order), and
can be a share of the chain, such as 50%.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=FAULTS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("faults", nargs="+")
    parser.add_argument("--order", help="chain_order.txt of the good netlist")
    args = parser.parse_args()

    netlist = gate_netlist.Netlist(args.netlist)
    netlist.link(gate_netlist.cell_outputs())
    order = read_order(args.order) if args.order else {}
    text = open(args.netlist).read()
    extra = []
    declarations = []

    for number, fault in enumerate(args.faults):
        kind, _, where = fault.partition(":")
        if kind in ("swap", "cut", "sce"):
            chain_text, position_text = where.split(":")
            chain = int(chain_text)
            position = chain_position(order, chain, position_text)
            first = flop_at(order, chain, position)
            if kind == "cut":
                text = repin(text, first, "SCD", "1'b0")
            elif kind == "sce":
                text = repin(text, first, "SCE", "1'b0")
            else:
                # before: A then B then C; after: B then A then C
                second = flop_at(order, chain, position + 1)
                third = flop_at(order, chain, position + 2)
                into_first = gate_netlist.escaped(netlist.net(first, "SCD"))
                text = repin(text, second, "SCD", into_first)
                text = repin(text, first, "SCD", gate_netlist.escaped(netlist.net(second, "Q")))
                text = repin(text, third, "SCD", gate_netlist.escaped(netlist.net(first, "Q")))
        elif kind in ("x", "xlow"):
            buffer = output_buffer(netlist, where)
            value = "1'bx"
            if kind == "xlow":
                value = gate_netlist.escaped(netlist.net(buffer, "A")) + " | 1'bx"
            text = repin(text, buffer, "A", value)
        elif kind == "delay":
            target = find_instance(netlist, where)
            late = f"gate_mutate_late_{number}"
            data = gate_netlist.escaped(netlist.net(target, "D"))
            clock = gate_netlist.escaped(netlist.net(target, "CLK"))
            text = repin(text, target, "D", late)
            extra.append(f" sg13g2_dfrbpq_1 gate_mutate_flop_{number} (.D({data}), "
                         f".CLK({clock}), .RESET_B(1'b1), .Q({late}));\n")
            declarations.append(f" wire {late};\n")
        else:
            raise SystemExit(f"unknown fault {fault}")
        print(f"fault {fault}")

    end = text.rindex("endmodule")
    text = text[:end] + "".join(extra) + text[end:]
    header_end = text.index(";", text.index("module")) + 1
    text = text[:header_end] + "\n" + "".join(declarations) + text[header_end:]
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
