#!/usr/bin/env python3
# ============================================================================
# reset_structure.py
# Reset and clock structure around the engines of mutant 15
# ============================================================================
"""Check the reset and clock structure that the proof of mutant 15 relies
on, on the RTL as Yosys elaborates it (read_slang, proc, flatten and
opt_clean, which drops only unused cells). In rim_engine every state
element must be a flip-flop or memory port on the rising edge of clk or of
the output of a gate cell that gates clk, and rst_n must reach only the
active-low asynchronous clear of a flip-flop. In rim_top each engine's clock
and reset must come from its clock gate and its reset synchronizer, its load
pin must be the drain's load enable formed from the engine's load_ready and
three drain registers, and each engine reset and the stages of its
synchronizer must feed nothing else. engine_reset_proof must show the same
structure with both mode pins at 0. The gate cell and the SRAM macro are
boxes, and so are the engines in the last two. Every failed rule is printed
and the exit status is then 1."""

import argparse
import json
import os
import subprocess
import sys

GATE_CELL = "sg13g2_slgcp_1"
BOXES = ("rim_engine", GATE_CELL, "RM_IHPSG13_1P_256x64_c2_bm_bist")
EXTRA = ("tests/mutants/gate_cell_model.sv", "tests/mutants/sram_box.sv")

