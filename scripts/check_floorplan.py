#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from spare_table import (SPARE_NAME, TableError, connection_faults, read_revision_bits, read_spares,
                         read_used_spares, used_spare_faults)

DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
ALLOWED_ORIENTS = {"R0", "R180", "MY", "MX"}
LAYER_ORDER = [f"M{number}" for number in range(1, 10)]
CHAINED_CELLS = ("BUF", "INV", "HB")
REGISTER_CELLS = re.compile(r"^(S?DFF|SDF|ASYNC_DFF)")
ROW_HEIGHT_UM = 0.27


# the outline as frozen, and the starting utilization that gave it
FROZEN_DIE = (277.89, 185.23)
STARTING_UTILIZATION = 0.52

def read_settings(folder):
    settings = {}
    for path in sorted(Path(folder).glob("*.tcl")):
        lines = iter(path.read_text().splitlines())
        for line in lines:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if not match or "$" in match.group(2) or "[" in match.group(2):
                continue
            value = match.group(2)
            # a braced list may run over several lines
            while value.count("{") > value.count("}"):
                value += " " + next(lines, "}").strip()
            words = value.replace("{", " { ").replace("}", " } ").split()
            settings[match.group(1)] = words[1:-1] if words[:1] == ["{"] and words[-1:] == ["}"] else words
    return settings


def sublists(words):
    """The braced sublists of a list setting, as lists of words."""
    found = []
    current = None
    for word in words:
        if word == "{":
            current = []
        elif word == "}":
            found.append(current)
            current = None
        elif current is not None:
            current.append(word)
    return found


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "supplies": set(), "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                masters[name]["supplies"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.M | re.S):
        entries = []
        for entry in match.group(2).split(";"):
            words = entry.split()
            if words and words[0] == "-":
                entries.append(words[1:])
        sections[match.group(1)] = entries
    return sections


def points(words, start):
    """Coordinates in parentheses from words[start:], with * repeating the last value."""
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        x, y = words[index + 1], words[index + 2]
        last = found[-1] if found else (0, 0)
        found.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        index += 4 if words[index + 3] == ")" else 5
    return found, index


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Design:
    def __init__(self, def_path, masters):
        text = Path(def_path).read_text()
        self.masters = masters
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
        self.die = tuple(die)
        self.rows = []
        self.row_sites = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(match.group(index)) for index in (1, 2, 4, 5))
            self.rows.append((x, y, x + count * step, y))
            self.row_sites.append((DEF_ORIENTS[match.group(3)], step))
        sections = def_sections(text)

        self.components = {}
        self.fixed = set()
        for words in sections.get("COMPONENTS", []):
            name, master = unescape(words[0]), words[1]
            status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            if status is None:
                self.components[name] = (master, None, None)
                continue
            if status != "PLACED":
                self.fixed.add(name)
            index = words.index(status)
            location = (int(words[index + 2]), int(words[index + 3]))
            self.components[name] = (master, location, DEF_ORIENTS[words[index + 5]])

        self.pins = {}
        self.pin_directions = {}
        for words in sections.get("PINS", []):
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            name = unescape(words[0])
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            location = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    index = words.index(status)
                    location = (int(words[index + 2]), int(words[index + 3]))
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.pins[name] = (layer, location)
            self.pin_directions[name] = direction

        self.nets = {}
        self.net_of = {}
        for words in sections.get("NETS", []):
            name = unescape(words[0])
            connections = []
            index = 1
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[name] = connections
            for connection in connections:
                self.net_of[connection] = name
            self.nets[name + " wiring"] = [word for word in words[index:] if word in LAYER_ORDER]

        self.blockages = []
        self.soft_blockages = []
        for words in sections.get("BLOCKAGES", []):
            kind = words[1] if words[0] == "LAYER" else words[0]
            box, _ = points(words, words.index("RECT") + 1)
            self.blockages.append((kind, box[0] + box[1]))
            if kind == "PLACEMENT" and "SOFT" in words:
                self.soft_blockages.append(box[0] + box[1])

        self.special_shapes = []
        for words in sections.get("SPECIALNETS", []):
            index = 0
            while index < len(words):
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) and words[index + 1] in LAYER_ORDER:
                    layer, width = words[index + 1], int(words[index + 2])
                    start = index + 3
                    while start < len(words) and words[start] != "(":
                        start += 1
                    path, after = points(words, start)
                    via = words[after] if after < len(words) and words[after].startswith("via") else None
                    half = width // 2
                    xs = [x for x, _ in path]
                    ys = [y for _, y in path]
                    if path:
                        self.special_shapes.append((layer, via, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))
                    index = after
                else:
                    index += 1

    def box(self, name):
        master, location, orient = self.components[name]
        width, height = self.masters[master]["size"]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (location[0], location[1], location[0] + round(width * self.units), location[1] + round(height * self.units))

    def pins_of(self, instance, direction):
        master = self.masters[self.components[instance][0]]
        return [pin for pin, way in master["pins"].items() if way == direction and pin not in master["supplies"]]

    def master(self, name):
        return self.components[name][0] if name in self.components else None

    def signal_pins(self, name):
        master = self.masters[self.components[name][0]]
        return {pin: way for pin, way in master["pins"].items() if pin not in master["supplies"]}

    def pin_net(self, name, pin):
        return self.net_of.get((name, pin))

    def net_pins(self, net):
        return self.nets.get(net, [])

    def loads(self, net, driver):
        return [connection for connection in self.nets.get(net, []) if connection != driver]

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" and self.pin_directions.get(pin) == "INPUT":
                return instance, pin
            if instance != "PIN" and self.masters[self.components[instance][0]]["pins"].get(pin) == "OUTPUT":
                return instance, pin
        return None


