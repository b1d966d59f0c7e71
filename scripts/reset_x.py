#!/usr/bin/env python3
"""Power-up reset check of itx in a four-state simulator, on the RTL or on a netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from spare_table import SPARE_PREFIX, TableError, connection_faults, load_tables, used_spare_faults

BENCH = "tb/reset_x/reset_x_tb.sv"
GATE_CHECK = "tb/reset_x/reset_x_gate_check.sv"
BENCH_TOP = "reset_x_tb"
MODELS = ["sim/itx_fault_pkg.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"]
GATE_LIBERTY = "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
TIE_LIBERTY = "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
GATE_CELL = re.compile(r"ICG\w*$")
CELL_MODELS = "verilog/stdcell"
TIME_LIMIT_S = 1800

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"\b(?:module|macromodule)\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+(?:#\s*\([^;]*?\)\s*)?({IDENTIFIER})\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*\(",
                      re.M)
KEYWORDS = {"module", "macromodule", "primitive", "function", "task", "assign", "always", "initial", "if", "else",
            "for", "case", "wire", "reg", "input", "output", "inout"}
NET = rf"{IDENTIFIER}(?:\s*\[\s*\d+\s*\])?"
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(rf"\s*\.({IDENTIFIER})\s*\(\s*({NET}|\{{[^}}]*\}})?\s*\)\s*(,|$)")
CONSTANT = re.compile(r"^\d*'[bdh][0-9a-fA-FxXzZ_]+$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def design_files(root, rtl_root):
    with open(root / "design.json") as handle:
        design = json.load(handle)
    return design["top"], design["macros"], [rtl_root / name for name in design["files"]]


def netlist_gates(netlist, top):
    text = Path(netlist).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    bodies = {match.group(1): match.group(2) for match in MODULE.finditer(text)}
    if top not in bodies:
        raise ValueError(f"no module {top} in {netlist}")

    # instances of the gate cell and of the netlist's own modules, walked from the top
    contents = {}
    for name, body in bodies.items():
        found = []
        for match in INSTANCE.finditer(body):
            cell, instance, left, right = match.groups()
            if cell in KEYWORDS or not (GATE_CELL.match(cell) or cell in bodies):
                continue
            width = abs(int(left) - int(right)) + 1 if left is not None else 1
            found.append((cell, instance.lstrip("\\"), width))
        contents[name] = found

    def walk(module, prefix, depth):
        if depth > 64:
            raise ValueError(f"netlist hierarchy too deep at {prefix}")
        names = []
        for cell, instance, width in contents[module]:
            for index in range(width):
                path = f"{prefix}{instance}" + (f"[{index}]" if width > 1 else "")
                names += [path] if GATE_CELL.match(cell) else walk(cell, path + ".", depth + 1)
        return names

    return walk(top, "", 0)


def plain_name(text):
    return re.sub(r"\s+", "", text).lstrip("\\")


class Netlist:
    """Connections of the cells in the top module of a flat netlist, with the pin directions of the kit's
    cell models."""

    def __init__(self, netlist, top, platform):
        text = Path(netlist).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = next((match.group(2) for match in MODULE.finditer(text) if match.group(1) == top), None)
        if body is None:
            raise ValueError(f"no module {top} in {netlist}")
        if re.search(r"^\s*assign\b", body, re.M):
            raise ValueError(f"module {top} of {netlist} has assign statements, which join nets")

        self.masters = {}
        self.nets = {}
        self.pins = {}
        for match in PORT.finditer(body):
            left, right = match.group(2), match.group(3)
            for name in (plain_name(word) for word in match.group(4).split(",")):
                bits = [name] if left is None else [f"{name}[{bit}]" for bit in
                                                    range(min(int(left), int(right)), max(int(left), int(right)) + 1)]
                for bit in bits:
                    self.pins.setdefault(bit, []).append(("PIN", bit))
        for match in STATEMENT.finditer(body):
            cell, instance, connections = match.groups()
            if cell in KEYWORDS:
                continue
            instance = plain_name(instance)
            self.masters[instance] = cell
            self.nets[instance] = {}
            end = 0
            for connection in CONNECTION.finditer(connections):
                if connection.start() != end:
                    break
                end = connection.end()
                pin, value = connection.group(1), connection.group(2) or ""
                # a concatenation on a bus pin, most significant bit first
                parts = [part.strip() for part in value.strip("{}").split(",")] if value.startswith("{") else [value]
                for index, part in enumerate(parts):
                    if not part or CONSTANT.match(part):
                        continue
                    if not re.fullmatch(NET, part):
                        end = connection.start()
                        break
                    bit = f"{pin}[{len(parts) - 1 - index}]" if value.startswith("{") else pin
                    net = plain_name(part)
                    self.nets[instance][bit] = net
                    self.pins.setdefault(net, []).append((instance, bit))
            if connections[end:].strip():
                raise ValueError(f"{netlist}: unparsed connections of {instance}: '{connections[end:end + 60].strip()}'")
        self.directions = cell_directions(Path(platform) / CELL_MODELS)

    def master(self, name):
        return self.masters.get(name)

    def signal_pins(self, name):
        master = self.masters[name]
        model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if model not in self.directions:
            raise ValueError(f"no cell model of {master}, so the pins of {name} are not known")
        return self.directions[model]

    def pin_net(self, name, pin):
        return self.nets.get(name, {}).get(pin)

    def net_pins(self, net):
        return self.pins.get(net, [])


def cell_directions(folder):
    """Input and output pins of every cell in the kit's Verilog models of the R flavour."""
    directions = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in MODULE.finditer(path.read_text(errors="replace")):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1).upper()
            directions[match.group(1)] = pins
    if not directions:
        raise ValueError(f"no cell models in {folder}")
    return directions


