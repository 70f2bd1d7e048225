# ============================================================================
# gate_netlist.py
# Flat netlist reader for the gate-level benches
# ============================================================================
"""Read a flat gate-level netlist of rim_top into instances, pins and drivers."""

import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]

PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|[^=]+?)\s*=\s*(.+)$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    """Net of one connection term: escaped names lose the backslash."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_terms(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(term) for term in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", text[1:-1])]
    return [net_name(text)] if text else []


def escaped(name):
    """Name as a Verilog identifier: escaped unless it is a simple one."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def cell_outputs(paths=None):
    """Output pin names of every kit cell, from the kit's models."""
    outputs = {}
    for path in paths or CELL_MODELS:
        if not os.path.exists(path):
            raise NetlistError(f"missing cell model {path}")
        module = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1].split("(")[0]
                outputs.setdefault(module, set())
            elif words[:1] == ["output"] and module:
                names = re.sub(r"\[[^\]]*\]", " ", line.split("output", 1)[1])
                outputs[module].update(re.findall(r"\w+", names))
    return outputs


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.assigns = {}
        self.driver = {}
        self.loads = {}
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        start = re.search(r"\bmodule\s+(\w+)", text)
        if not start:
            raise NetlistError(f"{path}: no module")
        self.top = start.group(1)
        if len(re.findall(r"\bmodule\s", text)) != 1:
            raise NetlistError(f"{path}: not a flat netlist of one module")
        header_end = text.index(";", start.end())
        body = text[header_end + 1:text.rindex("endmodule")]

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in re.findall(r"\\\S+|[\w$]+", names):
                    name = name.lstrip("\\")
                    if high is None:
                        self.ports[name] = (kind, 1)
                    else:
                        width = abs(int(high) - int(low)) + 1
                        self.ports[name] = (kind, width)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
            cell, name, connections = instance.groups()
            name = name.lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {pin: terms for pin, terms in PIN.findall(connections)}

    def link(self, outputs):
        """Fill in the driver and the loads of every net."""
        for name, cell in self.cells.items():
            if cell not in outputs:
                raise NetlistError(f"no model of cell {cell} ({name})")
            for pin, terms in self.pins[name].items():
                for bit, net in enumerate(reversed(split_terms(terms))):
                    if pin in outputs[cell]:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))
        for target, source in self.assigns.items():
            self.driver[target] = ("assign", source, 0)

    def net(self, instance, pin):
        terms = split_terms(self.pins[instance].get(pin, ""))
        if len(terms) != 1:
            raise NetlistError(f"{instance}.{pin}: expected one net, found {len(terms)}")
        return terms[0]

    def input_port(self, net):
        base = net.split("[")[0]
        return self.ports.get(base, ("", 0))[0] == "input"
