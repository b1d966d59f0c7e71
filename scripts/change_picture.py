#!/usr/bin/env python3
"""Picture of the area of a metal revision: the wires and vias that it adds and removes on the
routing layers, over the cell outlines and the wiring that it keeps."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
           "M4": (40, 0), "V4": (45, 0), "M5": (50, 0)}
OUTLINE = (100, 0)


def area_region(layout, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) & db.Region(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.revised):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, revised = layouts
    box = db.DBox(*args.area).to_itype(base.dbu)

    picture = db.Layout()
    picture.dbu = base.dbu
    top = picture.create_cell("change")
    outline = picture.layer(1, 0)
    kept = picture.layer(2, 0)
    added = picture.layer(3, 0)
    removed = picture.layer(4, 0)
    top.shapes(outline).insert(area_region(revised, OUTLINE, box).edges())
    counts = []
    for name, layer in ROUTING.items():
        before = area_region(base, layer, box)
        after = area_region(revised, layer, box)
        top.shapes(kept).insert(after & before)
        new = after - before
        gone = before - after
        top.shapes(added).insert(new)
        top.shapes(removed).insert(gone)
        if not new.is_empty() or not gone.is_empty():
            counts.append(f"{name} +{new.count()}/-{gone.count()}")
    print(f"change picture: polygons added/removed in the area: {', '.join(counts) if counts else 'none'}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, True)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    for layer, (frame, fill, dither) in {outline: ("#b0b0b0", "#b0b0b0", 1), kept: ("#c8c8e6", "#c8c8e6", 0),
                                         added: ("#008800", "#00c000", 0), removed: ("#cc0000", "#ff3030", 0)}.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layer).layer}/0@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*args.area))
    height = int(args.width * (args.area[3] - args.area[1]) / (args.area[2] - args.area[0]))
    view.save_image(args.out, args.width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