def rtl_gates(top, macros, files, platform, yosys, out):
    libraries = [platform / GATE_LIBERTY, platform / TIE_LIBERTY] + [platform / "lib/NLDM" / f"{macro}.lib" for macro in macros]
    missing = [str(path) for path in libraries + files if not path.is_file()]
    if missing:
        raise ValueError("missing " + ", ".join(missing))

    # the gate cell, the revision bits' tie cells and the macros are black boxes from their Liberty views
    gate_list = out / "gates.txt"
    script = out / "gates.ys"
    script.write_text("".join(f"read_liberty -lib {path}\n" for path in libraries) +
                      f"read_slang --allow-use-before-declare --ignore-assertions --top {top} " +
                      " ".join(str(path) for path in files) + "\n" +
                      f"hierarchy -top {top}\nflatten\n" +
                      f"tee -q -o {gate_list} select -list t:ICG*\n")
    gate_list.unlink(missing_ok=True)
    log = out / "gates.log"
    with open(log, "w") as handle:
        status = subprocess.call([yosys, "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=TIME_LIMIT_S)
    if status != 0 or not gate_list.is_file():
        raise ValueError(f"elaboration failed with exit {status}, see {log}")
    return [line.strip() for line in gate_list.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", default=os.environ.get("SIM_FOUR_STATE"),
                        help="simulator command (default: $SIM_FOUR_STATE)")
    parser.add_argument("--netlist", help="gate-level netlist of itx instead of the RTL")
    parser.add_argument("--rtl-root", help="folder that holds the RTL paths of design.json (default: the project)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"),
                        help="ASAP7 platform folder (default: $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--yosys", default="yosys", help="elaborates the RTL to count its clock gates")
    parser.add_argument("--spares", help="spare table of the netlist's layout, whose clock gates are spares")
    parser.add_argument("--used-spares", help="used-spare list of a metal revision of the netlist's layout")
    parser.add_argument("--out", required=True, help="build folder of this run")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    rtl_root = Path(args.rtl_root).resolve() if args.rtl_root else root
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    label = f"netlist {args.netlist}" if args.netlist else f"RTL in {rtl_root}"

    if not args.sim:
        print("reset-x: no simulator command (--sim or SIM_FOUR_STATE)")
        return 1
    top, macros, rtl = design_files(root, rtl_root)
    design = [Path(args.netlist).resolve()] if args.netlist else rtl
    files = [root / name for name in MODELS] + design + [root / BENCH, root / GATE_CHECK]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("reset-x: missing " + ", ".join(missing))
        print(f"reset-x: FAIL on {label}")
        return 1

    # clock gate cells in the design, which the bound checks must find
    start = time.monotonic()
    try:
        if args.netlist:
            gates = netlist_gates(design[0], top)
            (out / "gates.txt").write_text("".join(f"{name}\n" for name in gates))
            source = "cells in the netlist"
        else:
            gates = rtl_gates(top, macros, rtl, Path(args.platform), args.yosys, out)
            source = "instances in the elaborated RTL"
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"reset-x: no clock gate count: {error}")
        print(f"reset-x: FAIL on {label}")
        return 1
    print(f"reset-x: {len(gates)} clock gate {source}, {time.monotonic() - start:.1f} s, list {out / 'gates.txt'}")
    if not gates:
        print(f"reset-x: FAIL on {label}, no clock gate found")
        return 1

    # Spare clock gates sit in the top under their own names, with every input tied low. They are
    # held to the spare table one for one, and the bench holds every gate named so to its rule.
    try:
        if args.used_spares and not args.netlist:
            raise TableError("a used-spare list needs the netlist of the revision")
        rows, used = load_tables(args.spares, args.used_spares)
    except (OSError, TableError) as error:
        print(f"reset-x: spare table: {error}")
        print(f"reset-x: FAIL on {label}")
        return 1
    listed = {row["name"] for row in rows or [] if row["kind"] == "icg"}
    spares = {gate for gate in gates if gate.startswith(SPARE_PREFIX)}
    table_faults = [f"spare clock gate {name} of the table is not in the design" for name in sorted(listed - spares)]
    table_faults += [f"spare clock gate {name} is not in the spare table" for name in sorted(spares - listed)]

    # The bench takes the kind of a gate from its name, so it would hold a used spare gate to the
    # rule of a tied one. A revision that uses one needs a rule for it first.
    table_faults += [f"spare clock gate {name} is used, and the bench has no rule for a used spare gate"
                     for name in sorted(listed & set(used))]

    # every spare of the table tied and open, or connected as the used-spare list says
    if args.netlist and rows is not None:
        start = time.monotonic()
        try:
            netlist = Netlist(design[0], top, args.platform)
            faults, matched = connection_faults(rows, used, netlist)
        except (OSError, ValueError) as error:
            faults, matched = [f"spares: no connections: {error}"], 0
        table_faults += used_spare_faults(used, rows) + faults
        print(f"reset-x: {len(rows)} spares of the table checked in the netlist"
              + (f", {len(used)} used and {matched} of them connected as the used-spare list says" if used else "")
              + f", {time.monotonic() - start:.1f} s")
    print(f"reset-x: {len(spares)} spare clock gates in the design, {len(listed)} in the spare table"
          + (f" {args.spares}" if args.spares else ""))
    for fault in table_faults:
        print(f"reset-x: {fault}")

    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log = out / "reset_x.log"
    command = shlex.split(args.sim) + [str(out / "work"), str(file_list), BENCH_TOP, f"+gate_count={len(gates)}",
                                        f"+spare_gate_count={len(listed)}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.call(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        except OSError as error:
            handle.write(f"reset-x: cannot run {command[0]}: {error}\n")
            status = 127
        except subprocess.TimeoutExpired:
            handle.write(f"reset-x: no end after {TIME_LIMIT_S} s\n")
            status = 124
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith("RESET-X ")]
    verdicts = [line for line in results if line in ("RESET-X PASS", "RESET-X FAIL")]
    for line in results:
        print(line)
    if not verdicts:
        print("\n".join(lines[-20:]))
        print("reset-x: no verdict line")
    passed = status == 0 and verdicts[-1:] == ["RESET-X PASS"] and not table_faults
    print(f"reset-x: {'PASS' if passed else 'FAIL'} on {label}, simulator exit {status}, {seconds:.1f} s, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
