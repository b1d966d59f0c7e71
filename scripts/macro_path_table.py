#!/usr/bin/env python3
"""Write the table of worst macro path slacks by group from the macro path reports."""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^macro paths: (\w+)\s+(\w+)\s+(into|out_of)\s+(slow|fast) (setup|hold)\s+slack\s+(-?[0-9.]+) ps$")
GROUPS = {
    "u_coef_buffer": "coefficient banks (4 x fakeram_256x64)",
    "u_transpose_buffer": "transpose banks (8 x fakeregfile_128x64)",
    "u_reorder_buffer": "reorder banks (4 x fakeram_256x64)",
}
CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"macro path table: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slack = {}
    for report in args.report:
        for line in Path(report).read_text().splitlines():
            if line.startswith("macro paths check"):
                continue
            match = LINE.match(line)
            if not match:
                fail(f"{report}: unparsed line '{line}'")
            mode, group, direction, corner, kind, value = match.groups()
            slack[(mode, group, direction, corner, kind)] = float(value)
    modes = sorted({key[0] for key in slack}, key=lambda mode: ["func", "mbist"].index(mode))
    if modes != ["func", "mbist"]:
        fail(f"modes {modes}, expected func and mbist")

    lines = [
        ".. written by scripts/macro_path_table.py (make macro-path-table) from the macro path",
        f".. reports of commit {args.commit}; not edited by hand",
        "",
    ]
    for mode in modes:
        lines += [
            f".. list-table:: Worst slack (ps) of the paths into and out of each macro group, ``{mode}``",
            "   :header-rows: 1",
            "",
            "   * - Group",
            "     - Paths",
            "     - Setup, SS",
            "     - Hold, SS",
            "     - Setup, FF",
            "     - Hold, FF",
        ]
        for group, label in GROUPS.items():
            for direction in ("into", "out_of"):
                values = []
                for corner in ("slow", "fast"):
                    for kind in ("setup", "hold"):
                        key = (mode, group, direction, corner, kind)
                        if key not in slack:
                            fail(f"no reading for {' '.join(key)}")
                        values.append(f"{slack[key]:.1f}")
                lines.append(f"   * - {label}")
                lines.append(f"     - {'into' if direction == 'into' else 'out of'}")
                lines += [f"     - {value}" for value in values]
        lines.append("")
    Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
