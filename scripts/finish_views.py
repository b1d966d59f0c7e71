#!/usr/bin/env python3
"""Finish the LEF abstract and the timing models that the router writes, for hand-off."""
import argparse
import re
import sys
from pathlib import Path

KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
COVERED_LAYERS = ["M5", "M6", "M7", "M8"]
BLOCKAGE = re.compile(r"^\s*-\s+(LAYER\s+(\S+)|PLACEMENT)(\s+\+\s+SOFT)?\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                      r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"finish views: {message}", file=sys.stderr)
    sys.exit(1)


def read_keepout(def_path):
    """The hard placement blockage, with the routing blockages that must cover it."""
    scale = None
    placement = []
    layers = {}
    in_blockages = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                match = BLOCKAGE.match(line)
                if not match:
                    fail(f"{def_path}: unparsed blockage '{line.strip()}'")
                box = tuple(int(value) for value in match.group(4, 5, 6, 7))
                if match.group(2):
                    layers.setdefault(match.group(2), []).append(box)
                elif not match.group(3):
                    placement.append(box)
    if scale is None or not in_blockages:
        fail(f"{def_path}: no UNITS or BLOCKAGES section")
    if len(placement) != 1:
        fail(f"{def_path}: {len(placement)} hard placement blockages, expected the keep-out alone")
    keepout = placement[0]
    for layer in KEEPOUT_LAYERS:
        if keepout not in layers.get(layer, []):
            fail(f"{def_path}: the keep-out has no routing blockage on {layer}")
    return tuple(value / scale for value in keepout)


def size_of(lef_text):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef_text, re.MULTILINE)
    if not match:
        fail("the abstract has no SIZE")
    return float(match.group(1)), float(match.group(2))


def rect(box):
    return "     RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


def obstructions(width, height, keepout):
    x0, y0, x1, y1 = keepout
    if not (x1 == width and y1 == height):
        fail(f"the keep-out {keepout} is not at the north-east corner of {width} x {height}")

    # around the keep-out, which stays open below M5 for the monitor
    around = [(0, 0, width, y0), (0, y0, x0, height)]
    lines = ["  OBS"]
    for layer in KEEPOUT_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect(box) for box in around)
    for layer in COVERED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines.append(rect((0, 0, width, height)))
    lines.append("  END")
    return lines


def finish_lef(raw, def_path, out):
    text = Path(raw).read_text()
    lines = text.splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{raw}: no comment line to replace")
    width, height = size_of(text)
    keepout = read_keepout(def_path)

    start = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(start) != 1:
        fail(f"{raw}: {len(start)} OBS sections")
    end = next((index for index in range(start[0], len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        fail(f"{raw}: OBS section without END")
    supply_pins = re.findall(r"PIN (\S+)\s+DIRECTION INOUT ;\s+USE (?:POWER|GROUND) ;\s+PORT\s+LAYER (\S+) ;", text)
    if sorted(supply_pins) != [("VDD", "M9"), ("VSS", "M9")]:
        fail(f"{raw}: supply pins {supply_pins}, expected VDD and VSS on M9")

    header = "# itx: written by make handoff (scripts/finish_views.py) from the routed layout; not edited by hand"
    # the supply pins go after the signal pins, wherever the database holds them, so that a layout
    # read back from a DEF gives the same abstract
    pins = lines[1:start[0]]
    supply = []
    for name, _ in sorted(supply_pins):
        first = pins.index(f"  PIN {name}")
        last = pins.index(f"  END {name}", first)
        supply += pins[first:last + 1]
        del pins[first:last + 1]
    body = pins + supply + obstructions(width, height, keepout) + lines[end + 1:]
    Path(out).write_text("\n".join([header] + body) + "\n")


def finish_lib(raw, corner, out):
    lines = Path(raw).read_text().splitlines()
    if not lines or not lines[0].startswith("/*"):
        fail(f"{raw}: no comment line to replace")
    if not any(line.startswith("library (") for line in lines[:5]):
        fail(f"{raw}: no library group")
    header = (f"/* itx in mode func at {corner}: written by make handoff (flow/handoff/model.tcl) from the "
              "routed layout; not edited by hand */")
    Path(out).write_text("\n".join([header] + lines[1:]) + "\n")


def write_wrapper(netlist, out):
    """A top with the block's ports and one instance of its timing model, port to port."""
    header = []
    with open(netlist) as text:
        for line in text:
            if line.strip().startswith("wire") or line.strip().startswith("endmodule"):
                break
            header.append(line.rstrip("\n"))
    if not header or not header[0].startswith("module itx "):
        fail(f"{netlist}: no module itx at the start")
    ports = re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", "\n".join(header), re.MULTILINE)
    if not ports:
        fail(f"{netlist}: no port declarations")
    lines = [header[0].replace("module itx ", "module itx_model_top ", 1)] + header[1:]
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    lines += ["", " itx u_itx (", connections + ");", "endmodule"]
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "lib", "wrapper"])
    parser.add_argument("--netlist")
    parser.add_argument("--raw", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.kind == "wrapper":
        if not args.netlist:
            fail("the wrapper needs --netlist")
        write_wrapper(args.netlist, args.out)
    elif args.kind == "lef":
        if not args.def_path:
            fail("the LEF needs --def")
        finish_lef(args.raw, args.def_path, args.out)
    else:
        if not args.corner:
            fail("a timing model needs --corner")
        finish_lib(args.raw, args.corner, args.out)


if __name__ == "__main__":
    main()
