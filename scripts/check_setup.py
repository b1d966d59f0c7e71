#!/usr/bin/env python3
"""Judge the check_setup report of a timing session, where only the spare clock pins may be unclocked."""
import argparse
import sys
from pathlib import Path

from spare_table import TableError, check_setup_faults, read_spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="check_setup -verbose output")
    parser.add_argument("--spares", help="spare table of the same layout")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.report).read_text()
        spares = read_spares(args.spares) if args.spares else None
    except (OSError, TableError) as error:
        print(f"{args.label}: check_setup: {error}: fail")
        return 1
    faults, accepted = check_setup_faults(text, spares)
    status = "fail" if faults else "pass"
    print(f"{args.label}: check_setup: {accepted} unclocked spare clock pins of the table accepted, "
          f"{len(faults)} faults: {status}")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
