#!/usr/bin/env python3
"""Write the tables of the floorplan note from the final DEF."""
import argparse
import bisect
import hashlib
import sys
from array import array
from collections import Counter, defaultdict

NEEDED = ("UNITS", "DIEAREA", "ROW", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
MACRO_GROUPS = (("u_coef_buffer.", "coefficient"), ("u_transpose_buffer.", "transpose"),
                ("u_reorder_buffer.", "reorder"))
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
EDGES = ("west", "east", "south", "north")
ROUTING_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
BUFFERS = ("BUF", "HB", "INV", "CKINV")
CLOCK_GATES = ("ICG",)
CLOCK_PORTS = ("clk", "hclk")


class NoteError(Exception):
    pass


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def moved(box, orient, origin):
    x0, y0 = transform(orient, box[0], box[1])
    x1, y1 = transform(orient, box[2], box[3])
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# library

class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.layers = []
        self.widths = {}
        self.vias = {}

    def read(self, path):
        block = name = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]

                # top level: the block a line opens
                if block is None:
                    if key == "MACRO":
                        block, name = "macro", words[1]
                        self.masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "uses": {}, "shapes": []}
                    elif key == "SITE" and len(words) == 2:
                        block, name = "site", words[1]
                    elif key == "LAYER" and len(words) == 2:
                        block, name = "layer", words[1]
                    elif key == "VIA" and len(words) >= 2:
                        block, name = "via", words[1]
                        self.vias[name] = []
                    elif key in ("VIARULE", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE", "UNITS"):
                        block, name = "other", words[1] if len(words) > 1 and key != "PROPERTYDEFINITIONS" else key
                    continue
                if key == "END" and words[1:] == [name] and pin is None:
                    block = name = layer = None
                    continue

                if block == "site" and key == "SIZE":
                    self.sites[name] = (float(words[1]), float(words[3]))
                elif block == "layer":
                    if key == "TYPE" and words[1] in ("ROUTING", "CUT") and name not in self.layers:
                        self.layers.append(name)
                    elif key == "WIDTH" and name not in self.widths:
                        self.widths[name] = float(words[1])
                elif block == "via":
                    if key == "LAYER":
                        layer = words[1]
                    elif key == "RECT" and layer:
                        self.vias[name].append((layer, tuple(float(value) for value in words[1:5])))
                elif block == "macro":
                    master = self.masters[name]
                    if pin is None:
                        if key == "CLASS":
                            master["class"] = " ".join(word for word in words[1:] if word != ";")
                        elif key == "SIZE":
                            master["size"] = (float(words[1]), float(words[3]))
                        elif key == "PIN":
                            pin = words[1]
                    elif key == "END" and words[1:] == [pin]:
                        pin = None
                    elif key == "DIRECTION":
                        master["pins"][pin] = words[1]
                    elif key == "USE":
                        master["uses"][pin] = words[1]
                    elif key == "RECT" and master["uses"].get(pin, "SIGNAL") == "SIGNAL":
                        master["shapes"].append((pin, tuple(float(value) for value in words[1:5])))

    def master(self, name):
        if name not in self.masters:
            raise NoteError(f"cell {name} is in no LEF given")
        return self.masters[name]

    def low_layers(self):
        if "M5" not in self.layers:
            raise NoteError("the technology LEF has no layer M5")
        return set(self.layers[:self.layers.index("M5")])


def pin_edge(master):
    # the edge that most signal pins of a block touch, in its unrotated frame
    width, height = master["size"]
    votes = Counter()
    for _, (x0, y0, x1, y1) in master["shapes"]:
        for edge, touches in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0), ("north", y1 >= height)):
            if touches:
                votes[edge] += 1
    return votes.most_common(1)[0][0] if votes else None


def turned_edge(edge, orient):
    vectors = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
    vector = transform(orient, *vectors[edge])
    return next(name for name, value in vectors.items() if value == vector)


# wiring

