#!/usr/bin/env python3
"""Write a mode's constraints for one corner as one SDC that sources nothing."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
OUTSIDE = re.compile(r"^\s*set\s+(\w+)_outside\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)_outside\s+(.*)$")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")


def fail(message):
    print(f"standalone sdc: {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: unparsed line '{line}'")
        clock, register, early, late, mean = fields
        arrivals[clock] = {"register": register, "early": float(early), "late": float(late), "mean": float(mean)}
    if not arrivals:
        fail(f"{path}: no arrivals")
    return arrivals


def number(text):
    return f"{text:.1f}".rstrip("0").rstrip(".")


# The project's budgets count from the mean clock arrival through a reference pin that a procedure
# of the sign-off installation picks. Here each becomes a plain number, the budget moved by the
# arrival at this corner of the register nearest the mean (flow/handoff/arrivals.tcl).
def budget_lines(indent, command, clock, rest, arrivals):
    if clock not in arrivals:
        fail(f"no arrival for clock {clock}")
    arrival = arrivals[clock]
    words = rest.split(None, 2)
    if words[0] in ("-max", "-min"):
        sides = [(words[0], float(words[1]), words[2])]
    else:
        value, objects = rest.split(None, 1)
        sides = [("-max", float(value), objects), ("-min", float(value), objects)]
    lines = []
    for side, value, objects in sides:
        # an input launches on the late edge for setup and the early one for hold, and an
        # output is captured on the early edge for setup and the late one for hold
        if command == "set_input_delay":
            delay = value + (arrival["late"] if side == "-max" else arrival["early"])
        else:
            delay = value - (arrival["early"] if side == "-max" else arrival["late"])
        lines.append(f"{indent}{command} -clock {clock} {side} {number(delay)} {objects}")
    return lines


def expand(path, arrivals, keep_driving_cell, seen):
    if path in seen:
        fail(f"{path} is sourced twice")
    seen.add(path)
    if not Path(path).is_file():
        fail(f"missing constraint file {path}")
    lines = []
    for line in Path(path).read_text().splitlines():
        source = SOURCE.match(line)
        if source:
            target = source.group(1)
            if target.startswith("constraints/"):
                lines.extend(expand(target, arrivals, keep_driving_cell, seen))
                lines.append("")
            elif target.endswith("/sdc.tcl"):
                continue
            else:
                fail(f"{path} sources {target}, which this script does not know")
            continue
        outside = OUTSIDE.match(line)
        if outside:
            continue
        budget = BUDGET.match(line)
        if budget:
            indent, command, clock, rest = budget.groups()
            lines.extend(budget_lines(indent, command, clock, rest, arrivals))
            continue
        if "_outside" in line or "at_mean_arrival" in line:
            fail(f"{path}: unparsed line '{line.strip()}'")
        if DRIVING_CELL.match(line) and not keep_driving_cell:
            continue
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--no-driving-cell", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    body = expand(f"constraints/itx_{args.mode}.sdc", arrivals, not args.no_driving_cell, set())
    body += ["", "# the clock trees are built", "set_propagated_clock [all_clocks]"]

    compact = []
    for line in body:
        if line.strip() or (compact and compact[-1].strip()):
            compact.append(line)
    while compact and not compact[-1].strip():
        compact.pop()

    header = [
        f"# itx, mode {args.mode}, corner {args.corner}: written by scripts/standalone_sdc.py (make handoff)",
        "# from constraints/itx_" + args.mode + ".sdc and the routed layout; not edited by hand.",
        "# Port budgets count from the clock's arrival at the register nearest the mean arrival:",
    ]
    for clock, arrival in sorted(arrivals.items()):
        header.append(f"#   {clock}: {arrival['register']}, early {number(arrival['early'])} ps,"
                      f" late {number(arrival['late'])} ps")
    if args.no_driving_cell:
        header.append("# Inputs have no driving cell, as the timing model is written without one.")
    Path(args.out).write_text("\n".join(header + [""] + compact) + "\n")


if __name__ == "__main__":
    main()
