"""Streams a routed DEF to GDS with the layouts of the standard cells merged in.

The platform's KLayout technology gives the layer map and the LEF/DEF options. Its LEF paths
count from the DEF's folder, so every LEF is given here by its full path instead.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--cells", action="append", default=[], required=True, help="GDS of cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells with no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # the cells' own layouts replace their LEF views wherever a GDS holds them
    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    known = set()
    for library in libraries:
        known.update(cell.name for cell in library.each_cell())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None

    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

    used = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in masters:
            used[name] = used.get(name, 0) + 1
    if not used:
        print("def_to_gds: the DEF places no cell of the LEFs")
        return 1
    missing = []
    for name, count in sorted(used.items()):
        if name in known:
            continue
        if allowed and allowed.search(name):
            print(f"def_to_gds: {name} ({count} instances) has no layout and stays a LEF view")
            continue
        if layout.cell(name).is_empty():
            missing.append(name)
    if missing:
        print(f"def_to_gds: no layout for {', '.join(missing)}")
        return 1

    layout.write(args.out)
    print(f"def_to_gds: {top.name}, {sum(used.values())} instances of {len(used)} cells, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
