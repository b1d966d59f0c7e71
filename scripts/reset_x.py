#!/usr/bin/env python3
"""Power-up reset check of itx in a four-state simulator, on the RTL or on a netlist."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = "tb/reset_x/reset_x_tb.sv"
GATE_CHECK = "tb/reset_x/reset_x_gate_check.sv"
BENCH_TOP = "reset_x_tb"
MODELS = ["sim/itx_fault_pkg.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"]


def source_files(root, rtl_root, netlist):
    if netlist:
        design = [Path(netlist).resolve()]
    else:
        with open(root / "design.json") as handle:
            names = json.load(handle)["files"]
        design = [rtl_root / name for name in names]
    return [root / name for name in MODELS] + design + [root / BENCH, root / GATE_CHECK]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", default=os.environ.get("SIM_FOUR_STATE"),
                        help="simulator command (default: $SIM_FOUR_STATE)")
    parser.add_argument("--netlist", help="gate-level netlist of itx instead of the RTL")
    parser.add_argument("--rtl-root", help="folder that holds the RTL paths of design.json (default: the project)")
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
    files = source_files(root, rtl_root, args.netlist)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("reset-x: missing " + ", ".join(missing))
        print(f"reset-x: FAIL on {label}")
        return 1

    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log = out / "reset_x.log"
    command = shlex.split(args.sim) + [str(out / "work"), str(file_list), BENCH_TOP]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.call(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            handle.write(f"reset-x: cannot run {command[0]}: {error}\n")
            status = 127
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith("RESET-X ")]
    verdicts = [line for line in results if line in ("RESET-X PASS", "RESET-X FAIL")]
    for line in results:
        print(line)
    if not verdicts:
        print("\n".join(lines[-20:]))
        print("reset-x: no verdict line")
    passed = status == 0 and verdicts[-1:] == ["RESET-X PASS"]
    print(f"reset-x: {'PASS' if passed else 'FAIL'} on {label}, simulator exit {status}, {seconds:.1f} s, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