class Checker:
    def __init__(self):
        self.faults = []
        self.lines = []

    def expect(self, condition, fault):
        if not condition:
            self.faults.append(fault)

    def note(self, line):
        self.lines.append(line)


def um(value, design):
    return value / design.units


def check_settings(settings, checker):
    def number(name):
        return float(settings[name][0]) if name in settings else None

    checker.expect((number("die_width") or 1e9) <= FROZEN_DIE[0], f"settings: die wider than the frozen {FROZEN_DIE[0]} um")
    checker.expect((number("die_height") or 1e9) <= FROZEN_DIE[1], f"settings: die taller than the frozen {FROZEN_DIE[1]} um")
    checker.expect((number("keepout_size") or 0) >= 12.0, "settings: keep-out smaller than 12 um")
    checker.expect((number("east_strip") or 0) >= 14.0, "settings: reorder banks closer than 14 um to the east edge")
    checker.expect(set(settings.get("keepout_layers", [])) >= {"M1", "M2", "M3", "M4"}, "settings: keep-out does not block M1 to M4")
    top = settings.get("max_signal_layer", ["?"])[0]
    checker.expect(top in LAYER_ORDER and LAYER_ORDER.index(top) <= LAYER_ORDER.index("M7"), f"settings: signals routed up to {top}")
    checker.expect(number("scan_chains") == 16, "settings: scan_chains is not 16")
    checker.expect((number("scan_max_length") or 1e9) <= 900, "settings: chains may exceed 900 flops")


def check_outline(design, settings, checker):
    width = um(design.die[2] - design.die[0], design)
    height = um(design.die[3] - design.die[1], design)
    aspect = width / height
    checker.note(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    checker.expect(abs(aspect - 1.5) <= 0.015 * aspect, f"outline: aspect {aspect:.3f} is not 3:2")
    checker.expect(abs(width - float(settings["die_width"][0])) < 0.001 and abs(height - float(settings["die_height"][0])) < 0.001,
                   f"outline: die {width:.3f} x {height:.3f} um is not the frozen outline of the settings")
    checker.expect(width > height, "outline: the long side is not east-west")

    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows))
    row_height = round(0.27 * design.units)
    core_area = um(core[2] - core[0], design) * um(core[3] - core[1] + row_height, design)
    cell_area = macro_area = 0.0
    for name, (master, location, _) in design.components.items():
        width_um, height_um = design.masters[master]["size"]
        if design.masters[master]["block"]:
            macro_area += width_um * height_um
        elif not physical_only(master):
            cell_area += width_um * height_um
    utilization = (cell_area + macro_area) / core_area
    checker.note(f"core {core_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%")
    ceiling = float(settings.get("max_placed_utilization", ["0.65"])[0])
    floor = float(settings.get("min_placed_utilization", [str(STARTING_UTILIZATION - 0.02)])[0])
    checker.expect(floor <= utilization <= ceiling, f"utilization {100 * utilization:.1f}% outside {100 * floor:.0f} to {100 * ceiling:.0f}%")
    return core


