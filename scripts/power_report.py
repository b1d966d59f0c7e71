#!/usr/bin/env python3
"""Power of one sign-off run by unit and by class, from its per-instance table."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CLASSES = ["flops", "clock gates", "clock tree", "buffers", "combinational", "macros (Liberty)", "macros (added)"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[\w$]+(?:\s*\[\d+\])?")


class ReportError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise ReportError(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReportError(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path} line {number}: {len(fields)} fields")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            raise ReportError(f"{path} line {number}: not a number: {line}") from None
        rows.append((fields[0], fields[1], *watts))
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def read_clock_instances(path):
    # the instances that the power check groups as clock: every cell with a clock on an output
    if not path.is_file():
        raise ReportError(f"no clock grouping {path}")
    text = path.read_text()
    clock = set(re.findall(r"^GROUP clock (\S+)$", text, re.M))
    if not clock or not re.search(r"^GROUP sequential ", text, re.M):
        raise ReportError(f"{path}: no GROUP lines")
    return clock


def classify(name, cell, clock_instances):
    if cell.startswith("fake"):
        return "macros (Liberty)"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(S?DFF|SDF|DHL|DLL)", cell):
        return "flops"
    if name in clock_instances:
        return "clock tree"
    if re.match(r"^(BUF|INV|HB)", cell):
        return "buffers"
    return "combinational"


def unit_of(name):
    # a unit's own clock gate stands at the top level and belongs to the unit it clocks
    top = name.split(".")[0]
    if "." not in name or top.endswith(("_clock_gate", "_load_gate")):
        return None
    return top


def read_netlist(path):
    # each instance's output nets, and each net's sink instances
    if not path.is_file():
        raise ReportError(f"no netlist {path}")
    text = path.read_text()
    start = text.find(");", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        raise ReportError(f"{path}: no module")
    outputs = {}
    sinks = defaultdict(list)
    for statement in text[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ReportError(f"{path}: unparsed statement: {statement[:80]}")
        name = match.group(2).lstrip("\\")
        outputs[name] = []
        for pin, nets in CONNECTION.findall(match.group(3)):
            for net in NET.findall(nets):
                net = re.sub(r"\s+", "", net)
                if pin in OUTPUT_PINS:
                    outputs[name].append(net)
                else:
                    sinks[net].append(name)
    if not outputs:
        raise ReportError(f"{path}: no instances")
    return outputs, sinks


def attribute_units(names, outputs, sinks):
    # a cell without a unit in its name belongs to the unit that most of its sinks belong to
    unit = {name: unit_of(name) for name in names}
    pending = [name for name in names if unit[name] is None]
    while pending:
        left = []
        for name in pending:
            votes = defaultdict(int)
            for net in outputs.get(name, []):
                for sink in sinks.get(net, []):
                    if unit.get(sink):
                        votes[unit[sink]] += 1
            if votes:
                unit[name] = max(sorted(votes), key=lambda key: votes[key])
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    for name in pending:
        unit[name] = "ports"
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off run (OUT of signoff run --out OUT)")
    parser.add_argument("--limits", default="signoff/itx.limits.toml", help="limits with [power] macro_mw")
    parser.add_argument("--label", default=None)
    args = parser.parse_args()
    run = Path(args.run)

    try:
        rows = read_table(run / "power" / "instances.tsv")
        clock_instances = read_clock_instances(run / "power" / "clocks.log")
        outputs, sinks = read_netlist(run / "layout" / "final.v")
        limits = tomllib.loads(Path(args.limits).read_text())
        added = limits.get("power", {}).get("macro_mw")
        if not added:
            raise ReportError(f"{args.limits}: no [power] macro_mw")
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power report: {error}")
        return 1

    missing = [name for name, *_ in rows if name not in outputs and not FILLER.match(_[0])]
    if missing:
        print(f"power report: {len(missing)} instances of the table are not in the netlist, e.g. {missing[0]}")
        return 1
    units = attribute_units([name for name, *_ in rows], outputs, sinks)

    by_class = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    leakage = 0.0
    enabled = defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leak, total in rows:
        if FILLER.match(cell) and total == 0.0:
            continue
        part = classify(name, cell, clock_instances)
        by_class[part] += total * 1e3
        by_unit[units[name]][part] += total * 1e3
        counts[part] += 1
        if part == "flops":
            # synthesis names a register with a load enable (a hold multiplexer) *$_DFFE_* or *$_SDFFE_*
            kind = "load enable" if re.search(r"\$_S?DFFE_|\$_SDFFCE_", name) else "every edge"
            enabled[(units[name], kind)][0] += 1
            enabled[(units[name], kind)][1] += total * 1e3
        leakage += leak * 1e3
        if part == "macros (Liberty)":
            if cell not in added:
                print(f"power report: no added power for the macro {cell}")
                return 1
            by_class["macros (added)"] += added[cell]
            by_unit[units[name]]["macros (added)"] += added[cell]
            counts["macros (added)"] += 1

    total = sum(by_class.values())
    cells = total - by_class["macros (Liberty)"] - by_class["macros (added)"]
    label = args.label or str(run)
    print(f"power of {label}, mW at TT on the workload")
    print()
    print(f"{'class':24} {'instances':>9} {'mW':>8}")
    for part in CLASSES:
        print(f"{part:24} {counts[part]:9d} {by_class[part]:8.2f}")
    print(f"{'leakage (inside these)':24} {'':9} {leakage:8.2f}")
    print(f"{'standard cells':24} {'':9} {cells:8.2f}")
    print(f"{'total':24} {'':9} {total:8.2f}")
    print()
    header = ["flops", "clock gates", "clock tree", "buffers", "combinational"]
    titles = ["flops", "gates", "tree", "buffers", "logic"]
    print(f"{'unit':20} " + " ".join(f"{title:>8}" for title in titles) + f" {'cells':>8} {'macros':>8}")
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        parts = by_unit[unit]
        macros = parts["macros (Liberty)"] + parts["macros (added)"]
        own = sum(parts.values()) - macros
        print(f"{unit:20} " + " ".join(f"{parts[part]:8.2f}" for part in header) + f" {own:8.2f} {macros:8.2f}")
    print()
    print(f"{'flops by unit':20} {'load enable':>18} {'every edge':>18}")
    for unit in sorted({unit for unit, _ in enabled}):
        cells_text = []
        for kind in ("load enable", "every edge"):
            count, power = enabled.get((unit, kind), (0, 0.0))
            cells_text.append(f"{count:6d} {power:8.2f} mW")
        print(f"{unit:20} " + " ".join(f"{text:>18}" for text in cells_text))
    print()
    print(f"standard-cell power: {cells:.2f} mW; total {total:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