def wires(words, start, special):
    """Layer, width, shape and items of each wire from a routing statement onwards."""
    index = start
    count = len(words)
    while index < count:
        layer = words[index]
        index += 1
        width = None
        if special:
            width = int(words[index])
            index += 1
        shape = None
        items = []
        last = None
        while index < count:
            word = words[index]
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                items.append(("point", last))
                index += 4 if words[index + 3] == ")" else 5
            elif word == "+":
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                    index += 3
                elif words[index + 1] in ("STYLE", "MASK"):
                    index += 3
                else:
                    break
            elif word in ("NEW", ";"):
                break
            elif word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "RECT":
                offsets = [int(value) for value in words[index + 2:index + 6]]
                items.append(("rect", (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])))
                index += 7
            elif word == "VIRTUAL":
                last = (int(words[index + 2]), int(words[index + 3]))
                items.append(("jump", last))
                index += 5
            else:
                items.append(("via", word, last))
                index += 1
                if index < count and words[index] in ORIENT_NAMES:
                    index += 1
        yield layer, width, shape, items
        if index < count and words[index] == "NEW":
            index += 1
        elif index + 1 < count and words[index] == "+" and words[index + 1] in ROUTING_STATUS:
            index += 2
        else:
            return


def segments(items):
    previous = None
    for item in items:
        if item[0] == "point":
            if previous is not None and previous != item[1]:
                yield previous, item[1]
            previous = item[1]
        elif item[0] == "jump":
            previous = item[1]


def routing_start(words):
    for index in range(1, len(words)):
        if words[index] in ROUTING_STATUS and words[index - 1] == "+":
            return index + 1
    return None


# layout