def check_keepout(design, settings, checker):
    size = round(float(settings["keepout_size"][0]) * design.units)
    keepout = (design.die[2] - size, design.die[3] - size, design.die[2], design.die[3])
    kinds = {kind for kind, box in design.blockages if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    for kind in ("PLACEMENT", "M1", "M2", "M3", "M4"):
        checker.expect(kind in kinds, f"keep-out: no {kind} blockage covers it")
    for name in design.components:
        if design.components[name][1] and overlaps(design.box(name), keepout):
            checker.faults.append(f"keep-out: {name} is placed in it")
    for row in design.rows:
        checker.expect(not overlaps((row[0], row[1], row[2], row[1] + 1), keepout), "keep-out: a row crosses it")
    for layer, via, box in design.special_shapes:
        low = via and re.match(r"via(\d)_", via) and int(re.match(r"via(\d)_", via).group(1)) <= 4
        if (layer in ("M1", "M2", "M3", "M4") or low) and overlaps(box, keepout):
            checker.faults.append(f"keep-out: a supply shape on {layer} crosses it")
            break
    for name, (layer, location) in design.pins.items():
        if location and keepout[0] <= location[0] <= keepout[2] and keepout[1] <= location[1] <= keepout[3]:
            checker.faults.append(f"keep-out: pin {name} lies in it")


def check_pins(design, settings, checker):
    sides = {"west": settings.get("west_ports", []), "east": settings.get("east_ports", []), "south": settings.get("south_ports", [])}
    for name, (layer, location) in design.pins.items():
        if location is None:
            checker.faults.append(f"pins: {name} is not placed")
            continue
        x, y = location
        gaps = {"west": x - design.die[0], "east": design.die[2] - x, "south": y - design.die[1], "north": design.die[3] - y}
        side = min(gaps, key=gaps.get)
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns)]
        checker.expect(len(wanted) == 1 and side == wanted[0], f"pins: {name} on the {side} edge, wanted {wanted}")
        checker.expect(layer in LAYER_ORDER[:7], f"pins: {name} on {layer}")


def check_macros(design, settings, core, checker):
    macros = sorted(name for name, (master, _, _) in design.components.items() if design.masters[master]["block"])
    checker.note(f"{len(macros)} macros")
    checker.expect(len(macros) == 16, f"macros: {len(macros)} found, 16 expected")
    east_limit = design.die[2] - round(float(settings["east_strip"][0]) * design.units)
    for name in macros:
        master, location, orient = design.components[name]
        checker.expect(orient in ALLOWED_ORIENTS, f"macros: {name} in {orient}")
        box = design.box(name)
        checker.expect(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1], f"macros: {name} outside the core")
        if name.startswith("u_reorder_buffer."):
            checker.expect(box[2] <= east_limit, f"macros: {name} ends {um(design.die[2] - box[2], design):.1f} um from the east edge")
        group = re.match(r"u_(coef|transpose|reorder)_buffer\.u_bank(\d+)\.", name)
        if group and f"{group.group(1)}_columns" in settings:
            columns = settings[f"{group.group(1)}_columns"]
            wanted = columns[int(group.group(2)) % len(columns)]
            checker.expect(orient == wanted, f"macros: {name} in {orient}, the floorplan puts it in {wanted}")
        for other in macros:
            if other > name and overlaps(box, design.box(other)):
                checker.faults.append(f"macros: {name} overlaps {other}")


def clock_port(design, net, depth=64):
    for _ in range(depth):
        found = design.driver(net)
        if found is None:
            return None
        instance, pin = found
        if instance == "PIN":
            return pin
        master = design.components[instance][0]
        if master.startswith("ICG"):
            net = design.net_of.get((instance, "CLK"))
        elif master.startswith(CHAINED_CELLS):
            net = design.net_of.get((instance, "A"))
        else:
            return None
    return None


def reads_other_domain(design, net, domain, domains, depth):
    found = design.driver(net) if net else None
    if found is None or found[0] == "PIN":
        return False
    instance = found[0]
    if instance in domains:
        return domains[instance] != domain
    if depth == 0 or design.masters[design.components[instance][0]]["block"]:
        return False
    master = design.masters[design.components[instance][0]]
    return any(reads_other_domain(design, design.net_of.get((instance, pin)), domain, domains, depth - 1)
               for pin, direction in master["pins"].items() if direction == "INPUT")