FLOPS = {
    "$dff": None, "$dffe": None,
    "$adff": "ARST", "$adffe": "ARST",
    "$aldff": "ALOAD", "$aldffe": "ALOAD",
    "$sdff": None, "$sdffe": None, "$sdffce": None,
}
MEMORY = ("$memrd_v2", "$memwr_v2", "$meminit_v2", "$meminit")
ORS = ("$or", "$logic_or", "$reduce_or")
LOGIC = ("$and", "$or", "$xor", "$xnor", "$not", "$mux", "$logic_not", "$logic_and", "$logic_or",
         "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$eq", "$ne")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.alias = {}
        for cell in self.cells.values():
            if cell["type"] == "$buf":
                for source, target in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    self.alias[target] = source
        self.driver = {}
        self.sinks = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = self.net(bit)
                if port["direction"] == "input":
                    self.driver[key] = ("port", name, index)
                else:
                    self.sinks.setdefault(key, []).append(("port", name, index))
        for name, cell in self.cells.items():
            if cell["type"] == "$buf":
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    key = self.net(bit)
                    if directions.get(pin) == "output":
                        self.driver[key] = (name, pin, index)
                    else:
                        self.sinks.setdefault(key, []).append((name, pin, index))

    def net(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 10000:
                raise ValueError("buffer loop")
        return bit

    def pin(self, name, pin, index=0):
        return self.net(self.cells[name]["connections"][pin][index])

    def port(self, name, index=0):
        return self.net(self.module["ports"][name]["bits"][index])

    def wire(self, name, index=0):
        if name not in self.module["netnames"]:
            return None
        return self.net(self.module["netnames"][name]["bits"][index])


def elaborate(files, top, boxes, work, options=""):
    script = os.path.join(work, f"{top}.ys")
    result = os.path.join(work, f"{top}.json")
    box_options = " ".join(f"--blackboxed-module {box}" for box in boxes)
    with open(script, "w") as handle:
        handle.write(f"read_slang -D FUNCTIONAL --ignore-assertions {box_options} "
                     f"{' '.join(files)} --top {top} {options}\n")
        handle.write(f"hierarchy -top {top}\nproc\nflatten\nopt_clean\nwrite_json {result}\n")
    log = os.path.join(work, f"{top}.log")
    status = subprocess.run(["yosys", "-q", "-l", log, script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"yosys failed on {top}, see {log}")
    return Netlist(json.load(open(result))["modules"][top])


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if set(value) <= {"0", "1"} else None


# ---------------------------------------------------------------------------
# Engine rules
# ---------------------------------------------------------------------------

def check_engine(net, errors):
    clk = net.port("clk")
    rst = net.port("rst_n")

    # Gate cells on clk, whose outputs may clock state elements
    gated = {}
    for name, cell in net.cells.items():
        if cell["type"] == GATE_CELL:
            if net.pin(name, "CLK") != clk:
                errors.append(f"engine: gate cell {name} does not gate clk")
            else:
                gated[net.pin(name, "GCLK")] = name

    flops = 0
    writes = 0
    on_gates = 0
    for name, cell in net.cells.items():
        kind = cell["type"]
        stateful = any(word in kind for word in ("dff", "latch", "$sr", "$ff", "mem"))
        if kind == GATE_CELL:
            continue
        if not kind.startswith("$"):
            errors.append(f"engine: {name} is an instance of {kind}, not flattened")
        elif stateful and kind not in FLOPS and kind not in MEMORY:
            errors.append(f"engine: {name} is a {kind}, which is not a flip-flop on clk")
        elif kind in FLOPS or kind == "$memwr_v2" or (kind == "$memrd_v2" and parameter(cell, "CLK_ENABLE")):
            flops += kind in FLOPS
            writes += kind == "$memwr_v2"
            clock = net.pin(name, "CLK")
            if clock not in [clk] + list(gated) or parameter(cell, "CLK_POLARITY") != 1:
                errors.append(f"engine: {name} ({kind}) is not clocked on the rising edge of clk "
                              "or of a gate cell on clk")
            on_gates += clock in gated
        if kind in ("$aldff", "$aldffe"):
            if not all(bit in ("0", "1") for bit in cell["connections"]["AD"]):
                errors.append(f"engine: {name} loads a value that is not constant")
    if not flops:
        errors.append("engine: no flip-flop found")

    # A gated clock reaches only clock pins
    for output, gate in gated.items():
        for name, pin, _ in net.sinks.get(output, []):
            if name == "port" or pin != "CLK":
                errors.append(f"engine: output of {gate} reaches {pin} of {name}, not a clock pin")
    print(f"engine: {flops} flip-flops, {writes} memory write ports, {len(gated)} gate cells on clk "
          f"clocking {on_gates} of them, {len(net.sinks.get(rst, []))} pins on rst_n")

    uses = net.sinks.get(rst, [])
    if not uses:
        errors.append("engine: rst_n reaches no flip-flop")
    for name, pin, _ in uses:
        if name == "port":
            errors.append(f"engine: rst_n drives output {pin}")
            continue
        cell = net.cells[name]
        clear = FLOPS.get(cell["type"])
        if clear is None or pin != clear or parameter(cell, clear + "_POLARITY") != 0:
            errors.append(f"engine: rst_n reaches {pin} of {name} ({cell['type']}), "
                          "not an active-low asynchronous clear")


# ---------------------------------------------------------------------------
# Engine neighbourhood rules
# ---------------------------------------------------------------------------

def flop_of(net, bit, suffix, clk, clear, subject, errors):
    """Name of the flop whose Q drives bit, if it is the register suffix on
    clk with an active-low asynchronous clear from clear to 0."""
    name, pin, index = net.driver.get(bit, (None, None, 0))
    if name in (None, "port") or not (name == suffix or name.endswith("$" + suffix)) or pin != "Q":
        errors.append(f"{subject}: {suffix} does not drive this net (driver {name} {pin})")
        return None
    cell = net.cells[name]
    kind = cell["type"]
    pin_clear = FLOPS.get(kind)
    if pin_clear is None:
        errors.append(f"{subject}: {name} is a {kind}, not a flip-flop with a clear")
        return None
    if pin_clear == "ALOAD":
        value = cell["connections"]["AD"][index]
    else:
        value = cell["parameters"]["ARST_VALUE"][::-1][index]
    if net.pin(name, "CLK") != clk or parameter(cell, "CLK_POLARITY") != 1:
        errors.append(f"{subject}: {name} is not on the rising edge of clk")
    if net.pin(name, pin_clear) != clear or parameter(cell, pin_clear + "_POLARITY") != 0:
        errors.append(f"{subject}: {name} is not cleared by the expected reset")
    if value != "0":
        errors.append(f"{subject}: {name} bit {index} is not cleared to 0")
    return name


def sync_output(net, bit, instance, clk, source, scan_mode, subject, errors):
    """Check that bit is rst_out_n of a rim_reset_sync named instance on clk
    and source, and return its two stages."""
    name, pin, _ = net.driver.get(bit, (None, None, 0))
    if name is None or name == "port" or net.cells[name]["type"] != "$mux" or pin != "Y":
        errors.append(f"{subject}: {instance} output is not a scan bypass multiplexer")
        return None, None, None
    if net.pin(name, "S") != scan_mode:
        errors.append(f"{subject}: {instance} bypass is not selected by scan_mode")
    if net.pin(name, "B") != source:
        errors.append(f"{subject}: {instance} bypass does not pass core_rst_n")
    second = flop_of(net, net.pin(name, "A"), f"{instance}.stage_second", clk, source, subject, errors)
    if second is None:
        return name, None, None
    first = flop_of(net, net.pin(second, "D"), f"{instance}.stage_first", clk, source, subject, errors)
    if first is not None and net.pin(first, "D") != "1":
        errors.append(f"{subject}: {instance}.stage_first does not load 1")
    return name, first, second


def cone(net, bit, stop):
    """Leaves of the combinational logic that drives bit. A leaf is a
    constant, a flip-flop output, a port, a box output or a net in stop."""
    leaves = set()
    cells = set()
    pending = [bit]
    while pending:
        bit = pending.pop()
        if bit in ("0", "1") or bit in stop:
            leaves.add(bit)
            continue
        name = net.driver.get(bit, (None,))[0]
        if name in (None, "port"):
            leaves.add(bit)
            continue
        if name in cells:
            continue
        kind = net.cells[name]["type"]
        if kind not in LOGIC:
            leaves.add(bit)
            continue
        cells.add(name)
        directions = net.cells[name].get("port_directions", {})
        for port, bits in net.cells[name]["connections"].items():
            if directions.get(port) == "input":
                pending.extend(net.net(item) for item in bits)
    return leaves


def evaluate(net, bit, values, memo):
    """Value of bit with the leaves set by values."""
    if bit in values:
        return values[bit]
    if bit in ("0", "1"):
        return int(bit)
    name, pin, index = net.driver[bit]
    if name not in memo:
        cell = net.cells[name]
        connections = cell["connections"]

        def word(port):
            return [evaluate(net, net.net(item), values, memo) for item in connections[port]]

        def sized(port, width):
            bits = word(port)
            fill = bits[-1] if parameter(cell, port + "_SIGNED") else 0
            return (bits + [fill] * width)[:width]

        kind = cell["type"]
        width = len(connections["Y"])
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a, b = sized("A", width), sized("B", width)
            table = {"$and": lambda x, y: x & y, "$or": lambda x, y: x | y,
                     "$xor": lambda x, y: x ^ y, "$xnor": lambda x, y: 1 - (x ^ y)}[kind]
            result = [table(x, y) for x, y in zip(a, b)]
        elif kind == "$not":
            result = [1 - x for x in sized("A", width)]
        elif kind == "$mux":
            result = word("B") if word("S")[0] else word("A")
        else:
            a = word("A")
            b = word("B") if "B" in connections else []
            value = {
                "$logic_not": lambda: not any(a),
                "$logic_and": lambda: any(a) and any(b),
                "$logic_or": lambda: any(a) or any(b),
                "$reduce_and": lambda: all(a),
                "$reduce_or": lambda: any(a),
                "$reduce_bool": lambda: any(a),
                "$reduce_xor": lambda: sum(a) % 2 == 1,
                "$eq": lambda: a == b,
                "$ne": lambda: a != b,
            }[kind]()
            result = [int(value)] + [0] * (width - 1)
        memo[name] = result
    return memo[name][index]


def check_load(net, subject, load, leaves_expected, errors):
    """The load enable must be engine & ((armed & ready) | row1) of the
    four nets in leaves_expected, in that order."""
    engine, armed, row1, ready = leaves_expected
    leaves = cone(net, load, set(leaves_expected))
    if leaves != set(leaves_expected):
        errors.append(f"{subject}: load enable is formed from {len(leaves)} nets that are not "
                      "the drain's engine, armed and row 1 registers and the engine's load_ready")
        return
    for number in range(16):
        values = {net_bit: (number >> place) & 1 for place, net_bit in enumerate(leaves_expected)}
        expected = values[engine] & ((values[armed] & values[ready]) | values[row1])
        if evaluate(net, load, values, {}) != expected:
            errors.append(f"{subject}: load enable differs from engine_q & ((armed & load_ready) "
                          f"| row1_beat) at engine {values[engine]}, armed {values[armed]}, "
                          f"row1 {values[row1]}, ready {values[ready]}")
            return


def check_neighbourhood(net, subject, engines, names, scan_mode, scan_en, errors):
    clk = net.port("clk")
    source = net.wire("core_rst_n")
    drain_reset = net.wire("rst_drain_n")
    for name, bit in (("core_rst_n", source), ("rst_drain_n", drain_reset)):
        if bit is None:
            errors.append(f"{subject}: no net {name}")
    found = sorted(name for name, cell in net.cells.items() if cell["type"] == "rim_engine")
    if found != sorted(names["engine"].format(n) for n in range(engines)):
        errors.append(f"{subject}: engines are {found}, expected {engines}")
        return
    print(f"{subject}: engines found: {len(found)}")

    sync_output(net, drain_reset, names["drain_sync"], clk, source, scan_mode, subject, errors)

    for n in range(engines):
        engine = names["engine"].format(n)
        gate = names["gate"].format(n)
        load = net.pin(engine, "drain_load")
        busy = net.pin(engine, "busy")
        reset = net.pin(engine, "rst_n")

        if load != net.wire(names["wake"], n) or busy != net.wire(names["busy"], n) \
                or reset != net.wire("rst_engine_n", n):
            errors.append(f"{subject}: pins of {engine} are not {names['wake']}[{n}], "
                          f"{names['busy']}[{n}] and rst_engine_n[{n}]")

        if gate not in net.cells or net.driver.get(net.pin(engine, "clk"), ())[:2] != (gate, "GCLK"):
            errors.append(f"{subject}: clock of {engine} is not GCLK of {gate}")
        else:
            if net.pin(gate, "CLK") != clk:
                errors.append(f"{subject}: {gate} does not gate clk")
            if net.pin(gate, "SCE") != scan_en:
                errors.append(f"{subject}: test enable of {gate} is not scan_en")
            name, pin, _ = net.driver.get(net.pin(gate, "GATE"), (None, None, 0))
            terms = []
            if name not in (None, "port") and net.cells[name]["type"] in ORS and pin == "Y":
                terms = sorted(str(net.net(bit)) for port in ("A", "B") if port in net.cells[name]["connections"]
                               for bit in net.cells[name]["connections"][port])
            if terms != sorted([str(load), str(busy)]):
                errors.append(f"{subject}: enable of {gate} is not the load enable OR busy of {engine}")

        registers = []
        for suffix, bit in ((names["engine_q"], n), (names["armed"], 0), (names["row1"], 0)):
            found = [name for name, cell in net.cells.items()
                     if (name == suffix or name.endswith("$" + suffix)) and "Q" in cell["connections"]]
            if len(found) != 1 or bit >= len(net.cells[found[0]]["connections"]["Q"]):
                errors.append(f"{subject}: no single register {suffix} with bit {bit}")
                break
            output = net.pin(found[0], "Q", bit)
            flop_of(net, output, suffix, clk, drain_reset, subject, errors)
            registers.append(output)
        else:
            check_load(net, f"{subject}: {engine}", load, registers + [net.pin(engine, "load_ready")], errors)

        mux, first, second = sync_output(net, reset, names["engine_sync"].format(n), clk, source,
                                         scan_mode, subject, errors)
        if names.get("fanout") and first and second:
            expected = {
                reset: [(engine, "rst_n")],
                net.pin(second, "Q"): [(mux, "A")],
                net.pin(first, "Q"): [(second, "D")],
            }
            for bit, sinks in expected.items():
                actual = sorted(sink[:2] for sink in net.sinks.get(bit, []))
                if actual != sinks:
                    errors.append(f"{subject}: {net.driver[bit][0]} feeds {actual}, expected {sinks}")


TOP = {
    "engine": "g_engine[{}].u_engine",
    "gate": "g_engine[{}].u_clock_gate.u_cell",
    "wake": "eng_wake",
    "busy": "engine_busy",
    "engine_q": "u_drain.engine_q",
    "armed": "u_drain.armed",
    "row1": "u_drain.row1_beat",
    "drain_sync": "u_rst_drain",
    "engine_sync": "g_engine_reset[{}].u_rst_engine",
    "fanout": True,
}

WRAPPER = {
    "engine": "u_engine",
    "gate": "u_clock_gate.u_cell",
    "wake": "drain_load",
    "busy": "busy",
    "engine_q": "engine_q",
    "armed": "armed",
    "row1": "row1_beat",
    "drain_sync": "u_rst_drain",
    "engine_sync": "u_rst_engine",
}


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder for the Yosys scripts, logs and netlists")
    parser.add_argument("--files", help="file list, one a line (mutant_copy.py's files.txt)")
    parser.add_argument("--design", default="tests/mutants/reset_structure.json")
    parser.add_argument("--engines", type=int, default=3)
    args = parser.parse_args()

    if args.files:
        files = [line for line in open(args.files).read().split("\n") if line]
    else:
        files = json.load(open(args.design))["files"]
    files = [name for name in files if name not in EXTRA] + list(EXTRA)
    os.makedirs(args.work, exist_ok=True)

    errors = []
    try:
        engine = elaborate(files, "rim_engine", BOXES[1:], args.work)
        top = elaborate(files, "rim_top", BOXES, args.work, f"-G NUM_ENGINES={args.engines}")
        wrapper = elaborate(files, "engine_reset_proof", BOXES, args.work)
    except (RuntimeError, KeyError, ValueError) as error:
        print(f"reset_structure: {error}")
        return 1

    check_engine(engine, errors)
    check_neighbourhood(top, "top", args.engines, TOP, top.port("scan_mode"), top.port("scan_en"), errors)
    check_neighbourhood(wrapper, "wrapper", 1, WRAPPER, "0", "0", errors)

    for error in errors:
        print(error)
    print(f"reset_structure: {len(errors)} rules failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
