#!/usr/bin/env python3
"""Judge the hand-off timing sessions: each standalone SDC, and each timing model against the layout."""
import argparse
import json
import re
import sys
from pathlib import Path

from spare_table import TableError, check_setup_faults, load_tables

# a Liberty arc can't leave out the clock latency, so the model is pessimistic on these bounds
MODEL_PESSIMISTIC = {
    ("rst_n", "from", "max"): "rst_n is bounded by a set_max_delay -ignore_clock_latency, which an arc "
                              "from the clock pin can't express",
}


def read_slack(log_text, label):
    match = re.search(rf"^worst slack {label} (-?[0-9.]+)$", log_text, re.MULTILINE)
    return float(match.group(1)) if match else None


def check_sdc(args):
    errors = []
    log_text = Path(args.log).read_text()
    if "== slack" not in log_text:
        errors.append("the session did not reach its slack report")

    # check_setup prints nothing when every endpoint is constrained and no clock is missing, but
    # for the tied clock pins of the spare flops and clock gates, which the final table lists
    setup = re.search(r"^== check_setup\n(.*?)^== slack", log_text, re.MULTILINE | re.DOTALL)
    outside = log_text
    if setup is None:
        errors.append("no check_setup section")
    else:
        outside = log_text[:setup.start(1)] + log_text[setup.end(1):]
        try:
            spares, used = load_tables(args.spares, args.used_spares)
        except (OSError, TableError) as error:
            errors.append(f"spare table: {error}")
        else:
            faults, accepted, clocked = check_setup_faults(setup.group(1), spares, used)
            errors += faults
            print(f"handoff sdc: {args.mode} {args.corner}: {accepted} unclocked spare clock pins of the table accepted"
                  + (f", {clocked} clock pins of used spares clocked" if used else ""))

    # every other warning is a constraint that matches nothing or a file that does not load
    for line in outside.splitlines():
        if re.search(r"\[(WARNING|ERROR)\b|^(Error|Warning)\b", line):
            errors.append(f"message: {line.strip()}")

    # a hundredth of the mode's core period
    tolerance = args.period_ps / 100.0
    report = json.loads(Path(args.report).read_text())
    figures = report.get("figures", {})
    readings = []
    for label, kind in (("max", "setup"), ("min", "hold")):
        key = f"{kind}_slack_{args.mode}_{args.corner}_ns"
        ours = read_slack(log_text, label)
        if ours is None:
            errors.append(f"no worst {kind} slack in the log")
            continue
        if key not in figures:
            errors.append(f"sign-off's report has no {key}")
            continue
        theirs = figures[key] * 1000.0
        readings.append(f"{kind} {ours:.1f} ps (sign-off {theirs:.1f})")
        if abs(ours - theirs) > tolerance:
            errors.append(f"{kind} slack {ours:.1f} ps against sign-off's {theirs:.1f} ps, "
                          f"more than {tolerance:.2f} ps apart")
    status = "fail" if errors else "pass"
    print(f"handoff sdc: {args.mode} {args.corner}: {', '.join(readings)}: {status}")
    for error in errors:
        print(f"  {error}")
    return not errors


def read_port_slack(path):
    slack = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("from", "to") or fields[2] not in ("max", "min"):
            raise SystemExit(f"handoff model: {path}: unparsed line '{line}'")
        slack[tuple(fields[:3])] = None if fields[3] == "none" else float(fields[3])
    if not slack:
        raise SystemExit(f"handoff model: {path}: no ports")
    return slack


def check_model(args):
    flat = read_port_slack(args.flat)
    model = read_port_slack(args.model)
    errors = []
    if set(flat) != set(model):
        errors.append(f"ports differ: {sorted(set(flat) ^ set(model))[:5]}")
    worst = 0.0
    compared = 0
    for key in sorted(set(flat) & set(model)):
        ours, theirs = model[key], flat[key]
        if (ours is None) != (theirs is None):
            errors.append(f"{' '.join(key)}: a path in one view only (model {ours}, layout {theirs})")
            continue
        if ours is None:
            continue
        compared += 1
        if key in MODEL_PESSIMISTIC:
            if ours > theirs + args.tolerance_ps:
                errors.append(f"{' '.join(key)}: model {ours:.2f} ps is more optimistic than the layout's "
                              f"{theirs:.2f} ps")
            else:
                print(f"  {' '.join(key)}: model {ours:.2f} ps, layout {theirs:.2f} ps, "
                      f"pessimistic because {MODEL_PESSIMISTIC[key]}")
            continue
        worst = max(worst, abs(ours - theirs))
        if abs(ours - theirs) > args.tolerance_ps:
            errors.append(f"{' '.join(key)}: model {ours:.2f} ps, layout {theirs:.2f} ps")
    status = "fail" if errors or not compared else "pass"
    print(f"handoff model: {args.corner}: {compared} port slacks compared, largest difference "
          f"{worst:.2f} ps: {status}")
    for error in errors[:20]:
        print(f"  {error}")
    return status == "pass"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--log", required=True)
    sdc.add_argument("--report", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--corner", required=True)
    sdc.add_argument("--period-ps", type=float, required=True)
    sdc.add_argument("--spares", help="spare table of the final layout, whose clock pins are unclocked")
    sdc.add_argument("--used-spares", help="used-spare list of a metal revision, whose clock pins are clocked")
    model = commands.add_parser("model")
    model.add_argument("--flat", required=True)
    model.add_argument("--model", required=True)
    model.add_argument("--corner", required=True)
    model.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()
    passed = check_sdc(args) if args.command == "sdc" else check_model(args)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
