#!/usr/bin/env python3
# ============================================================================
# layout_maps.py
# Cell density and global-route overflow maps as PNG
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import read_sizes, write_png  # noqa: E402

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BIN = 20.0

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MACRO_FILL = (215, 215, 222)
MACRO_EDGE = (70, 70, 90)
CHANNEL_FILL = (205, 228, 250)
GAP_FILL = (200, 238, 200)
PIN = (0, 130, 0)
PIN_TICK = 6

# Density ramp from empty to full
DENSITY_STOPS = [
    (0.00, (255, 255, 255)),
    (0.25, (255, 237, 160)),
    (0.50, (254, 178, 76)),
    (0.75, (240, 59, 32)),
    (1.00, (128, 0, 38)),
]
HORIZONTAL = (215, 25, 28)
VERTICAL = (33, 102, 172)
OVERFLOW_FULL = 8

# 3 x 5 glyphs for the legends, one string of three bits a row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"],
    "+": ["000", "010", "111", "010", "000"],
    "H": ["101", "101", "111", "101", "101"],
    "V": ["101", "101", "101", "101", "010"],
    " ": ["000", "000", "000", "000", "000"],
}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_def(path):
    units = None
    die = None
    components = []
    pins = []
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / units, numbers[3] / units)
                elif line.startswith(("COMPONENTS ", "PINS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            if section == "COMPONENTS":
                match = component.search(text)
                if not match:
                    raise SystemExit(f"{path}: unplaced or unparsed component: {text.strip()[:120]}")
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
            else:
                match = pin_place.search(text)
                if match:
                    pins.append((int(match.group(1)) / units, int(match.group(2)) / units))
    if units is None or die is None or not components:
        raise SystemExit(f"{path}: no units, die area or components")
    return die, components, pins


def read_congestion(path):
    markers = []
    kind = None
    overflow = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip().split()[0].lower()
            elif words[0] == "comment:":
                match = re.search(r"congestion:(\d+)", line)
                if not match:
                    raise SystemExit(f"{path}:{number}: no overflow in '{line.strip()}'")
                overflow = int(match.group(1))
            elif words[0] == "bbox":
                match = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if not match or kind not in ("horizontal", "vertical") or overflow is None:
                    raise SystemExit(f"{path}:{number}: unparsed marker")
                markers.append((kind, overflow, tuple(float(value) for value in match.groups())))
                kind = overflow = None
            elif words[0] != "srcs:":
                raise SystemExit(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    return markers


# ---------------------------------------------------------------------------
# Floorplan features
# ---------------------------------------------------------------------------
def macro_boxes(components, sizes):
    boxes = {}
    for name, master, x, y, orient in components:
        if master != SRAM:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def channels_and_gap(boxes):
    # Covariance slice k is bank 0 below bank 1, and the demodulator pairs
    # stand side by side in a south and a north row.
    channels = []
    for k in range(5):
        lower = boxes.get(f"u_cov_mem.g_slice[{k}].u_bank0.u_macro")
        upper = boxes.get(f"u_cov_mem.g_slice[{k}].u_bank1.u_macro")
        if lower and upper:
            channels.append((lower[0], lower[3], upper[2], upper[1]))
    demodulator = sorted((box for name, box in boxes.items() if name.startswith("u_demod_mem.")), key=lambda box: (box[1], box[0]))
    rows = [demodulator[i:i + 2] for i in range(0, len(demodulator) - 1, 2)]
    for west, east in rows:
        channels.append((west[2], west[1], east[0], east[3]))
    gap = None
    if len(rows) == 2:
        gap = (rows[0][0][0], rows[0][0][3], rows[0][1][2], rows[1][0][1])
    return channels, gap


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
class Canvas:
    def __init__(self, die, scale, legend):
        self.scale = scale
        self.width = int(round(die[0] * scale))
        self.map_height = int(round(die[1] * scale))
        self.height = self.map_height + legend
        self.pixels = bytearray(WHITE * (self.width * self.height))

    def rows(self, y0, y1):
        top = max(0, self.map_height - int(round(y1 * self.scale)))
        bottom = min(self.map_height, max(top + 1, self.map_height - int(round(y0 * self.scale))))
        return top, bottom

    def columns(self, x0, x1):
        left = max(0, int(round(x0 * self.scale)))
        right = min(self.width, max(left + 1, int(round(x1 * self.scale))))
        return left, right

    def block(self, left, top, right, bottom, colour):
        line = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = (row * self.width + left) * 3
            self.pixels[start:start + len(line)] = line

    def fill(self, box, colour):
        left, right = self.columns(box[0], box[2])
        top, bottom = self.rows(box[1], box[3])
        self.block(left, top, right, bottom, colour)

    def outline(self, box, colour):
        left, right = self.columns(box[0], box[2])
        top, bottom = self.rows(box[1], box[3])
        self.block(left, top, right, top + 1, colour)
        self.block(left, bottom - 1, right, bottom, colour)
        self.block(left, top, left + 1, bottom, colour)
        self.block(right - 1, top, right, bottom, colour)

    def text(self, left, top, string, size=2):
        for char in string:
            for row, bits in enumerate(GLYPHS[char]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        x = left + column * size
                        y = top + row * size
                        self.block(x, y, x + size, y + size, BLACK)
            left += 4 * size
        return left

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)


def ramp(value, stops):
    value = min(max(value, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(round(a + (b - a) * share)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def shade(colour, share):
    return tuple(int(round(255 + (channel - 255) * share)) for channel in colour)


def draw_floorplan(canvas, boxes, pins, with_regions):
    if with_regions:
        channels, gap = channels_and_gap(boxes)
        for box in channels:
            canvas.fill(box, CHANNEL_FILL)
        if gap:
            canvas.fill(gap, GAP_FILL)
    for box in boxes.values():
        if with_regions:
            canvas.fill(box, MACRO_FILL)
        canvas.outline(box, MACRO_EDGE)
    canvas.block(0, 0, canvas.width, 1, BLACK)
    canvas.block(0, canvas.map_height - 1, canvas.width, canvas.map_height, BLACK)
    canvas.block(0, 0, 1, canvas.map_height, BLACK)
    canvas.block(canvas.width - 1, 0, canvas.width, canvas.map_height, BLACK)

    # pins as short ticks into the die from their edge
    for x, y in pins:
        column = min(canvas.width - 1, int(x * canvas.scale))
        row = min(canvas.map_height - 1, canvas.map_height - 1 - int(y * canvas.scale))
        distances = {"west": column, "east": canvas.width - 1 - column, "south": canvas.map_height - 1 - row, "north": row}
        edge = min(distances, key=distances.get)
        if edge == "west":
            canvas.block(0, row, PIN_TICK, row + 1, PIN)
        elif edge == "east":
            canvas.block(canvas.width - PIN_TICK, row, canvas.width, row + 1, PIN)
        elif edge == "north":
            canvas.block(column, 0, column + 1, PIN_TICK, PIN)
        else:
            canvas.block(column, canvas.map_height - PIN_TICK, column + 1, canvas.map_height, PIN)


# ---------------------------------------------------------------------------
# Maps
# ---------------------------------------------------------------------------
def density_map(die, components, pins, sizes, path, scale):
    columns = max(1, round(die[0] / BIN))
    rows = max(1, round(die[1] / BIN))
    bin_x = die[0] / columns
    bin_y = die[1] / rows
    area = [[0.0] * columns for _ in range(rows)]

    # cell area shared among the bins that each cell overlaps
    for name, master, x, y, orient in components:
        if master == SRAM or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for row in range(int(y // bin_y), min(rows - 1, int((y + height) // bin_y)) + 1):
            overlap_y = min(y + height, (row + 1) * bin_y) - max(y, row * bin_y)
            for column in range(int(x // bin_x), min(columns - 1, int((x + width) // bin_x)) + 1):
                overlap_x = min(x + width, (column + 1) * bin_x) - max(x, column * bin_x)
                if overlap_x > 0 and overlap_y > 0:
                    area[row][column] += overlap_x * overlap_y

    canvas = Canvas(die, scale, 40)
    peak = 0.0
    for row in range(rows):
        for column in range(columns):
            density = area[row][column] / (bin_x * bin_y)
            peak = max(peak, density)
            canvas.fill((column * bin_x, row * bin_y, (column + 1) * bin_x, (row + 1) * bin_y), ramp(density, DENSITY_STOPS))
    draw_floorplan(canvas, macro_boxes(components, sizes), pins, with_regions=False)

    # legend: the ramp from 0 to 100 %
    top = canvas.map_height + 8
    left = 10
    for step in range(200):
        canvas.block(left + step, top, left + step + 1, top + 12, ramp(step / 199, DENSITY_STOPS))
    canvas.text(left, top + 16, "0")
    canvas.text(left + 92, top + 16, "50")
    canvas.text(left + 186, top + 16, "100%")
    canvas.save(path)
    print(f"wrote {path} ({canvas.width} x {canvas.height}), {columns} x {rows} bins of "
          f"{bin_x:.1f} x {bin_y:.1f} um, peak density {peak:.2f}")


def congestion_map(die, components, pins, sizes, markers, path, scale, outlines=()):
    canvas = Canvas(die, scale, 40)
    boxes = macro_boxes(components, sizes)
    draw_floorplan(canvas, boxes, pins, with_regions=True)

    # both directions in one gcell are drawn as a blend
    cells = {}
    for kind, overflow, box in markers:
        cells.setdefault(box, {})[kind] = max(overflow, cells.get(box, {}).get(kind, 0))
    for box, kinds in cells.items():
        colours = [shade(HORIZONTAL if kind == "horizontal" else VERTICAL, 0.3 + 0.7 * min(overflow, OVERFLOW_FULL) / OVERFLOW_FULL)
                   for kind, overflow in kinds.items()]
        canvas.fill(box, tuple(sum(channel) // len(colours) for channel in zip(*colours)))
    draw_floorplan(canvas, boxes, [], with_regions=False)
    for box in outlines:
        canvas.outline(box, BLACK)

    # legend: each direction from 1 to the full colour
    top = canvas.map_height + 8
    left = 10
    for label, colour in (("H", HORIZONTAL), ("V", VERTICAL)):
        left = canvas.text(left, top + 2, label) + 4
        for step in range(OVERFLOW_FULL):
            canvas.block(left + step * 14, top, left + step * 14 + 12, top + 12,
                         shade(colour, 0.3 + 0.7 * (step + 1) / OVERFLOW_FULL))
        canvas.text(left, top + 16, "1")
        canvas.text(left + (OVERFLOW_FULL - 1) * 14, top + 16, str(OVERFLOW_FULL) + "+")
        left += OVERFLOW_FULL * 14 + 30
    canvas.save(path)
    horizontal = sum(1 for kind, _, _ in markers if kind == "horizontal")
    print(f"wrote {path} ({canvas.width} x {canvas.height}), {horizontal} horizontal and "
          f"{len(markers) - horizontal} vertical markers, overflow {sum(overflow for _, overflow, _ in markers)} tracks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="layout folder with 2_place.def and reports/")
    parser.add_argument("out", help="folder for the PNG files")
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per micron")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sizes = read_sizes()
    die, components, pins = read_def(os.path.join(args.layout, "2_place.def"))
    density_map(die, components, pins, sizes, os.path.join(args.out, "density.png"), args.scale)

    reports = os.path.join(args.layout, "reports")
    final = os.path.join(reports, "route_congestion.rpt")
    if not os.path.exists(final):
        raise SystemExit(f"no congestion report {final}")
    congestion_map(die, components, pins, sizes, read_congestion(final), os.path.join(args.out, "congestion.png"), args.scale)
    first = os.path.join(reports, "route_congestion_first.rpt")
    if os.path.exists(first):
        congestion_map(die, components, pins, sizes, read_congestion(first), os.path.join(args.out, "congestion_first.png"), args.scale)
    else:
        print(f"no first congestion report {first}, congestion_first.png not drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
