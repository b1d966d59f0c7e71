#!/usr/bin/env python3
"""Which windows of the die each DRC draw of a sign-off run checked, and their union."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (235, 0)
BLOCKAGES = (31, 0)


class DrawError(Exception):
    pass


def die_box(layout):
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        raise DrawError("a window holds no die boundary")
    box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    if box.empty():
        raise DrawError("a window's die boundary is empty")
    return box


def read_draw(folder, columns, rows):
    files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.findall(r"window(\d+)", path.name)[0]))
    if not files:
        raise DrawError(f"no window*.gds in {folder}")
    die = None
    tiles = []
    clips = []
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        box = die_box(layout)
        if die is None:
            die = box
        elif box != die:
            raise DrawError(f"{path.name}: die {box} differs from {die}")
        width = die.width() / columns
        height = die.height() / rows

        # each layer is clipped to the window and its margin, while the die's rails, the
        # boundary, the placement blockages (31/0) and long wires run beyond it, so the window is
        # the union of the layers' extents below two tiles. (Until release 1.3 the median of
        # those extents placed it; next to a macro, where only a strip of cells shows, that put
        # two windows of one draw on one tile.)
        extents = []
        for index in layout.layer_indexes():
            if (layout.get_info(index).layer, layout.get_info(index).datatype) in (BOUNDARY, BLOCKAGES):
                continue
            extent = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if extent.empty() or extent.width() > 2 * width or extent.height() > 2 * height:
                continue
            extents.append(extent)
        if not extents:
            raise DrawError(f"{path.name}: no layer places the window")
        clip = db.DBox(min(e.left for e in extents), min(e.bottom for e in extents),
                       max(e.right for e in extents), max(e.top for e in extents))
        column = int((clip.center().x - die.left) // width)
        row = int((clip.center().y - die.bottom) // height)
        if not (0 <= column < columns and 0 <= row < rows):
            raise DrawError(f"{path.name}: window ({column}, {row}) lies off the die")
        tiles.append((column, row))
        clips.append(clip)
    if len(set(tiles)) != len(tiles):
        raise DrawError(f"{folder}: two windows of one draw fall on the same tile")
    return tiles, clips


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER",
                        help="a draw's name and its drc/ folder of a sign-off run")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--changed", type=Path, help="the windows that a metal change touches (make revision-windows)")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    draws = []
    draw_clips = {}
    try:
        for item in arguments.draw:
            name, separator, folder = item.partition("=")
            if not separator:
                raise DrawError(f"--draw {item}: expected NAME=FOLDER")
            tiles, clips = read_draw(Path(folder), arguments.columns, arguments.rows)
            draws.append((name, tiles))
            draw_clips[name] = clips
    except DrawError as error:
        print(f"drc windows: {error}", file=sys.stderr)
        return 1

    total = arguments.columns * arguments.rows
    lines = []
    for number, (name, tiles) in enumerate(draws, 1):
        others = set().union(*(set(t) for n, t in draws if n != name)) if len(draws) > 1 else set()
        lines.append(f"draw {number} ({name}): {len(tiles)} of {total} windows, "
                     f"{len(set(tiles) - others)} in no other draw")
    union = set().union(*(set(tiles) for _, tiles in draws))
    lines.append(f"all draws: {len(union)} of {total} windows, {total - len(union)} in none")
    lines.append("")
    lines.append("map, top row first; a digit is the draw that first took the window, . none")
    first = {}
    for number, (_, tiles) in enumerate(draws, 1):
        for tile in tiles:
            first.setdefault(tile, str(number))
    for row in reversed(range(arguments.rows)):
        lines.append("".join(first.get((column, row), ".") for column in range(arguments.columns)))
    lines.append("")
    for name, tiles in draws:
        lines.append(f"{name}: " + " ".join(f"{column},{row}" for column, row in sorted(tiles)))
    if arguments.changed:
        try:
            changed = [tuple(int(value) for value in line.split(":")[0].split(","))
                       for line in arguments.changed.read_text().splitlines() if re.match(r"\d+,\d+:", line)]
        except (OSError, ValueError) as error:
            print(f"drc windows: {error}", file=sys.stderr)
            return 1
        if not changed:
            print(f"drc windows: {arguments.changed} lists no window", file=sys.stderr)
            return 1
        boxes = [[float(value) for value in line.split()[1:5]]
                 for line in arguments.changed.read_text().splitlines() if line.startswith("box ")]
        if not boxes:
            print(f"drc windows: {arguments.changed} lists no changed shape", file=sys.stderr)
            return 1
        lines.append("")
        judged = [tile for tile in changed if tile in union]
        lines.append(f"changed windows: {len(judged)} of {len(changed)} taken by a draw")
        for tile in changed:
            takers = [name for name, tiles in draws if tile in tiles]
            lines.append(f"  {tile[0]},{tile[1]}: {', '.join(takers) if takers else 'none'}")
        covered = set()
        for name, _ in draws:
            inside = {index for index, box in enumerate(boxes)
                      if any(clip.contains(db.DPoint(box[0], box[1])) and clip.contains(db.DPoint(box[2], box[3]))
                             for clip in draw_clips[name])}
            covered |= inside
            lines.append(f"changed shapes inside a window of {name}: {len(inside)} of {len(boxes)}")
        lines.append(f"changed shapes inside a window of any draw: {len(covered)} of {len(boxes)}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text("written by scripts/drc_windows.py (make drc-windows)\n\n" + text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