class Layout:
    def __init__(self, library):
        self.library = library
        self.seen = set()
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.def_vias = {}
        self.macros = []
        self.cell_boxes = [array("q") for _ in range(4)]
        self.cell_count = 0
        self.cell_area = 0.0
        self.fill_count = 0
        self.fill_area = 0.0
        self.masters = {}
        self.pins = []
        self.blockages = []
        self.special = []
        self.supply_pins = []
        self.net_of_pin = {}
        self.nets = {}
        self.drives = {}
        self.low_wires = []
        self.half_widths = {}
        self.rule_widths = {}
        self.sizes = {}
        self.low = library.low_layers()
        self.region = None
        self.near = None
        self.corner_blockages = []
        self.digest = hashlib.sha256()

    def read(self, path):
        section = None
        statement = []
        with open(path, "rb") as handle:
            for raw in handle:
                self.digest.update(raw)
                words = raw.decode("ascii", "replace").split()
                if not words:
                    continue
                if section is None:
                    self.header(words)
                    if words[0] in SECTIONS:
                        section = words[0]
                        self.seen.add(section)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if section == "BLOCKAGES":
                        self.region, self.corner_blockages = keepout_region(self)
                        reach = self.units
                        self.near = (self.region[0] - reach, self.region[1] - reach, self.region[2] + reach, self.region[3] + reach)
                    section = None
                    continue
                if ";" not in words:
                    statement += words
                    continue
                for word in words:
                    if word == ";":
                        if statement and statement[0] == "-":
                            self.take(section, statement)
                        statement = []
                    else:
                        statement.append(word)
        missing = [name for name in NEEDED if name not in self.seen]
        if missing:
            raise NoteError(f"the DEF has no {', '.join(missing)}")

    def header(self, words):
        key = words[0]
        if key == "DESIGN" and self.design is None:
            self.design = words[1]
        elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            self.units = int(words[3])
            self.seen.add(key)
        elif key == "DIEAREA":
            values = [int(word) for word in words if word.lstrip("-").isdigit()]
            if len(values) != 4:
                raise NoteError("the die area is not a rectangle")
            self.die = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            self.seen.add(key)
        elif key == "ROW":
            site = words[2]
            x, y, columns, rows, step = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
            if rows != 1:
                raise NoteError(f"row {words[1]} is not horizontal")
            self.rows.append((site, x, y, x + columns * step))
            self.seen.add(key)

    def take(self, section, words):
        if section == "VIAS":
            self.take_via(words)
        elif section == "NONDEFAULTRULES":
            self.take_rule(words)
        elif section == "COMPONENTS":
            self.take_component(words)
        elif section == "PINS":
            self.take_pin(words)
        elif section == "BLOCKAGES":
            self.take_blockage(words)
        elif section == "SPECIALNETS":
            self.take_special(words)
        elif section == "NETS":
            self.take_net(words)

    def take_rule(self, words):
        # a wire of any rule is given the widest width of the rules on its layer
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                layer = words[index + 1]
                self.rule_widths[layer] = max(self.rule_widths.get(layer, 0), int(words[index + 3]))

    def scale(self, value):
        return round(value * self.units)

    def take_via(self, words):
        name = words[1]
        shapes = []
        options = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = [int(word) for word in words[index + 3:index + 11] if word.lstrip("-").isdigit()]
                shapes.append((layer, tuple(values)))
                index += 11
            elif words[index] == "+":
                key = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                options[key] = words[index + 2:end]
                index = end
            else:
                index += 1
        if "LAYERS" in options:
            bottom, cut, top = options["LAYERS"]
            cut_width, cut_height = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options.get("CUTSPACING", ["0", "0"]))
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            enclosure = [int(value) for value in options.get("ENCLOSURE", ["0"] * 4)]
            offset = [int(value) for value in options.get("OFFSET", ["0"] * 4)]
            origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2
            for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (cut, (0, 0), (0, 0)), (top, enclosure[2:4], offset[2:4])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
        self.def_vias[name] = shapes

    def via_shapes(self, name):
        if name in self.def_vias:
            return self.def_vias[name]
        if name in self.library.vias:
            self.def_vias[name] = [(layer, tuple(self.scale(value) for value in box)) for layer, box in self.library.vias[name]]
            return self.def_vias[name]
        raise NoteError(f"via {name} is neither in the DEF nor in the LEFs")

    def take_component(self, words):
        name, master_name = words[1], words[2]
        master = self.library.master(master_name)
        placed = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if placed is None:
            raise NoteError(f"component {name} is not placed")
        origin = (int(words[placed + 2]), int(words[placed + 3]))
        orient = words[placed + 5]
        if master_name not in self.sizes:
            self.sizes[master_name] = tuple(self.scale(value) for value in master["size"])
        width, height = self.sizes[master_name]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (origin[0], origin[1], origin[0] + width, origin[1] + height)
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            self.macros.append((name, master_name, origin, orient, box))
            self.masters[name] = master_name
            return
        for values, value in zip(self.cell_boxes, box):
            values.append(value)
        if master["class"] == "CORE SPACER":
            self.fill_count += 1
            self.fill_area += area
            return
        self.cell_count += 1
        self.cell_area += area
        self.masters[name] = master_name

    def take_pin(self, words):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
        ports = [[[], None, "N"]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" and words[index - 1] == "+":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None, "N"])
                index += 1
            elif word == "LAYER" and words[index - 1] == "+":
                layer = words[index + 1]
                start = words.index("(", index)
                values = [int(value) for value in words[start:start + 8] if value.lstrip("-").isdigit()]
                ports[-1][0].append((layer, tuple(values)))
                index = start + 8
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                ports[-1][1] = (int(words[index + 2]), int(words[index + 3]))
                ports[-1][2] = words[index + 5]
                index += 6
            else:
                index += 1
        shapes = []
        for port_shapes, origin, orient in ports:
            if origin is None:
                continue
            shapes += [(layer, moved(box, orient, origin)) for layer, box in port_shapes]
        self.net_of_pin[name] = net
        if use in ("POWER", "GROUND"):
            self.supply_pins.append((name, net, use, shapes))
        else:
            self.pins.append((name, direction, shapes))

    def take_blockage(self, words):
        kind = "routing" if words[1] == "LAYER" else words[1].lower()
        layer = words[2] if kind == "routing" else ""
        if kind == "placement" and "SOFT" in words:
            kind = "soft placement"
        elif kind == "placement" and "PARTIAL" in words:
            kind = "partial placement"
        for index, word in enumerate(words):
            if word == "RECT":
                values = [int(value) for value in words[index + 1:index + 9] if value.lstrip("-").isdigit()]
                self.blockages.append((kind, layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                     max(values[0], values[2]), max(values[1], values[3]))))

    def take_special(self, words):
        name = words[1]
        start = routing_start(words)
        if start is None:
            return
        for layer, width, shape, items in wires(words, start, special=True):
            half = width // 2
            for first, second in segments(items):
                box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                       max(first[0], second[0]) + half, max(first[1], second[1]) + half)
                self.special.append((name, layer, width, shape, first, second, box))
            for item in items:
                if item[0] == "via":
                    for via_layer, offsets in self.via_shapes(item[1]):
                        point = item[2]
                        self.special.append((name, via_layer, 0, "VIA", point, point,
                                             (point[0] + offsets[0], point[1] + offsets[1],
                                              point[0] + offsets[2], point[1] + offsets[3])))
                elif item[0] == "rect":
                    self.special.append((name, layer, 0, "RECT", None, None, item[1]))

    def take_net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        kept = False
        for instance, pin in connections:
            if instance == "PIN":
                kept = True
            elif instance in self.masters and self.masters[instance].startswith(BUFFERS + CLOCK_GATES):
                if self.library.masters[self.masters[instance]]["pins"].get(pin) == "OUTPUT":
                    self.drives[instance] = name
                    kept = True
        if kept:
            self.nets[name] = connections

        # routing below M5 in the keep-out
        start = routing_start(words)
        if start is None:
            return
        if self.region is None:
            raise NoteError("NETS comes before BLOCKAGES")
        region = self.region
        rule = "NONDEFAULTRULE" in words
        for layer, _, _, items in wires(words, start, special=False):
            for item in items:
                if item[0] == "via" and inside(item[2], self.near):
                    for via_layer, offsets in self.via_shapes(item[1]):
                        point = item[2]
                        box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
                        if via_layer in self.low and overlaps(box, region):
                            self.low_wires.append((name, via_layer, box))
                elif item[0] == "rect" and layer in self.low and overlaps(item[1], region):
                    self.low_wires.append((name, layer, item[1]))
            if layer not in self.low:
                continue
            half = self.half_width(layer, rule)
            for first, second in segments(items):
                box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                       max(first[0], second[0]) + half, max(first[1], second[1]) + half)
                if overlaps(box, region):
                    self.low_wires.append((name, layer, box))

    def half_width(self, layer, rule):
        if (layer, rule) not in self.half_widths:
            width = self.scale(self.library.widths.get(layer, 0.0))
            if rule:
                width = max(width, self.rule_widths.get(layer, 0))
            self.half_widths[layer, rule] = width // 2
        return self.half_widths[layer, rule]



# tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            prefix = "   * -" if index == 0 else "     -"
            lines.append(f"{prefix} {cell}" if str(cell) != "" else prefix)
    lines.append("")
    return lines


class Writer:
    def __init__(self, units):
        self.units = units
        self.places = max(3, len(str(units)) - 1)

    def um(self, value):
        return f"{value / self.units:.{self.places}f}"

    def box(self, box):
        return f"({self.um(box[0])}, {self.um(box[1])}) to ({self.um(box[2])}, {self.um(box[3])})"

    def size(self, box):
        return f"{self.um(box[2] - box[0])} x {self.um(box[3] - box[1])}"


def pitch_text(writer, spacings):
    if not spacings:
        return ""
    counts = Counter(spacings)
    pitch, hits = counts.most_common(1)[0]
    text = writer.um(pitch)
    if hits != len(spacings):
        text += f" ({hits} of {len(spacings)} spacings)"
    return text


def outline_table(layout, writer):
    site_names = sorted({row[0] for row in layout.rows})
    for name in site_names:
        if name not in layout.library.sites:
            raise NoteError(f"site {name} is in no LEF given")
    site_width, site_height = layout.library.sites[site_names[0]]
    row_height = layout.scale(site_height)
    core = (min(row[1] for row in layout.rows), min(row[2] for row in layout.rows),
            max(row[3] for row in layout.rows), max(row[2] for row in layout.rows) + row_height)
    die = layout.die
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / layout.units ** 2
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout.units ** 2
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for *_, box in layout.macros) / layout.units ** 2
    positions = len({row[2] for row in layout.rows})
    rows = [
        ["die", writer.box(die), writer.size(die)],
        ["die area", "", f"{die_area:,.2f} um2"],
        ["core, the extent of the rows", writer.box(core), writer.size(core)],
        ["core area", "", f"{core_area:,.2f} um2"],
        ["rows", f"{len(layout.rows):,} rows on {positions} row positions, split at the macros and the keep-out",
         f"site {', '.join(site_names)}, {site_width:.3f} x {site_height:.3f} um"],
        ["macros", f"{len(layout.macros)}", f"{macro_area:,.2f} um2"],
        ["standard cells other than fill (taps included)", f"{layout.cell_count:,}", f"{layout.cell_area:,.2f} um2"],
        ["fill cells", f"{layout.fill_count:,}", f"{layout.fill_area:,.2f} um2"],
        ["core utilization, standard cells other than fill and macros over the core area", "",
         f"{100 * (layout.cell_area + macro_area) / core_area:.1f}%"],
    ]
    return list_table("Outline", ["Item", "Box or count", "Size"], rows, [30, 45, 25])


