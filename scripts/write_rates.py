#!/usr/bin/env python3
"""How often the engines' register files, the engines and the clock gates take a clock edge in one bench run."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

PROBE = "tb/power/write_rate_probe.sv"
LINE = re.compile(r"^WRITE-RATE (\S+) (bank (\d+)|clock|command|input|output|busy|open|cycles) (\d+)$")


def group_name(path):
    # clock gates of one group differ only in their indices
    name = path.removeprefix("itx_tb.dut.").removesuffix(".u_write_rate_probe")
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command that takes -f FILES and plusargs")
    parser.add_argument("--cell-model", required=True, action="append",
                        help="a kit cell model, for the clock gate and the revision bit cells; repeat for each")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((root / "design.json").read_text())
    files = design["files"] + design["bench"]["files"] + [PROBE] + args.cell_model
    (out / "files.f").write_text("".join(f"{name}\n" for name in files))
    log = out / f"{args.test}.log"
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(args.sim) + ["-f", str(out / "files.f"), f"+test={args.test}"],
                                 cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    if status != 0 or "BENCH PASS" not in lines:
        print(f"write rates: the {args.test} run did not pass (exit {status}); see {log}")
        return 1

    cycles = None
    engines = defaultdict(dict)
    banks = defaultdict(list)
    gates = defaultdict(list)
    for line in lines:
        if not line.startswith("WRITE-RATE"):
            continue
        match = LINE.match(line)
        if not match:
            print(f"write rates: unparsed line: {line}")
            return 1
        path, what, bank, count = match.group(1), match.group(2), match.group(3), int(match.group(4))
        if what == "cycles":
            cycles = count
        elif bank is not None:
            banks[group_name(path)].append(count)
        elif what == "open":
            gates[group_name(path)].append(count)
        else:
            engines[group_name(path)][what] = count
    if not cycles or not engines or not banks or not gates:
        print("write rates: a probe printed nothing (core cycles, engines, register files or clock gates)")
        return 1

    print(f"{args.test}: {cycles} core cycles out of reset")
    print()
    print(f"{'engine':24} {'clock':>7} {'busy':>7} {'command':>8} {'input':>7} {'output':>7}")
    for name, counts in sorted(engines.items()):
        row = [100.0 * counts[key] / cycles for key in ("clock", "busy", "command", "input", "output")]
        print(f"{name:24} " + " ".join(f"{value:6.2f}%" for value in row[:2]) + f" {row[2]:7.2f}%"
              + " ".join(f" {value:6.2f}%" for value in row[3:]))
    print()
    print(f"{'register file':24} {'banks':>5} {'bank writes':>12} {'entry (mean)':>13}")
    for name, counts in sorted(banks.items()):
        entries = 8
        bank_rate = 100.0 * sum(counts) / len(counts) / cycles
        print(f"{name:24} {len(counts):5d} {bank_rate:11.2f}% {bank_rate / entries:12.2f}%")
    print()
    print(f"{'clock gates':56} {'gates':>5} {'open (mean)':>12}")
    for name, counts in sorted(gates.items()):
        rate = 100.0 * sum(counts) / len(counts) / cycles
        print(f"{name:56} {len(counts):5d} {rate:11.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
