#!/usr/bin/env python3
"""Map of the spare groups and the revision bits over the die and its macros, as SVG."""
import argparse
import csv
import re
import sys
from collections import defaultdict

SCALE = 4.0
COLOURS = {"logic": "#2e86de", "dff": "#e67e22", "icg": "#c0392b", "revision": "#27ae60"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_layout(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                      text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1), re.M):
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: empty table")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--revision-bits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components = def_layout(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]

    def box(x, y, w, h, fill, stroke="none", opacity=1.0):
        return (f'<rect x="{(x - die[0]) * SCALE:.1f}" y="{(die[3] - y - h) * SCALE:.1f}" '
                f'width="{max(w * SCALE, 1.5):.1f}" height="{max(h * SCALE, 1.5):.1f}" fill="{fill}" '
                f'stroke="{stroke}" fill-opacity="{opacity}"/>')

    shapes = [box(die[0], die[1], width, height, "#101010", "#808080")]
    macros = 0
    for name, master, x, y, orient in components:
        if master.startswith("fake"):
            w, h = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                w, h = h, w
            shapes.append(box(x, y, w, h, "#d4e8a0", "#405020"))
            macros += 1
    counts = defaultdict(int)
    for row in read_table(args.spares):
        kind = row["kind"] if row["kind"] in ("dff", "icg") else "logic"
        counts[kind] += 1
        w, h = sizes[row["master"]]
        shapes.append(box(float(row["x_um"]), float(row["y_um"]), w, h, COLOURS[kind]))
    for row in read_table(args.revision_bits):
        counts["revision"] += 1
        w, h = sizes[row["master"]]
        shapes.append(box(float(row["x_um"]) - 1.0, float(row["y_um"]) - 1.0, w + 2.0, h + 2.0, COLOURS["revision"]))
    if not macros:
        raise ValueError(f"{args.def_file}: no macro placed")

    legend = [f'<text x="{8 + 150 * index}" y="{height * SCALE + 22:.0f}" font-family="DejaVu Sans" '
              f'font-size="16" fill="{COLOURS[kind]}">{kind} {counts[kind]}</text>' for index, kind in enumerate(COLOURS)]
    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE:.0f}" '
                  f'height="{height * SCALE + 30:.0f}">\n')
        out.write("<!-- written by scripts/spare_map.py from the final DEF and the spare tables -->\n")
        out.write("\n".join(shapes + legend) + "\n</svg>\n")
    print(f"spare map: {macros} macros, " + ", ".join(f"{kind} {counts[kind]}" for kind in COLOURS) + f", {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"spare map: {error}")