def macro_group(name):
    for prefix, group in MACRO_GROUPS:
        if name.startswith(prefix):
            return group
    raise NoteError(f"macro {name} is in none of the coefficient, transpose and reorder groups")


def macro_table(layout, writer):
    rows = []
    order = {group: index for index, (_, group) in enumerate(MACRO_GROUPS)}
    for name, master_name, origin, orient, box in sorted(layout.macros, key=lambda macro: (order[macro_group(macro[0])], macro[0])):
        edge = pin_edge(layout.library.masters[master_name])
        rows.append([f"``{name}``", f"``{master_name}``", writer.um(origin[0]), writer.um(origin[1]),
                     f"{orient} ({ORIENT_NAMES[orient]})", turned_edge(edge, orient) if edge else "",
                     macro_group(name)])
    if not rows:
        raise NoteError("the DEF places no macro")
    return list_table("Macro placement", ["Instance", "Cell", "Origin x (um)", "Origin y (um)", "Orientation",
                                          "Pin edge", "Group"], rows, [34, 18, 10, 10, 10, 8, 10])


def port_edge(layout, name, shapes):
    if not shapes:
        raise NoteError(f"port {name} has no placed shape")
    box = (min(shape[1][0] for shape in shapes), min(shape[1][1] for shape in shapes),
           max(shape[1][2] for shape in shapes), max(shape[1][3] for shape in shapes))
    die = layout.die
    touched = [edge for edge, touches in zip(EDGES, (box[0] <= die[0], box[2] >= die[2], box[1] <= die[1], box[3] >= die[3]))
               if touches]
    if len(touched) != 1:
        raise NoteError(f"port {name} touches {len(touched)} edges of the die, so it has no edge")
    edge = touched[0]
    position = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
    layers = "/".join(sorted({shape[0] for shape in shapes}))
    return edge, layers, round(position)


def bus_bits(name):
    if name.endswith("]") and "[" in name:
        base, bit = name[:-1].split("[", 1)
        if bit.isdigit():
            return base, int(bit)
    return name, None


