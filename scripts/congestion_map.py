#!/usr/bin/env python3
"""Draw a placed DEF's cell density, its macros and the global router's overflowing gcells as a PPM."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("report", help="the global router's congestion report")
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
parser.add_argument("--bin", type=float, default=2.0, help="density bin in um")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width, height = die[2], die[3]
pixels_x, pixels_y = int(width * args.scale) + 1, int(height * args.scale) + 1
bins_x, bins_y = int(width / args.bin) + 1, int(height / args.bin) + 1

# cell sizes from the site grid: a placed cell counts its origin only, weighted by its row height
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
density = [[0] * bins_x for _ in range(bins_y)]
macros = []
macro_sizes = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_128x64": (8.36, 33.6)}
for match in re.finditer(r"- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", components):
    master = match.group(2)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    if master in macro_sizes:
        macros.append((x, y) + macro_sizes[master] + (match.group(5),))
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    density[min(int(y / args.bin), bins_y - 1)][min(int(x / args.bin), bins_x - 1)] += 1

items = re.findall(r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.report).read())

image = [[(255, 255, 255)] * pixels_x for _ in range(pixels_y)]
peak = max(max(row) for row in density) or 1
for row in range(pixels_y):
    for column in range(pixels_x):
        count = density[min(int(row / args.scale / args.bin), bins_y - 1)][min(int(column / args.scale / args.bin), bins_x - 1)]
        shade = 255 - int(190 * count / peak)
        image[row][column] = (shade, shade, shade)


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * args.scale)), min(pixels_y, int(y1 * args.scale) + 1)):
        for column in range(max(0, int(x0 * args.scale)), min(pixels_x, int(x1 * args.scale) + 1)):
            image[row][column] = colour


for x, y, macro_width, macro_height, orient in macros:
    fill(x, y, x + macro_width, y + macro_height, (150, 190, 230))
    pin_x = x if orient in ("N", "FS") else x + macro_width - 0.3
    fill(pin_x, y, pin_x + 0.3, y + macro_height, (40, 80, 160))
for direction, capacity, usage, overflow, x0, y0, x1, y1 in items:
    colour = (230, 30, 30) if direction == "Horizontal" else (240, 140, 0)
    margin = 0.6
    fill(float(x0) - margin, float(y0) - margin, float(x1) + margin, float(y1) + margin, colour)

with open(args.out, "wb") as out:
    out.write(f"P6 {pixels_x} {pixels_y} 255\n".encode())
    for row in reversed(image):
        out.write(bytes(value for pixel in row for value in pixel))
print(f"congestion_map: {len(items)} overflowing gcell edges, {len(macros)} macros, peak {peak} cells a bin")