def next_in_chain(design, net, seen):
    """Scan inputs and scan-out ports reached from a net through buffers and inverters."""
    found = []
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if pin.startswith("scan_out"):
                found.append(("PIN", pin))
        elif pin == "SI":
            found.append((instance, pin))
        elif design.components[instance][0].startswith(CHAINED_CELLS) and instance not in seen:
            seen.add(instance)
            output = design.net_of.get((instance, "Y"))
            if output:
                found.extend(next_in_chain(design, output, seen))
    return found


def check_chains(design, settings, checker, spare_flops=frozenset(), used_flops=frozenset()):
    flops = [name for name, (master, _, _) in design.components.items() if "SI" in design.masters[master]["pins"]]
    domains = {name: clock_port(design, design.net_of.get((name, "CLK"))) for name in flops}
    chained = {}
    count = int(settings["scan_chains"][0])
    limit = int(settings["scan_max_length"][0])
    for chain in range(count):
        start = f"scan_in[{chain}]"
        net = design.net_of.get(("PIN", start))
        order = []
        while net is not None:
            reached = next_in_chain(design, net, set())
            if len(reached) != 1:
                checker.faults.append(f"chains: {start} branches or stops after {len(order)} flops ({len(reached)} scan inputs)")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                checker.expect(pin == f"scan_out[{chain}]", f"chains: {start} ends at {pin}")
                break
            if instance in chained:
                checker.faults.append(f"chains: {instance} sits on chains {chained[instance]} and {chain}")
                break
            chained[instance] = chain
            order.append(instance)
            net = design.net_of.get((instance, "QN"))
        clocks = sorted({str(domains[flop]) for flop in order})
        checker.note(f"chain {chain:2d}: {len(order):4d} flops on {', '.join(clocks)}")
        checker.expect(0 < len(order) <= limit, f"chains: chain {chain} holds {len(order)} flops")
        checker.expect(len(clocks) == 1, f"chains: chain {chain} mixes clocks {clocks}")
        if order:
            last = order[-1]
            checker.expect(not reads_other_domain(design, design.net_of.get((last, "D")), domains[last], domains, 4),
                           f"chains: chain {chain} ends on {last}, which reads the other clock domain")
    unchained = [flop for flop in flops if flop not in chained]
    checker.expect(not unchained, f"chains: {len(unchained)} scan flops on no chain, such as {unchained[:3]}")
    hclk_chains = {chain for flop, chain in chained.items() if domains[flop] == "hclk"}
    checker.expect(len(hclk_chains) == 1, f"chains: the hclk flops sit on chains {sorted(hclk_chains)}")
    if hclk_chains:
        alone = all(domains[flop] == "hclk" for flop, chain in chained.items() if chain in hclk_chains)
        checker.expect(alone, "chains: the hclk chain holds flops of another clock")
    plain = [name for name, (master, _, _) in design.components.items()
             if master.startswith("DFF") and not master.startswith("DFFASR")]
    patterns = settings.get("scan_exclude", [])
    outside = [name for name in plain if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)]
    for pattern in patterns:
        checker.expect(any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for name in outside),
                       f"scan: the exclusion {pattern} matches no flop")
    checker.note(f"{len(outside)} flops off the chains by scan_exclude")
    plain = [name for name in plain if name not in outside and name not in spare_flops]

    # a spare flop has no scan input, so one that a metal revision puts to work stays off the chains
    unscanned = sorted(name for name in plain if name in used_flops)
    if unscanned:
        checker.note(f"scan: {len(unscanned)} used spare flops without scan ({', '.join(unscanned)})")
    plain = [name for name in plain if name not in used_flops]
    checker.expect(not plain, f"scan: {len(plain)} flops without scan, such as {plain[:3]}")
    return chained


