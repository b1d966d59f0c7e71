#!/usr/bin/env python3
"""Trace the scan chains of the routed layout and write the chain order file."""
import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

from scan_shift import FLAVORS, MACRO_MODELS, ROOT, Design, Netlist, ScanError, model_files, read_cells, \
    read_macro, trace_chains

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_START = re.compile(r"\s*-\s+(\S+)(.*)", re.S)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# cell models

def read_models(platform):
    cells = {}
    for source in model_files(platform).values():
        text = source.read_text()
        for flavor in FLAVORS:
            cells.update(read_cells(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")))
    for model in MACRO_MODELS[1:]:
        name, cell = read_macro(ROOT / model)
        cells[name] = cell
    return cells


# layout

def read_def(path):
    netlist = Netlist()
    masters, connections, pins = {}, {}, {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                netlist.module = words[1]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = net = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[unescape(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
                pins[words[1]] = (words[words.index("NET") + 1], direction)
            elif section == "NETS":

                # connections come first and end where the net's options and wiring begin
                if words[0] == "-":
                    name, text = NET_START.match(line).groups()
                    net = unescape(name)
                    connections[net] = []
                elif net is not None and words[0] == "(":
                    text = line
                else:
                    net = None
                    continue
                head = text.split(" + ", 1)[0]
                connections[net] += CONNECTION.findall(head)
                if " + " in text or head.rstrip().endswith(";"):
                    net = None
    if netlist.module is None or not connections:
        raise ScanError(f"DEF: no design or no nets in {path}")

    # ports by bus name, and an alias where a port's net has another name
    for pin, (net, direction) in pins.items():
        netlist.ports[pin.split("[")[0]] = "output" if direction == "output" else "input"
        if net != pin:
            netlist.aliases.append((net, pin) if direction == "output" else (pin, net))

    instances = {}
    for net, pairs in connections.items():
        for instance, pin in pairs:
            if instance == "PIN":
                continue
            instance = unescape(instance)
            if instance not in masters:
                raise ScanError(f"DEF: net {net} reaches {instance}, which is not a component")
            instances.setdefault(instance, {}).setdefault(pin, []).append(net)
    netlist.instances = [(masters[name], name, pins) for name, pins in instances.items()]
    return netlist, masters


# chain contents

def links(design, net, target, seen=None):
    # the buffers and inverters from a net to the next SI or to the scan_out bit
    seen = set() if seen is None else seen
    if net in seen:
        return None
    seen.add(net)
    if net == target:
        return []
    for index, pin in design.loads.get(net, []):
        path = None
        if index == "alias":
            path = links(design, pin, target, seen)
        elif index == target and pin == "SI":
            return []
        else:
            through = design.pass_through(index)
            if through and through[0] == pin and through[1]:
                rest = links(design, through[1], target, seen)
                if rest is not None:
                    path = [(index, through[2])] + rest
        if path is not None:
            return path
    return None


def chain_rows(design, chain, flops):
    rows, parity, position = [], 0, -1
    net = f"scan_in[{chain}]"
    for target in [*flops, f"scan_out[{chain}]"]:
        path = links(design, net, target)
        if path is None:
            raise ScanError(f"chain {chain}: no path from {net} to {target}")
        position += 1
        for index, inverting in path:
            rows.append(("-", parity, design.netlist.instances[index][0], design.name(index)))
            parity ^= inverting
        if isinstance(target, str):
            rows.append(("out", parity, "port", target))
            return rows, parity
        rows.append((str(position), parity, design.netlist.instances[target][0], design.name(target)))
        net = design.net(target, "QN")
        parity ^= 1


def flop_group(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else ".".join(parts[:-1]) or "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                          "platforms", "asap7")))
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except ScanError as error:
        print(f"scan chains: FAIL ({error})")
        return 1


def run(arguments):
    started = time.time()
    cells = read_models(arguments.platform)
    netlist, masters = read_def(arguments.def_path)
    design = Design(netlist, cells)
    chains, problems, off_chain = trace_chains(design, arguments.chains)
    print(f"DEF: {len(netlist.instances)} connected cells, {len(design.scan_flops)} scan flops, "
          f"{len(chains)} chains traced in {time.time() - started:.0f} s")

    failures = [f"chain {chain} {problem}" for chain, problem in problems]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {design.name(off_chain[0])}")
    if failures:
        for failure in failures:
            print(failure)
        raise ScanError("; ".join(failures[:4]) + ("; ..." if len(failures) > 4 else ""))

    # flops off the chains by hierarchy, from every cell with a clock and a flop output
    on_chain = {design.name(index) for info in chains.values() for index in info["flops"]}
    flops = {name for name, master in masters.items()
             if master in cells and "CLK" in cells[master]["inputs"] and cells[master]["outputs"] & {"Q", "QN"}}
    groups = Counter((flop_group(name), re.sub(r"_ASAP7.*", "", masters[name])) for name in flops - on_chain)

    digest = hashlib.sha256()
    with open(arguments.def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines = [f"# generated by scripts/scan_chains.py from the final DEF {arguments.def_path} "
             f"(design {netlist.module}, sha256 {digest.hexdigest()[:16]})",
             "# parity is the inversion from scan_in to the cell's input, and on the out line to scan_out",
             ""]
    summary = []
    for chain, info in sorted(chains.items()):
        rows, parity = chain_rows(design, chain, info["flops"])
        others = sum(1 for row in rows if row[0] == "-")
        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] clock {info['clock']} "
                     f"length {len(info['flops'])} other_cells {others} parity {parity}")
        lines += [f"{position:>4} {bit} {cell} {name}" for position, bit, cell, name in rows]
        lines.append("")
        if parity != info["parity"]:
            raise ScanError(f"chain {chain}: parity {parity} against {info['parity']} from the trace")
        summary.append(f"chain {chain:2d}: {info['clock']:4s} {len(info['flops']):4d} flops, "
                       f"{others} other cells, parity {parity}")

    lines.append(f"off_chain {sum(groups.values())} flops")
    lines += [f"{count:5d} {cell} {group}" for (group, cell), count in sorted(groups.items())]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print("\n".join(summary))
    print(f"off the chains: {sum(groups.values())} flops, "
          + ", ".join(f"{group} {count}" for (group, _), count in sorted(groups.items())))
    print(f"scan chains: PASS, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
