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

from spare_table import SPARE_PREFIX, TableError, read_spares

BENCH = "tb/reset_x/reset_x_tb.sv"
GATE_CHECK = "tb/reset_x/reset_x_gate_check.sv"
BENCH_TOP = "reset_x_tb"
MODELS = ["sim/itx_fault_pkg.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"]
GATE_LIBERTY = "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
TIE_LIBERTY = "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
GATE_CELL = re.compile(r"ICG\w*$")
TIME_LIMIT_S = 1800

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"\b(?:module|macromodule)\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+(?:#\s*\([^;]*?\)\s*)?({IDENTIFIER})\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*\(",
                      re.M)
KEYWORDS = {"module", "macromodule", "primitive", "function", "task", "assign", "always", "initial", "if", "else",
            "for", "case", "wire", "reg", "input", "output", "inout"}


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
        listed = {row["name"] for row in read_spares(args.spares) if row["kind"] == "icg"} if args.spares else set()
    except (OSError, TableError) as error:
        print(f"reset-x: spare table: {error}")
        print(f"reset-x: FAIL on {label}")
        return 1
    spares = {gate for gate in gates if gate.startswith(SPARE_PREFIX)}
    table_faults = [f"spare clock gate {name} of the table is not in the design" for name in sorted(listed - spares)]
    table_faults += [f"spare clock gate {name} is not in the spare table" for name in sorted(spares - listed)]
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