def pin_table(layout, writer):
    placed = {}
    buses = defaultdict(dict)
    for name, _, shapes in layout.pins:
        placed[name] = port_edge(layout, name, shapes)
        base, bit = bus_bits(name)
        if bit is not None:
            buses[base][bit] = name
    along = defaultdict(list)
    for edge, _, position in placed.values():
        along[edge].append(position)
    for positions in along.values():
        positions.sort()

    def neighbours(edge, first, second):
        low, high = min(first, second), max(first, second)
        return bisect.bisect_left(along[edge], high) - bisect.bisect_right(along[edge], low) == 0

    # runs of consecutive bits on one edge and layer with one spacing
    entries = []
    grouped = set()
    for base, bits in buses.items():
        order = sorted(bits)
        run = [order[0]]
        for bit in order[1:] + [None]:
            if bit is not None and bit == run[-1] + 1:
                first, previous = placed[bits[run[0]]], placed[bits[run[-1]]]
                current = placed[bits[bit]]
                same = current[:2] == first[:2] and neighbours(current[0], previous[2], current[2])
                step = current[2] - previous[2]
                regular = len(run) < 2 or step == previous[2] - placed[bits[run[-2]]][2]
                if same and step != 0 and regular:
                    run.append(bit)
                    continue
            if len(run) == 2 and bit is not None and bit == run[-1] + 1:
                previous, current = placed[bits[run[-1]]], placed[bits[bit]]
                if current[:2] == previous[:2] and current[2] != previous[2] and neighbours(current[0], previous[2], current[2]):
                    run = [run[-1], bit]
                    continue
            if len(run) >= 3:
                low, high = placed[bits[run[0]]], placed[bits[run[-1]]]
                entries.append((low[0], min(low[2], high[2]), f"``{base}[{run[-1]}:{run[0]}]``", low[1],
                                f"{writer.um(low[2])} (bit {run[0]}) to {writer.um(high[2])} (bit {run[-1]})",
                                writer.um(abs(high[2] - low[2]) // (len(run) - 1))))
                grouped.update(bits[member] for member in run)
            run = [bit]
    for name, (edge, layer, position) in placed.items():
        if name not in grouped:
            entries.append((edge, position, f"``{name}``", layer, writer.um(position), ""))
    entries.sort(key=lambda entry: (EDGES.index(entry[0]), entry[1], entry[2]))
    rows = [[name, edge, layer, position, pitch] for edge, _, name, layer, position, pitch in entries]
    counts = Counter(edge for edge, *_ in placed.values())
    summary = [[edge, str(counts.get(edge, 0)), "/".join(sorted({layer for _, (side, layer, _) in placed.items() if side == edge}))]
               for edge in EDGES]
    lines = list_table("Ports by edge", ["Edge", "Ports", "Layer"], summary, [30, 30, 40])
    lines += list_table("Pin map, positions along the edge from the south-west corner",
                        ["Port", "Edge", "Layer", "Position (um)", "Pitch (um)"], rows, [30, 10, 10, 35, 15])
    return lines


def keepout_region(layout):
    die = layout.die
    corner = [block for block in layout.blockages if block[2][2] == die[2] and block[2][3] == die[3]]
    if not corner:
        raise NoteError("no blockage reaches the north-east corner of the die")
    return (min(block[2][0] for block in corner), min(block[2][1] for block in corner), die[2], die[3]), corner


def keepout_table(layout, writer):
    region, corner = layout.region, layout.corner_blockages
    rows = []
    for kind, layer, box in sorted(corner, key=lambda block: (block[0] != "placement", block[1])):
        rows.append([kind, layer, writer.box(box), writer.size(box)])
    lines = list_table("Keep-out blockages", ["Blockage", "Layer", "Box (um)", "Size (um)"], rows, [20, 10, 50, 20])

    xs, ys, right, top = layout.cell_boxes
    cells = sum(1 for index in range(len(xs))
                if xs[index] < region[2] and region[0] < right[index] and ys[index] < region[3] and region[1] < top[index])
    macros = sum(1 for *_, box in layout.macros if overlaps(box, region))
    wires_inside = layout.low_wires
    nets = {wire[0] for wire in wires_inside}
    supply = [shape for shape in layout.special if shape[1] in layout.low and overlaps(shape[6], region)]
    rows = [
        ["standard cells, fill and taps included", f"{cells:,}"],
        ["macros", str(macros)],
        ["signal wires and vias below M5", f"{len(wires_inside):,} on {len(nets):,} nets"],
        ["supply wires and vias below M5", f"{len(supply):,}"],
    ]
    lines += list_table(f"Contents of the keep-out, {writer.box(region)} um", ["Object", "Count"], rows, [70, 30])
    return lines


def over_macro(layout, first, second):
    # a stripe belongs to a macro when it runs over the macro and is not much longer than it
    middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
    length = abs(second[0] - first[0]) + abs(second[1] - first[1])
    for name, *_, box in layout.macros:
        span = box[2] - box[0] if first[1] == second[1] else box[3] - box[1]
        if inside(middle, box) and length <= 1.1 * span:
            return name
    return None


def stripe_groups(layout):
    groups = defaultdict(list)
    for net, layer, width, shape, first, second, box in layout.special:
        if width == 0 or shape not in (None, "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE"):
            continue
        if first[1] == second[1]:
            direction, position = "horizontal", first[1]
        elif first[0] == second[0]:
            direction, position = "vertical", first[0]
        else:
            continue
        macro = over_macro(layout, first, second)
        scope = "rails" if shape == "FOLLOWPIN" else ("over macros" if macro else "core")
        groups[(net, layer, scope, direction, width)].append((position, macro if scope == "over macros" else None))
    return groups


def power_tables(layout, writer):
    order = {name: index for index, name in enumerate(layout.library.layers)}
    rows = []
    for (net, layer, scope, direction, width), stripes in sorted(stripe_groups(layout).items(),
                                                                  key=lambda item: (item[0][0], order.get(item[0][1], 99), item[0][2])):
        places = defaultdict(set)
        for position, macro in stripes:
            places[macro].add(position)
        spacings = []
        for positions in places.values():
            ordered = sorted(positions)
            spacings += [after - before for before, after in zip(ordered, ordered[1:])]
        count = sum(len(positions) for positions in places.values())
        rows.append([net, layer, scope, direction, writer.um(width), str(count), pitch_text(writer, spacings)])
    if not rows:
        raise NoteError("SPECIALNETS holds no stripes")
    lines = list_table("Power grid stripes", ["Net", "Layer", "Shapes", "Direction", "Width (um)", "Stripes",
                                              "Pitch (um)"], rows, [8, 8, 16, 14, 14, 12, 28])
    rows = []
    for name, net, use, shapes in layout.supply_pins:
        by_layer = defaultdict(list)
        for layer, box in shapes:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            vertical = Counter((box[3] - box[1]) > (box[2] - box[0]) for box in boxes).most_common(1)[0][0]
            widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes})
            positions = sorted({(box[0] + box[2]) // 2 if vertical else (box[1] + box[3]) // 2 for box in boxes})
            rows.append([name, net, use.lower(), layer, "vertical" if vertical else "horizontal",
                         ", ".join(writer.um(width) for width in widths), str(len(boxes)),
                         pitch_text(writer, [after - before for before, after in zip(positions, positions[1:])])])
    if not rows:
        raise NoteError("PINS holds no supply pin")
    lines += list_table("Supply pins", ["Pin", "Net", "Use", "Layer", "Direction", "Width (um)", "Shapes",
                                        "Pitch (um)"], rows, [8, 8, 10, 8, 14, 14, 10, 28])
    return lines


# clock trees

class Tree:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.cells = Counter()
        self.sinks = Counter()
        self.depths = []


def trace_clock(layout, port):
    library = layout.library
    net = layout.net_of_pin.get(port)
    if net is None or net not in layout.nets:
        raise NoteError(f"clock port {port} has no net")
    root = Tree(port, "port")
    gates = []
    seen = set()
    stack = [(net, 0, [(root, 0)])]
    while stack:
        net, depth, owners = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if pin != port:
                    for tree, base in owners:
                        tree.sinks["other"] += 1
                continue
            master_name = layout.masters.get(instance)
            if master_name is None:
                raise NoteError(f"net {net} reaches {instance}, which is not a component")
            master = library.masters[master_name]
            if master["pins"].get(pin) == "OUTPUT":
                continue
            if master_name.startswith(BUFFERS):
                for tree, base in owners:
                    tree.cells[master_name] += 1
                if instance in layout.drives:
                    stack.append((layout.drives[instance], depth + 1, owners))
            elif master_name.startswith(CLOCK_GATES) and master["uses"].get(pin) == "CLOCK":
                for tree, base in owners:
                    tree.sinks["gate"] += 1
                    tree.depths.append(depth - base)
                gate = Tree(instance, master_name)
                gates.append(gate)
                if instance in layout.drives:
                    stack.append((layout.drives[instance], depth, owners + [(gate, depth)]))
            else:
                kind = "macro" if master["class"].startswith("BLOCK") else (
                    "flop" if master["uses"].get(pin) == "CLOCK" else "other")
                for tree, base in owners:
                    tree.sinks[kind] += 1
                    if kind != "other":
                        tree.depths.append(depth - base)
    return root, gates


def level_text(tree):
    if not tree.depths:
        return ""
    low, high = min(tree.depths), max(tree.depths)
    return str(high) if low == high else f"{low} to {high}"


def clock_tables(layout):
    summary, cells, gated = [], [], []
    for port in CLOCK_PORTS:
        if port not in layout.net_of_pin:
            continue
        root, gates = trace_clock(layout, port)
        sinks = root.sinks["flop"] + root.sinks["gate"] + root.sinks["macro"]
        summary.append([f"``{port}``", str(sum(root.cells.values())), level_text(root), f"{root.sinks['flop']:,}",
                        str(root.sinks["gate"]), str(root.sinks["macro"]), f"{sinks:,}", str(root.sinks["other"])])
        behind = Counter()
        for gate in gates:
            behind.update(gate.cells)
        for master_name, count in sorted(root.cells.items(), key=lambda item: (-item[1], item[0])):
            cells.append([f"``{port}``", f"``{master_name}``", str(count), str(behind[master_name])])
        for gate in gates:
            gated.append([f"``{gate.name}``", f"``{gate.master}``", f"``{port}``", str(sum(gate.cells.values())),
                          level_text(gate), f"{gate.sinks['flop']:,}", str(gate.sinks["macro"])])
    if not summary:
        raise NoteError(f"the DEF has none of the clock ports {', '.join(CLOCK_PORTS)}")
    lines = list_table("Clock trees as built, through the clock gates",
                       ["Clock", "Buffers and inverters", "Levels", "Flop clock pins", "Clock-gate clock pins",
                        "Macro clock pins", "Sinks", "Other loads"], summary, [10, 14, 10, 14, 14, 14, 12, 12])
    lines += list_table("Clock tree cells", ["Clock", "Cell", "Count", "Behind clock gates"], cells, [15, 45, 20, 20])
    lines += list_table("Clock gates and their subtrees",
                        ["Clock gate", "Cell", "Clock", "Buffers and inverters", "Levels", "Flop clock pins",
                         "Macro clock pins"], gated, [30, 18, 8, 12, 10, 12, 10])
    return lines


def section(name, lines):
    return [f".. {name} tables", ""] + lines + [f".. end of {name} tables", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (NoteError, OSError) as error:
        print(f"floorplan note: FAIL ({error})")
        return 1


def run(arguments):
    library = Library()
    for path in arguments.lef:
        library.read(path)
    layout = Layout(library)
    layout.read(arguments.def_path)

    writer = Writer(layout.units)
    lines = [f".. generated by scripts/floorplan_note.py from the final DEF of {layout.design} "
             f"(sha256 {layout.digest.hexdigest()[:16]}); not edited by hand", ""]
    lines += section("outline", outline_table(layout, writer))
    lines += section("macro", macro_table(layout, writer))
    lines += section("pin", pin_table(layout, writer))
    lines += section("keep-out", keepout_table(layout, writer))
    lines += section("power", power_tables(layout, writer))
    lines += section("clock", clock_tables(layout))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    print(f"floorplan note: {len(layout.macros)} macros, {len(layout.pins)} ports, "
          f"{len(layout.supply_pins)} supply pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
