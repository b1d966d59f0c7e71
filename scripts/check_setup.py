#!/usr/bin/env python3
"""Judge the check_setup report of a timing session, where only the unused spares' clock pins may be unclocked."""
import argparse
import sys
from pathlib import Path

from spare_table import TableError, check_setup_faults, load_tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="check_setup -verbose output")
    parser.add_argument("--spares", help="spare table of the same layout")
    parser.add_argument("--used-spares", help="used-spare list of a metal revision, whose clock pins are clocked")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.report).read_text()
        spares, used = load_tables(args.spares, args.used_spares)
    except (OSError, TableError) as error:
        print(f"{args.label}: check_setup: {error}: fail")
        return 1
    faults, accepted, clocked = check_setup_faults(text, spares, used)
    status = "fail" if faults else "pass"
    print(f"{args.label}: check_setup: {accepted} unclocked spare clock pins of the table accepted, "
          + (f"{clocked} clock pins of used spares clocked, " if used else "")
          + f"{len(faults)} faults: {status}")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
