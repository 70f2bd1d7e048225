#!/usr/bin/env python3
# ============================================================================
# region_congestion.py
# Global-route overflow by placement region, with its map
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_regions  # noqa: E402
from layout_maps import congestion_map, read_congestion, read_def  # noqa: E402
from picture import read_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("png_file")
    parser.add_argument("--regions", help="region table of a floorplan with placement regions")
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per micron")
    args = parser.parse_args()

    sizes = read_sizes()
    die, components, pins = read_def(args.def_file)
    markers = read_congestion(args.report)
    regions = read_regions(args.regions) if args.regions else {}
    if not markers:
        print(f"{args.report}: no overflow")

    # each marker goes to the region that holds its centre
    areas = {name: (x1 - x0) * (y1 - y0) for name, (x0, y0, x1, y1) in regions.items()}
    areas["outside"] = die[0] * die[1] - sum(areas.values())
    tracks = dict.fromkeys(areas, 0)
    crowded = {name: set() for name in areas}
    for kind, overflow, (x0, y0, x1, y1) in markers:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        name = next((name for name, box in regions.items() if box[0] <= x < box[2] and box[1] <= y < box[3]), "outside")
        tracks[name] += overflow
        crowded[name].add((x0, y0, x1, y1))

    total = sum(tracks.values())
    horizontal = sum(overflow for kind, overflow, _ in markers if kind == "horizontal")
    print(f"overflow {total} tracks ({horizontal} horizontal, {total - horizontal} vertical) in {len(markers)} markers")
    print(f"{'region':10s} {'tracks':>8s} {'share':>7s} {'gcells':>7s} {'of area':>8s}")
    for name in list(regions) + ["outside"]:
        gcell_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in crowded[name])
        print(f"{name:10s} {tracks[name]:8d} {tracks[name] / max(total, 1):7.1%} {len(crowded[name]):7d} "
              f"{gcell_area / areas[name]:8.1%}")
    if markers:
        kind, overflow, (x0, y0, x1, y1) = max(markers, key=lambda marker: marker[1])
        print(f"worst gcell {overflow} {kind} tracks over at ({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f}) um")

    congestion_map(die, components, pins, sizes, markers, args.png_file, args.scale, outlines=regions.values())
    return 0


if __name__ == "__main__":
    sys.exit(main())
