#!/usr/bin/env python3
# ============================================================================
# picture.py
# PNG of a placed DEF, cells coloured by unit and engine
# ============================================================================

import argparse
import os
import re
import struct
import zlib

from check_floorplan import read_regions

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")

# Unit colours, by instance name prefix; the first match wins
UNITS = [
    ("u_cov_acc",     (67, 147, 195)),
    ("u_cov_mem",     (33, 102, 172)),
    ("u_demod_mem",   (27, 120, 55)),
    ("u_demod",       (90, 174, 97)),
    ("u_smp",         (166, 219, 160)),
    ("u_drain",       (153, 112, 171)),
    ("u_prof",        (0, 200, 210)),
    ("u_ring",        (254, 224, 139)),
    ("u_cfg",         (253, 174, 97)),
]
ENGINES = [(214, 96, 77), (140, 45, 4), (197, 27, 125), (120, 120, 40)]
ENGINE_NAME = re.compile(r"^g_engine\[(\d+)\]\.")
OTHER = (190, 190, 190)
MACRO = (110, 110, 130)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
REGION_EDGE = (0, 0, 0)

# Any two colours differ by at least this much, summed over the channels
COLOUR_DISTANCE = 80

# Nets with more pins than this (clocks, resets, enables, broadcast buses)
# carry no unit from one cell to the next.
LOCAL_NET_PINS = 32


def read_sizes():
    sizes = {}
    for name in LEFS:
        macro = None
        with open(os.path.join(PLATFORM, "lef", name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    nets = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    section = None
    members = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = placement.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    members = []
                    nets.append(members)
                    text = text[2:].split(None, 1)[1] if len(text[2:].split(None, 1)) > 1 else ""
                if members is None:
                    continue
                if text.startswith("+") or text.startswith(";"):
                    members = None
                    continue
                for name in connection.findall(text):
                    if name not in ("PIN", "*") and not name[0].isdigit():
                        members.append(name.replace("\\", ""))
                if text.endswith(";"):
                    members = None
    return die, components, nets


def unit_of(name):
    match = ENGINE_NAME.match(name)
    if match:
        engine = int(match.group(1))
        if engine >= len(ENGINES):
            raise SystemExit(f"engine {engine}: no colour, {len(ENGINES)} engines have one")
        return ENGINES[engine]
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return None


# Synthesis keeps names on registers only. Every other cell takes the colour
# of the nearest named cell, found breadth-first over local nets.
def attribute(components, nets):
    colour = {}
    frontier = []
    for name, _, _, _, _ in components:
        found = unit_of(name)
        if found:
            colour[name] = found
            frontier.append(name)
    neighbours = {}
    for members in nets:
        if len(members) <= LOCAL_NET_PINS:
            for name in members:
                neighbours.setdefault(name, []).append(members)
    while frontier:
        following = []
        for name in frontier:
            for members in neighbours.get(name, ()):
                for other in members:
                    if other not in colour:
                        colour[other] = colour[name]
                        following.append(other)
        frontier = following
    return colour


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def check_colours():
    named = [(prefix, colour) for prefix, colour in UNITS] + [(f"engine {n}", colour) for n, colour in enumerate(ENGINES)]
    named += [("other cells", OTHER), ("macros", MACRO), ("background", BACKGROUND)]
    for first, (name, colour) in enumerate(named):
        for other, other_colour in named[first + 1:]:
            if sum(abs(a - b) for a, b in zip(colour, other_colour)) < COLOUR_DISTANCE:
                raise SystemExit(f"colours of {name} and {other} are too alike")


def main():
    check_colours()
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--regions", help="region table of the floorplan, drawn as outlines")
    args = parser.parse_args()

    sizes = read_sizes()
    die, components, nets = read_def(args.def_file)
    colour = attribute(components, nets)
    scale = args.width / die[0]
    width = args.width
    height = int(round(die[1] * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, shade):
        left = max(0, int(x0 * scale))
        right = min(width, max(left + 1, int(x1 * scale)))
        top = max(0, height - int(y1 * scale))
        bottom = min(height, max(top + 1, height - int(y0 * scale)))
        line = bytes(shade) * (right - left)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + len(line)] = line

    # macros first, cells over them
    ordered = sorted(components, key=lambda item: not item[1].startswith("RM_IHPSG13"))
    for name, master, x, y, orient in ordered:
        if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        shade = MACRO if master.startswith("RM_IHPSG13") else colour.get(name, OTHER)
        fill(x, y, x + size_x, y + size_y, shade)

    regions = read_regions(args.regions) if args.regions else {}
    for x0, y0, x1, y1 in regions.values():
        edge = 2 / scale
        for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
            fill(*box, REGION_EDGE)

    for row in (0, height - 1):
        pixels[row * width * 3:(row + 1) * width * 3] = bytes(OUTLINE) * width
    for row in range(height):
        for column in (0, width - 1):
            start = (row * width + column) * 3
            pixels[start:start + 3] = bytes(OUTLINE)

    write_png(args.png_file, width, height, pixels)
    logic = [name for name, master, _, _, _ in components
             if master in sizes and not master.startswith(("RM_IHPSG13", "sg13g2_fill", "sg13g2_decap", "sg13g2_tap"))]
    grey = sum(1 for name in logic if name not in colour)
    print(f"wrote {args.png_file} ({width} x {height}), {len(logic) - grey} cells coloured by unit, {grey} grey, "
          f"{len(regions)} regions outlined")


if __name__ == "__main__":
    main()
