#!/usr/bin/env python3
# ============================================================================
# drop_port.py
# Turn output ports of a flat netlist into wires
# ============================================================================

import re
import sys


def drop_ports(text, names):
    for name in names:
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            raise ValueError("no module header")
        ports = [port.strip() for port in match.group(2).split(",")]
        if name not in ports:
            raise ValueError(f"no port {name} in the module header")
        kept = ",\n    ".join(port for port in ports if port != name)
        text = text[:match.start(2)] + "\n    " + kept + "\n" + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {name}")
    return text


def main():
    source, target, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