def check_layers(design, checker):
    for net, layers in design.nets.items():
        if net.endswith(" wiring"):
            high = [layer for layer in layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7")]
            checker.expect(not high, f"layers: {net[:-7]} is routed on {high[0] if high else ''}")


def physical_only(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def check_threshold(design, checker):
    cells = [master for master, _, _ in design.components.values()
             if not design.masters[master]["block"] and not physical_only(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    checker.note(f"{len(cells)} cells, SLVT {100 * share:.1f}%")
    checker.expect(share <= 0.35, f"threshold: SLVT is {100 * share:.1f}% of the cells")


class SparePlan:
    def __init__(self, settings):
        words = settings["spare_mix"]
        self.mix = [(words[index], words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)]
        self.prefix = settings["spare_prefix"][0]
        self.pitch = float(settings["spare_pitch"][0])
        self.search = float(settings["spare_search"][0])
        self.distance = float(settings["spare_distance"][0])
        self.clock_gate = settings["spare_clock_gate"][0]
        self.clock_gate_every = int(settings["spare_clock_gate_every"][0])
        self.tie = settings["spare_tie"][0]
        words = settings.get("spare_extra_groups", [])
        if len(words) % 3:
            raise ValueError(f"spare_extra_groups: {len(words)} words, not triples of unit, x and y")
        self.extra_groups = [(words[index], float(words[index + 1]), float(words[index + 2]))
                             for index in range(0, len(words), 3)]
        self.revision_pattern = settings["revision_bit_pattern"][0]
        self.halo = float(settings["macro_halo"][0])

    def kinds(self, group):
        """Master and count of each kind in a group, by the group's number."""
        kinds = {kind: (cell, count) for kind, cell, count in self.mix}
        kinds["tie"] = (self.tie, 1)
        if group % self.clock_gate_every == 0:
            kinds["icg"] = (self.clock_gate, 1)
        return kinds

    def width(self, masters):
        """Width of a group as the flow reserves it, with a clock gate in every group."""
        cells = [cell for _, cell, count in self.mix for _ in range(count)] + [self.tie, self.clock_gate]
        return sum(masters[cell]["size"][0] for cell in cells)


def box_distance(box, x, y):
    """Manhattan distance from a point to the nearest point of a box."""
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check_spare_table(design, plan, rows, stage, checker):
    """The table against the DEF one for one, and each group against the plan's mix."""
    listed = {row["name"]: row for row in rows}
    placed = {name for name in design.components if name.startswith(plan.prefix)}
    for name in sorted(placed - set(listed))[:10]:
        checker.faults.append(f"spares: {name} is in the DEF but not in the spare table")
    for name in sorted(set(listed) - placed)[:10]:
        checker.faults.append(f"spares: {name} of the spare table is not in the DEF")

    groups = defaultdict(dict)
    for name in sorted(set(listed) & placed):
        row = listed[name]
        master, location, _ = design.components[name]
        match = SPARE_NAME.match(name)
        if not match:
            checker.faults.append(f"spares: {name} is not named spare_<group>_<kind>_<index> or spare_<group>_tie")
            continue
        kind = match.group(2).rsplit("_", 1)[0]
        checker.expect(int(match.group(1)) == row["group"] and kind == row["kind"],
                       f"spares: {name} is listed as {row['kind']} of group {row['group']}")
        checker.expect(master == row["master"], f"spares: {name} is {master} in the DEF, {row['master']} in the table")
        checker.expect(location is not None and abs(um(location[0], design) - row["x_um"]) < 0.0005
                       and abs(um(location[1], design) - row["y_um"]) < 0.0005,
                       f"spares: {name} stands elsewhere in the DEF than in the table")

        # dont_touch is set on the flops and clock gates only once the clock tree is built
        wanted = 0 if stage == "placed" and kind in ("dff", "icg") else 1
        checker.expect(row["dont_touch"] == wanted, f"spares: {name} has dont_touch {row['dont_touch']}, wanted {wanted}")
        groups[int(match.group(1))][match.group(2)] = master

    numbers = sorted(groups)
    checker.expect(numbers == list(range(1, len(numbers) + 1)), "spares: the group numbers are not 1 to N")
    for group in numbers:
        cells = groups[group]
        for kind, (cell, count) in plan.kinds(group).items():
            names = ["tie"] if kind == "tie" else [f"{kind}_{index}" for index in range(count)]
            for name in names:
                if name not in cells:
                    checker.faults.append(f"spares: group {group:03d} lacks its {name} ({cell})")
                else:
                    checker.expect(cells[name] == cell, f"spares: group {group:03d} has {cells[name]} as its {name}, "
                                   f"the plan {cell}")
        wanted = {"tie" if kind == "tie" else f"{kind}_{index}"
                  for kind, (_, count) in plan.kinds(group).items() for index in range(count)}
        for name in sorted(set(cells) - wanted):
            checker.faults.append(f"spares: group {group:03d} holds {name}, which the plan does not")

    kinds = Counter(row["kind"] for row in rows)
    checker.note(f"spares: {len(rows)} cells in {len(numbers)} groups, "
                 + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    checker.expect(kinds["icg"] == len(numbers) // plan.clock_gate_every,
                   f"spares: {kinds['icg']} clock gates in {len(numbers)} groups, not one in every "
                   f"{plan.clock_gate_every}")
    return groups


def group_boxes(design, plan, groups, logic_only=False):
    boxes = {}
    for group, cells in groups.items():
        names = [f"{plan.prefix}{group:03d}_{cell}" for cell in cells
                 if not logic_only or cell.rsplit("_", 1)[0] not in ("tie", "dff", "icg")]
        boxes[group] = union([design.box(name) for name in names])
    return boxes


def free_spans(design, plan):
    """Row spans left by fixed cells other than spares, and by every placement blockage, each with
    its row's origin and site width."""
    blocked = [design.box(name) for name in design.fixed
               if not name.startswith(plan.prefix) and design.components[name][1] is not None]
    blocked += [box for kind, box in design.blockages if kind == "PLACEMENT"]
    row_height = round(ROW_HEIGHT_UM * design.units)
    spans = []
    for (x0, y, x1, _), (_, step) in zip(design.rows, design.row_sites):
        cuts = sorted((box[0], box[2]) for box in blocked if box[1] < y + row_height and box[3] > y
                      and box[0] < x1 and box[2] > x0)
        x = x0
        for start, end in cuts:
            if start > x:
                spans.append((y, x, start, x0, step))
            x = max(x, end)
        if x < x1:
            spans.append((y, x, x1, x0, step))
    return spans


def nearest_place(span, width, x):
    """Left edge of the run of the given width on the span's sites whose centre is nearest x, or None."""
    _, start, end, origin, step = span
    first = origin + -(-(start - origin) // step) * step
    last = origin + ((end - width - origin) // step) * step
    if last < first:
        return None
    wanted = x - width / 2
    return min(max(origin + round((wanted - origin) / step) * step, first), last)


def covered_by(design, plan, macros, keepout, x, y):
    """What keeps a grid point from having a group."""
    for name in macros:
        if box_distance(design.box(name), x, y) == 0:
            return "under a macro"
    if box_distance(keepout, x, y) == 0:
        return "in the keep-out"
    halo = round(plan.halo * design.units)
    for name in macros:
        if box_distance(grow(design.box(name), halo), x, y) == 0:
            return "in a macro halo"
    if any(box_distance(box, x, y) == 0 for box in design.soft_blockages):
        return "in a pin-edge strip"
    return "beside macros and blockages"


def check_spare_spread(design, plan, groups, keepout, checker):
    """Every grid point with free rows in reach has a group within the search radius."""
    row_height = round(ROW_HEIGHT_UM * design.units)
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)
    pitch = round(plan.pitch * design.units)
    radius = round(plan.search * design.units)
    # alternate points of the grid, as the flow places them
    grid = [(x, y) for j, y in enumerate(range(core[1] + pitch // 2, core[3], pitch))
            for i, x in enumerate(range(core[0] + pitch // 2, core[2], pitch)) if (i + j) % 2 == 0]
    extra = [(round(x * design.units), round(y * design.units)) for _, x, y in plan.extra_groups]
    boxes = group_boxes(design, plan, groups)
    width = round(plan.width(design.masters) * design.units)
    spans = free_spans(design, plan)
    macros = [name for name, (master, _, _) in design.components.items() if design.masters[master]["block"]]

    reasons = Counter()
    covered = set()
    for x, y in grid + extra:
        near = [group for group, box in boxes.items() if box_distance(box, x, y) <= radius]
        covered.update(near)
        if near:
            continue

        # room for a group: a free run of its width on the sites, its centre within the radius
        room = False
        for span in spans:
            centre_y = span[0] + row_height // 2
            left = nearest_place(span, width, x) if abs(centre_y - y) <= radius else None
            room = room or (left is not None and abs(left + width / 2 - x) + abs(centre_y - y) <= radius)
        where = f"({um(x, design):.2f}, {um(y, design):.2f}) um"
        if room:
            checker.faults.append(f"spares: no group within {plan.search} um of the grid point at {where}, "
                                  "which has free rows in reach")
            reasons["with free rows in reach"] += 1
        else:
            reasons[covered_by(design, plan, macros, keepout, x, y)] += 1
    unreached = sorted(set(boxes) - covered)
    for group in unreached[:10]:
        checker.faults.append(f"spares: group {group:03d} is more than {plan.search} um from every grid point")
    without = sum(reasons.values())
    checker.note(f"spares: {len(grid)} grid points at {plan.pitch} um and {len(extra)} extra, {without} without a group"
                 + (" (" + ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())) + ")"
                    if without else ""))
    checker.expect(len(boxes) == len(grid) + len(extra) - without,
                   f"spares: {len(boxes)} groups for {len(grid) + len(extra) - without} grid points with a group")


def check_spare_cells(design, plan, spares, groups, used, chained, keepout, checker):
    """Ties and unconnected outputs of every spare but the used ones, which are connected as the used-spare
    list says, and the scan, rows, keep-out and halos of every spare."""
    placed = [row for row in spares if row["name"] in design.components]
    faults, matched = connection_faults(placed, used, design)
    checker.faults += faults
    if used:
        checker.note(f"spares: {len(used)} used by the used-spare list, {matched} connected as it says")

    halo = round(plan.halo * design.units)
    row_height = round(ROW_HEIGHT_UM * design.units)
    halos = [grow(design.box(name), halo) for name, (master, _, _) in design.components.items()
             if design.masters[master]["block"]]
    rows = defaultdict(list)
    for row, (orient, _) in zip(design.rows, design.row_sites):
        rows[row[1]].append((row, orient))
    for group in sorted(groups):
        stem = f"{plan.prefix}{group:03d}"
        for cell in groups[group]:
            name = f"{stem}_{cell}"
            checker.expect(name not in chained, f"spares: {name} sits on a scan chain")

            box = design.box(name)
            row = next((row for row in rows.get(box[1], []) if row[0][0] <= box[0] and box[2] <= row[0][2]), None)
            checker.expect(row is not None and box[3] - box[1] == row_height, f"spares: {name} is not inside a core row")
            checker.expect(row is None or design.components[name][2] == row[1],
                           f"spares: {name} is not in its row's orientation")
            checker.expect(not overlaps(box, keepout), f"spares: {name} is in the keep-out")
            checker.expect(not any(overlaps(box, other) for other in halos), f"spares: {name} is in a macro halo")


def register_cone(design, net, depth):
    """Registers and ports reached from a net through combinational cells."""
    reached = set()
    seen = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    reached.add(pin)
                    continue
                master = design.components[instance][0]
                if design.masters[master]["pins"].get(pin) != "INPUT":
                    continue
                if REGISTER_CELLS.match(master) or design.masters[master]["block"]:
                    reached.add(instance)
                elif instance not in seen:
                    seen.add(instance)
                    following += [design.net_of[(instance, output)] for output in design.pins_of(instance, "OUTPUT")
                                  if (instance, output) in design.net_of]
        frontier = following
    return reached


def check_revision_bits(design, plan, rows, checker):
    """Eight tie pairs side by side, held, with exactly one output of each read as the bit."""
    listed = {row["name"]: row for row in rows}
    placed = {name for name in design.components if fnmatch.fnmatchcase(name, plan.revision_pattern)}
    checker.expect(placed == set(listed), f"revision bits: the DEF holds {sorted(placed ^ set(listed))[:4]} "
                   "and the table does not, or the other way round")
    pairs = defaultdict(dict)
    for name in sorted(placed & set(listed)):
        row = listed[name]
        master, location, _ = design.components[name]
        checker.expect(master == row["master"], f"revision bits: {name} is {master} in the DEF, {row['master']} in the table")
        checker.expect(abs(um(location[0], design) - row["x_um"]) < 0.0005 and abs(um(location[1], design) - row["y_um"]) < 0.0005,
                       f"revision bits: {name} stands elsewhere in the DEF than in the table")
        checker.expect(row["dont_touch"] == 1, f"revision bits: {name} has dont_touch {row['dont_touch']}")
        pairs[row["bit"]][row["side"]] = name
    checker.expect(sorted(pairs) == list(range(8)), f"revision bits: bits {sorted(pairs)}, not 0 to 7")

    value = 0
    for bit, pair in sorted(pairs.items()):
        if set(pair) != {"high", "low"}:
            checker.faults.append(f"revision bits: bit {bit} has {sorted(pair)} only")
            continue
        high, low = design.box(pair["high"]), design.box(pair["low"])
        checker.expect(high[1] == low[1] and (high[2] == low[0] or low[2] == high[0]),
                       f"revision bits: the cells of bit {bit} are not side by side in one row")
        read = []
        for side, name in sorted(pair.items()):
            for pin in design.pins_of(name, "OUTPUT"):
                net = design.net_of.get((name, pin))
                if net and design.loads(net, (name, pin)):
                    read.append((side, net))
        if len(read) != 1:
            checker.faults.append(f"revision bits: bit {bit} has {len(read)} outputs connected")
            continue
        side, net = read[0]
        value |= (side == "high") << bit

        # the bit reaches the bridge's read data register of the same bit, and nothing else
        reached = register_cone(design, net, 12)
        readers = {name for name in reached if re.search(rf"read_data\[{bit}\]", name)}
        checker.expect(readers and readers == reached,
                       f"revision bits: bit {bit} reaches {sorted(reached)[:3]}, not the read data register of bit {bit}")
    checker.note(f"revision bits: {len(pairs)} pairs, revision byte 0x{value:02X}")


def check_register_distance(design, plan, groups, spare_names, checker):
    """Every register of the core logic within the plan's distance of a logic spare group's centre."""
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
               for box in group_boxes(design, plan, groups, logic_only=True).values()]
    if not centres:
        checker.faults.append("spares: no logic spare group to measure registers against")
        return
    limit = plan.distance * design.units
    worst = (0.0, None)
    over = 0
    registers = 0
    for name, (master, location, _) in design.components.items():
        if not REGISTER_CELLS.match(master) or name in spare_names or location is None:
            continue
        registers += 1
        box = design.box(name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        over += distance > limit
        worst = max(worst, (distance, name))
    checker.note(f"spares: {registers} registers, the farthest {um(worst[0], design):.2f} um from a logic spare group "
                 f"({worst[1]}), {over} beyond {plan.distance} um")
    checker.expect(over == 0, f"spares: {over} registers beyond {plan.distance} um of a logic spare group, "
                   f"the farthest {worst[1]} at {um(worst[0], design):.2f} um")


def check_spares(design, settings, spare_path, revision_path, used, stage, chained, checker):
    try:
        plan = SparePlan(settings)
    except (KeyError, IndexError, ValueError) as error:
        checker.faults.append(f"settings: no spare plan ({error})")
        return
    try:
        rows = read_spares(spare_path)
        bits = read_revision_bits(revision_path)
    except (OSError, TableError) as error:
        checker.faults.append(f"spares: {error}")
        return
    size = round(float(settings["keepout_size"][0]) * design.units)
    keepout = (design.die[2] - size, design.die[3] - size, design.die[2], design.die[3])
    checker.faults += used_spare_faults(used, rows)
    groups = check_spare_table(design, plan, rows, stage, checker)
    check_spare_spread(design, plan, groups, keepout, checker)
    check_spare_cells(design, plan, rows, groups, used, chained, keepout, checker)
    check_revision_bits(design, plan, bits, checker)

    # a used spare flop is a working register
    check_register_distance(design, plan, groups, {row["name"] for row in rows} - set(used), checker)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare table of the same layout")
    parser.add_argument("--revision-bits", required=True, help="revision bit table of the same layout")
    parser.add_argument("--stage", required=True, choices=("placed", "final"),
                        help="placed before the clock tree, final after it")
    parser.add_argument("--used-spares", help="used-spare list of a metal revision of the same layout")
    args = parser.parse_args()

    checker = Checker()
    used = {}
    if args.used_spares:
        try:
            used = read_used_spares(args.used_spares)
        except (OSError, TableError) as error:
            checker.faults.append(f"used spares: {error}")
    settings = read_settings(args.flow)
    design = Design(args.def_path, read_lef(args.lef))
    check_settings(settings, checker)
    core = check_outline(design, settings, checker)
    check_keepout(design, settings, checker)
    check_pins(design, settings, checker)
    check_macros(design, settings, core, checker)
    try:
        spare_flops = {row["name"] for row in read_spares(args.spares) if row["kind"] == "dff"}
    except (OSError, TableError):
        spare_flops = set()
    chained = check_chains(design, settings, checker, spare_flops - set(used), spare_flops & set(used))
    check_spares(design, settings, args.spares, args.revision_bits, used, args.stage, chained, checker)
    check_layers(design, checker)
    check_threshold(design, checker)

    for line in checker.lines:
        print(line)
    for fault in checker.faults[:50]:
        print(f"FAIL {fault}")
    print(f"floorplan check: {'FAIL' if checker.faults else 'PASS'} ({len(checker.faults)} faults)")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
