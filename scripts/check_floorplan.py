#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
ALLOWED_ORIENTS = {"R0", "R180", "MY", "MX"}
LAYER_ORDER = [f"M{number}" for number in range(1, 10)]
CHAINED_CELLS = ("BUF", "INV", "HB")


# the outline as frozen, and the starting utilization that gave it
FROZEN_DIE = (277.89, 185.23)
STARTING_UTILIZATION = 0.52

def read_settings(folder):
    settings = {}
    for path in sorted(Path(folder).glob("*.tcl")):
        for line in path.read_text().splitlines():
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match and "$" not in match.group(2) and "[" not in match.group(2):
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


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
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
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
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x, y, x + count * step, y))
        sections = def_sections(text)

        self.components = {}
        for words in sections.get("COMPONENTS", []):
            name, master = unescape(words[0]), words[1]
            status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            if status is None:
                self.components[name] = (master, None, None)
                continue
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
        for words in sections.get("BLOCKAGES", []):
            kind = words[1] if words[0] == "LAYER" else words[0]
            box, _ = points(words, words.index("RECT") + 1)
            self.blockages.append((kind, box[0] + box[1]))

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


def check_chains(design, settings, checker):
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
    plain = [name for name in plain if name not in outside]
    checker.expect(not plain, f"scan: {len(plain)} flops without scan, such as {plain[:3]}")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow settings")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    checker = Checker()
    settings = read_settings(args.flow)
    design = Design(args.def_path, read_lef(args.lef))
    check_settings(settings, checker)
    core = check_outline(design, settings, checker)
    check_keepout(design, settings, checker)
    check_pins(design, settings, checker)
    check_macros(design, settings, core, checker)
    check_chains(design, settings, checker)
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
