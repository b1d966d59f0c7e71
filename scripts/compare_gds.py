"""Compares the GDS of a metal-only revision with that of its base, layer by layer.

Shapes are counted as if both layouts were flattened into their top cells, and a shape counts as
changed when it is in one layout and not in the other. Only the routing layers M1 to M9 and V1 to V8
may change, and of these not the held ones. Every other layer must be equal, and every layer in
either file must be named by the layer map.
"""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = {f"M{index}" for index in range(1, 10)} | {f"V{index}" for index in range(1, 9)}


class Fault(Exception):
    pass


def properties_names(path):
    """Names by (layer, datatype) from a KLayout layer properties file."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Fault(f"cannot read the layer properties {path}: {error}")
    for node in root.iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
        if not match:
            continue
        # the kit writes the numbers ahead of the name, e.g. "11   / 0     Active drawing"
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "")
        name = " ".join(name.split())
        if name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def layer_names(path):
    """Names by (layer, datatype) from a technology file or a layer properties file.

    A technology file gives the names of its LEF/DEF layer map first, since the flow's GDS is
    written through that map, and then those of the layer properties file that it refers to.
    """
    if path.endswith(".lyp"):
        return properties_names(path)
    if not path.endswith(".lyt"):
        raise Fault(f"{path} is neither a technology (.lyt) nor a layer properties (.lyp) file")
    if not os.path.isfile(path):
        raise Fault(f"no layer map {path}")

    technology = db.Technology()
    try:
        technology.load(path)
    except RuntimeError as error:
        raise Fault(f"cannot read the technology {path}: {error}")
    names = {}
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not match:
            raise Fault(f"unparsed line in the layer map of {path}: {line}")
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)

    if technology.layer_properties_file:
        properties = os.path.join(os.path.dirname(os.path.abspath(path)), technology.layer_properties_file)
        for key, name in properties_names(properties).items():
            names.setdefault(key, name)
    if not names:
        raise Fault(f"{path} names no layer")
    return names


def mask_name(name):
    """The routing layer that a name stands for (M1 to M9, V1 to V8), or None."""
    short = re.sub(r"\s+drawing$", "", name or "", flags=re.IGNORECASE)
    return short if short in ROUTING else None


def load(path):
    if not os.path.isfile(path):
        raise Fault(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        found = ", ".join(cell.name for cell in tops) or "none"
        raise Fault(f"{path} has no single top cell (top cells: {found})")
    return layout, tops[0]


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flat_counts(layout, top):
    """Shapes on each layer as if the hierarchy below the top cell were flattened."""
    layers = layer_keys(layout)
    placements = collections.Counter()
    for cell in layout.each_cell():
        for parent in cell.each_parent_inst():
            placements[(parent.parent_cell_index(), cell.cell_index())] += parent.child_inst().cell_inst.size()

    counts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = collections.Counter({key: cell.shapes(layer).size() for key, layer in layers.items()})
        for child in cell.each_child_cell():
            for key, count in counts[child].items():
                total[key] += count * placements[(index, child)]
        counts[index] = total
    return counts[top.cell_index()]


def shape_key(shape, trans):
    if shape.is_text():
        text = shape.text.transformed(trans)
        return ("text", text.string, str(text.trans))
    polygon = shape.polygon
    if polygon is None:
        raise Fault(f"unsupported shape {shape}")
    return ("polygon", polygon.transformed(trans))


def diff_key(item):
    if isinstance(item, db.Text):
        return ("text", item.string, str(item.trans))
    # the comparison passes a reference that is gone after the call, so the polygon is copied
    return ("polygon", item.dup())


class Flattener:
    """Shapes of instances of one layout, keyed as they lie in the top cell."""

    def __init__(self, layout):
        self.layout = layout
        self.layers = layer_keys(layout)
        self.cache = {}

    def contents(self, cell_index):
        if cell_index not in self.cache:
            cell = self.layout.cell(cell_index)
            shapes = []
            for key, layer in self.layers.items():
                iterator = cell.begin_shapes_rec(layer)
                while not iterator.at_end():
                    shapes.append((key, iterator.shape(), iterator.trans()))
                    iterator.next()
            self.cache[cell_index] = shapes
        return self.cache[cell_index]

    def add(self, instance, counters):
        shapes = self.contents(instance.cell_index)
        for placement in instance.each_cplx_trans():
            for key, shape, trans in shapes:
                counters[key][shape_key(shape, placement * trans)] += 1


class Differences:
    """Collects the differences that the cell by cell comparison reports."""

    def __init__(self, top_name):
        self.top_name = top_name
        self.cell = None
        self.layer = None
        self.shapes = ({}, {})
        self.instances = ([], [])
        self.changed_cells = set()
        self.faults = []

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, item):
        if self.cell != self.top_name:
            self.changed_cells.add(self.cell)
            return
        counter = self.shapes[side].setdefault(self.layer, collections.Counter())
        counter[diff_key(item)] += 1

    def instance(self, side, instance):
        if self.cell != self.top_name:
            self.changed_cells.add(self.cell)
            return
        self.instances[side].append(instance.dup())

    def connect(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("polygon", "box", "path", "text"):
            setattr(diff, f"on_{kind}_in_a_only", lambda item, prop: self.shape(0, item))
            setattr(diff, f"on_{kind}_in_b_only", lambda item, prop: self.shape(1, item))
        for kind in ("edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", lambda item, prop: self.faults.append(f"unsupported shape {item}"))
            setattr(diff, f"on_{kind}_in_b_only", lambda item, prop: self.faults.append(f"unsupported shape {item}"))
        diff.on_instance_in_a_only = lambda instance, prop: self.instance(0, instance)
        diff.on_instance_in_b_only = lambda instance, prop: self.instance(1, instance)
        diff.on_cell_in_a_only = lambda cell: self.changed_cells.add(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.changed_cells.add(cell.name)
        diff.on_dbu_differs = lambda dbu_a, dbu_b: self.faults.append(f"database units differ: {dbu_a} and {dbu_b}")


def changed_shapes(base, revised):
    """Shapes removed and added on each layer, as (removed, added) by (layer, datatype)."""
    layout_a, top_a = base
    layout_b, top_b = revised
    if top_a.name != top_b.name:
        raise Fault(f"the top cells differ: {top_a.name} and {top_b.name}")

    differences = Differences(top_a.name)
    diff = db.LayoutDiff()
    differences.connect(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoTextDetails | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(layout_a, layout_b, flags)
    if differences.faults:
        raise Fault("; ".join(differences.faults))

    # a changed cell changes every cell above it as well
    changed = set()
    for layout in (layout_a, layout_b):
        for name in differences.changed_cells:
            cell = layout.cell(name)
            if cell is None:
                continue
            changed.add(name)
            changed.update(layout.cell(index).name for index in cell.caller_cells())
    changed.discard(top_a.name)

    # every placement of a changed cell is flattened on both sides, and so never counted twice
    removed_added = []
    for side, (layout, top) in enumerate((base, revised)):
        counters = collections.defaultdict(collections.Counter)
        for key, counter in differences.shapes[side].items():
            counters[key].update(counter)
        flattener = Flattener(layout)
        for name in sorted(changed):
            cell = layout.cell(name)
            if cell is None:
                continue
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() == top.cell_index():
                    flattener.add(parent.child_inst().cell_inst, counters)
        for instance in differences.instances[side]:
            if layout.cell(instance.cell_index).name not in changed:
                flattener.add(instance, counters)
        removed_added.append(counters)

    result = {}
    for key in set(removed_added[0]) | set(removed_added[1]):
        removed = removed_added[0][key] - removed_added[1][key]
        added = removed_added[1][key] - removed_added[0][key]
        result[key] = (removed.total(), added.total())
    notes = [f"top cell placements in base only {len(differences.instances[0])}, "
             f"in revised only {len(differences.instances[1])}",
             f"cells whose contents differ: {' '.join(sorted(changed)) or 'none'}"]
    return result, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--revised", required=True, help="GDS of the revision")
    parser.add_argument("--held", action="append", default=[], help="routing layer that must stay equal")
    parser.add_argument("--layers", required=True, help="layer map, a KLayout .lyt or .lyp file")
    parser.add_argument("--layer-name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="names a layer that the layer map lacks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    try:
        names = layer_names(args.layers)
        for entry in args.layer_name:
            match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
            if not match:
                raise Fault(f"unparsed --layer-name {entry}")
            key = (int(match.group(1)), int(match.group(2)))
            # a layer named here is always a base layer, and never renames one of the map's
            if key in names or mask_name(match.group(3)):
                raise Fault(f"--layer-name {entry} renames a layer of the map or names a routing layer")
            names[key] = match.group(3)
        for name in args.held:
            if name not in ROUTING:
                raise Fault(f"held layer {name} is not a routing layer (M1 to M9, V1 to V8)")
        base = load(args.base)
        revised = load(args.revised)
        if base[0].dbu != revised[0].dbu:
            raise Fault(f"database units differ: {base[0].dbu} and {revised[0].dbu}")
        changes, notes = changed_shapes(base, revised)
        counts = (flat_counts(*base), flat_counts(*revised))
    except Fault as error:
        faults.append(str(error))

    compared = not faults
    differ = []
    base_differ = []
    held_differ = []
    unnamed = []
    if compared:
        lines.append(f"base    {args.base} ({base[1].name})")
        lines.append(f"revised {args.revised} ({revised[1].name})")
        lines.extend(notes)
        lines.append("")
        lines.append(f"{'layer':<16} {'gds':>7} {'class':<8} {'base':>10} {'revised':>10} "
                     f"{'removed':>8} {'added':>8} {'changed':>8}")
        for key in sorted(set(counts[0]) | set(counts[1]) | set(changes)):
            gds = f"{key[0]}/{key[1]}"
            name = names.get(key)
            routing = mask_name(name)
            if name is None:
                kind = "unnamed"
                unnamed.append(gds)
                faults.append(f"layer {gds} is not in the layer map")
            elif routing in args.held:
                kind = "held"
            elif routing:
                kind = "routing"
            else:
                kind = "base"
            removed, added = changes.get(key, (0, 0))
            label = routing or name or "?"
            lines.append(f"{label:<16} {gds:>7} {kind:<8} {counts[0].get(key, 0):>10} "
                         f"{counts[1].get(key, 0):>10} {removed:>8} {added:>8} {removed + added:>8}")
            if removed + added == 0:
                continue
            differ.append(label)
            if kind == "held":
                held_differ.append(label)
            elif kind != "routing":
                base_differ.append(f"{label} {gds}")
        lines.append("")

    for fault in faults:
        lines.append(f"gds compare: {fault}")
    if base_differ:
        faults.append("base layers differ")
    if held_differ:
        faults.append("held layers differ")

    if compared:
        listed = f" ({' '.join(differ)})" if differ else ""
        summary = [f"1 layer differs{listed}" if len(differ) == 1 else f"{len(differ)} layers differ{listed}"]
        summary.append(f"base layers differ ({', '.join(base_differ)})" if base_differ else "base layers equal")
        summary.append(f"held layers differ ({' '.join(held_differ)})" if held_differ else "held layers equal")
        if unnamed:
            summary.append(f"{len(unnamed)} not in the layer map ({' '.join(unnamed)})")
    else:
        summary = ["no comparison"]
    verdict = "fail" if faults else "pass"
    lines.append(f"gds compare: {', '.join(summary)}: {verdict}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.out, "w") as stream:
        stream.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
