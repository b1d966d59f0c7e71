"""Judges the violations that the router reports in the metal-only change's scratch session.

A net that keeps its wires has its old pins parted from it there, so that only the branch to its
new pins is routed; its kept wires then overlap those pins, which the router reports as shorts,
spacing and area faults. Such a report is no fault of the change: it names the net with one of its
own parted pins, or the net alone at a place that touches one of its parted pins. Every other
report, and every line that this script can't read, fails.
"""

import argparse
import re
import sys
from collections import Counter

MARGIN_UM = 0.1


def read_parted(path):
    parted = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            net, pin = words[0], words[1]
            parted.setdefault(net, []).append((pin, tuple(float(value) for value in words[2:])))
    return parted


def read_report(path):
    reports = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                current = {"type": text.split(":", 1)[1].strip(), "line": number}
                reports.append(current)
            elif text.startswith("srcs:") and current is not None:
                current["srcs"] = text.split(":", 1)[1].split()
            elif text.startswith("bbox") and current is not None:
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", text)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed line '{text}'")
                current["box"] = tuple(float(value) for value in match.groups()[:4])
                current["layer"] = match.group(5)
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{text}'")
    for report in reports:
        if "srcs" not in report or "box" not in report:
            raise ValueError(f"{path}:{report['line']}: violation without its sources or place")
    return reports


def touches(a, b, margin):
    return a[0] <= b[2] + margin and b[0] <= a[2] + margin and a[1] <= b[3] + margin and b[1] <= a[3] + margin


def judge(report, parted):
    nets = [src[4:] for src in report["srcs"] if src.startswith("net:")]
    pins = [src[6:] for src in report["srcs"] if src.startswith("iterm:")]
    others = [src for src in report["srcs"] if not src.startswith(("net:", "iterm:"))]
    if others or len(nets) != 1 or len(pins) > 1:
        return False
    net = nets[0]
    if net not in parted:
        return False
    if pins:
        return pins[0] in {pin for pin, _ in parted[net]}
    return any(touches(report["box"], box, MARGIN_UM) for _, box in parted[net])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's violation report of the scratch session")
    parser.add_argument("--parted", required=True, help="net, pin and box in um of each parted pin")
    args = parser.parse_args()
    try:
        parted = read_parted(args.parted)
        reports = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"eco route check: {error}")
        return 1
    faults = [report for report in reports if not judge(report, parted)]
    kinds = Counter(f"{report['type']} on {report['layer']}" for report in reports if report not in faults)
    for report in faults:
        print(f"eco route check: fault: {report['type']} on {report['layer']} at {report['box']}, "
              f"{' '.join(report['srcs'])}")
    pins = sum(len(value) for value in parted.values())
    print(f"eco route check: {len(reports)} reports, {len(reports) - len(faults)} on {pins} parted pins of "
          f"{len(parted)} kept nets ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(faults)} faults: {'pass' if not faults else 'fail'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
