#!/usr/bin/env python3
# ============================================================================
# mutant_copy.py
# RTL copy with one mutant written into it
# ============================================================================
"""Copy the RTL files that a mutant touches into OUT/rtl, with each of its
lines in the table replaced, and write OUT/files.txt: the design's file list
with the copies in place of the originals. A table row holds the mutant's
number, the file, the line number, the line as it reads and the line that
replaces it, separated by tabs. A line that does not read as expected stops
the copy. With --list, a unit bench's file list is copied to OUT too, with
the copies in place of the originals; a list that names none of the copied
files stops the copy, since its bench would run without the mutant."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("number")
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--list")
    args = parser.parse_args()

    edits = []
    for row in open(args.table).read().split("\n"):
        if row and not row.startswith("#"):
            fields = row.split("\t")
            if len(fields) != 5:
                print(f"mutant_copy: unreadable row '{row}'")
                return 1
            if fields[0] == args.number:
                edits.append(fields[1:])
    if not edits:
        print(f"mutant_copy: no row for mutant {args.number}")
        return 1

    files = json.load(open(args.design))["files"]
    copies = {}
    for name, number, old, new in edits:
        if name not in files:
            print(f"mutant_copy: {name} is not a design file")
            return 1
        if name not in copies:
            copies[name] = open(name).read().split("\n")
        lines = copies[name]
        index = int(number) - 1
        if not 0 <= index < len(lines) or lines[index] != old:
            print(f"mutant_copy: {name}:{number} does not read '{old}'")
            return 1
        lines[index] = new

    folder = os.path.join(args.out, "rtl")
    os.makedirs(folder, exist_ok=True)
    listed = []
    for name in files:
        if name in copies:
            path = os.path.join(folder, os.path.basename(name))
            with open(path, "w") as handle:
                handle.write("\n".join(copies[name]))
            listed.append(path)
        else:
            listed.append(name)
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join(listed) + "\n")

    if args.list:
        entries = open(args.list).read().split("\n")
        replaced = 0
        for index, entry in enumerate(entries):
            if entry.strip() in copies:
                entries[index] = os.path.join(folder, os.path.basename(entry.strip()))
                replaced += 1
        if not replaced:
            print(f"mutant_copy: {args.list} names no file of mutant {args.number}")
            return 1
        with open(os.path.join(args.out, os.path.basename(args.list)), "w") as handle:
            handle.write("\n".join(entries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
