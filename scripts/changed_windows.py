#!/usr/bin/env python3
"""The DRC windows of the die that a metal-only change touches.

Sign-off's DRC judges the die in windows of a grid over the die area. This lists the windows that
hold a wire, via or patch of a rerouted net that is in one DEF and not in the other, so that the
draws that judge them can be chosen.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from eco_report import nets, statements


def die_area(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = values[0::2], values[1::2]
                return min(xs), min(ys), max(xs), max(ys)
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA")


def def_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return float(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")


def extent(statement):
    """Box of one statement's points: a path's ends, a via's place, a patch's corners."""
    points = []
    last = None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split(" RECT ")[0]):
        px = last[0] if x == "*" else int(x)
        py = last[1] if y == "*" else int(y)
        last = (px, py)
        points.append(last)
    if not points:
        raise ValueError(f"unparsed wiring '{statement}'")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = [min(xs), min(ys), max(xs), max(ys)]
    patch = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
    if patch:
        dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
        box = [points[0][0] + dx1, points[0][1] + dy1, points[0][0] + dx2, points[0][1] + dy2]
    return box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        names = [line.strip() for line in open(args.nets) if line.strip()]
        left, bottom, right, top = die_area(args.base)
        if die_area(args.eco) != (left, bottom, right, top):
            raise ValueError("the two DEFs have different die areas")
        base, eco = nets(args.base), nets(args.eco)
        width = (right - left) / args.columns
        height = (top - bottom) / args.rows
        windows = defaultdict(Counter)
        boxes = []
        for name in names:
            before = statements(base.get(name, (None, ""))[1])
            after = statements(eco.get(name, (None, ""))[1])
            for change, kind in ((after - before, "added"), (before - after, "removed")):
                for statement in change.elements():
                    box = extent(statement)
                    boxes.append((box, kind, statement.split()[0]))
                    for column in range(int((box[0] - left) // width), int((box[2] - left) // width) + 1):
                        for row in range(int((box[1] - bottom) // height), int((box[3] - bottom) // height) + 1):
                            windows[(column, row)][kind] += 1
    except (OSError, ValueError) as error:
        print(f"changed windows: {error}")
        return 1
    if not windows:
        print("changed windows: no changed wiring found")
        return 1
    lines = ["written by scripts/changed_windows.py (make revision-windows)", "",
             f"{len(windows)} of {args.columns * args.rows} windows hold changed wiring "
             f"({len(names)} rerouted nets); column,row: shapes added, removed"]
    for (column, row), counts in sorted(windows.items()):
        lines.append(f"{column},{row}: {counts['added']} added, {counts['removed']} removed")
    lines.append("")
    lines.append("changed shapes, um: box x0 y0 x1 y1, added or removed, layer")
    units = def_units(args.base)
    for box, kind, layer in boxes:
        lines.append(f"box {box[0] / units:.3f} {box[1] / units:.3f} {box[2] / units:.3f} {box[3] / units:.3f} {kind} {layer}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
