"""Compares the layout of a metal-only change with its base, both as DEF.

Counts the cells added, removed, moved and resized, lists the nets whose pins or wires differ and
the layers that those wires use before and after, and holds the rerouted nets to the change's own
list. Any added, removed, moved or resized cell, any changed pin or special net, or a rerouted net
that the change does not name (or a named one left as it was) fails the check.
"""

import argparse
import re
from collections import Counter
import sys


def entries(path, section):
    """Yields the text of each entry of a DEF section, one string an entry."""
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                return
            if not current and not stripped.startswith("- "):
                continue
            current.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(current)
                current = []
    if not inside:
        raise SystemExit(f"eco_report: {path} has no {section} section")


def components(path):
    cells = {}
    for text in entries(path, "COMPONENTS"):
        tokens = text.split()
        name, master = tokens[1], tokens[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(path):
    found = {}
    for text in entries(path, "NETS"):
        head, _, rest = text.partition(" + ")
        tokens = head.split()
        name = tokens[1]
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        wiring = ""
        match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) .*", " + " + rest)
        if match:
            wiring = re.split(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD)", match.group(0))[0]
        found[name] = (pins, wiring.rstrip(" ;"))
    return found


def via_layers(lef_path, def_paths):
    """Cut layer of each via, from the technology LEF and the DEFs' VIAS sections."""
    cuts = {}
    cut_layers = set()
    with open(lef_path) as stream:
        text = stream.read()
    for layer, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.MULTILINE):
        if kind == "CUT":
            cut_layers.add(layer)
    for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.MULTILINE | re.DOTALL):
        for layer in re.findall(r"LAYER\s+(\S+)\s*;", body):
            if layer in cut_layers:
                cuts[name] = layer
    for path in def_paths:
        try:
            for entry in entries(path, "VIAS"):
                name = entry.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
                if layers:
                    cuts[name] = layers.group(2)
                    continue
                for layer in re.findall(r"\+ RECT (\S+)", entry):
                    if layer in cut_layers:
                        cuts[name] = layer
        except SystemExit:
            pass
    return cuts


def wiring_layers(wiring, cuts):
    layers = set()
    for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", wiring):
        tokens = [token for token in segment.split() if token != "+"]
        if not tokens:
            continue
        layers.add(tokens[0])
        for token in tokens[1:]:
            if token in cuts:
                layers.add(cuts[token])
    return layers


def statements(wiring):
    """The wiring's paths, vias and patches, one normalised statement each, counted."""
    found = Counter()
    for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", wiring):
        tokens = [token for token in segment.split() if token not in ("+", ";")]
        if tokens:
            found[" ".join(tokens)] += 1
    return found


def changed_layers(base_wiring, eco_wiring, cuts):
    """Layers of the statements that are in one wiring and not in the other."""
    before, after = statements(base_wiring), statements(eco_wiring)
    layers = set()
    for statement in (before - after) + (after - before):
        layers |= wiring_layers("NEW " + statement, cuts)
    return layers


def special_wiring(path):
    return {text.split()[1]: text for text in entries(path, "SPECIALNETS")}


def pins(path):
    return {text.split()[1]: text for text in entries(path, "PINS")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="the nets that the change names, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        named = {line.strip() for line in stream if line.strip()}

    base_cells = components(args.base)
    eco_cells = components(args.eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])

    base_nets = nets(args.base)
    eco_nets = nets(args.eco)
    every_net = set(base_nets) | set(eco_nets)
    empty = (frozenset(), "")
    reconnected = sorted(name for name in every_net
                         if base_nets.get(name, empty)[0] != eco_nets.get(name, empty)[0])
    rerouted = sorted(name for name in every_net
                      if base_nets.get(name, empty)[1] != eco_nets.get(name, empty)[1])

    cuts = via_layers(args.tech_lef, [args.base, args.eco])
    touched_layers = set()
    for name in rerouted:
        touched_layers |= changed_layers(base_nets.get(name, empty)[1], eco_nets.get(name, empty)[1], cuts)
    all_layers = set()
    for pins_and_wiring in list(base_nets.values())[::50]:
        all_layers |= wiring_layers(pins_and_wiring[1], cuts)

    base_special, eco_special = special_wiring(args.base), special_wiring(args.eco)
    special_changed = sorted(name for name in set(base_special) | set(eco_special)
                             if base_special.get(name) != eco_special.get(name))
    base_pins, eco_pins = pins(args.base), pins(args.eco)
    pins_changed = sorted(name for name in set(base_pins) | set(eco_pins)
                          if base_pins.get(name) != eco_pins.get(name))

    unexpected = sorted(set(rerouted) - named)
    untouched = sorted(named - set(rerouted))
    failures = []
    for label, items in (("cells added", added), ("cells removed", removed), ("cells moved", moved),
                         ("cells resized", resized), ("special nets changed", special_changed),
                         ("pins changed", pins_changed), ("nets rerouted but not named", unexpected),
                         ("nets named but not rerouted", untouched)):
        if items:
            failures.append(f"{label}: {len(items)} ({', '.join(items[:10])}{' ...' if len(items) > 10 else ''})")

    layer_order = lambda name: (int(re.sub(r"\D", "", name) or 0), name)
    lines = [
        f"eco report: base {args.base}",
        f"eco report: change {args.eco}",
        f"cells added: {len(added)}",
        f"cells removed: {len(removed)}",
        f"cells moved: {len(moved)}",
        f"cells resized: {len(resized)}",
        f"nets reconnected: {len(reconnected)}",
        f"nets rerouted: {len(rerouted)}",
        f"nets named by the change: {len(named)}",
        f"layers touched: {' '.join(sorted(touched_layers, key=layer_order))}",
        f"layers held: {' '.join(sorted(all_layers - touched_layers, key=layer_order))}",
    ]
    lines += [f"rerouted: {name}" for name in rerouted]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"eco report: {'FAIL' if failures else 'PASS'}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("rerouted: ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
