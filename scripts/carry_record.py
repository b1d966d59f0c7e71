"""Carries one configuration's rows of a sign-off record from a copy of the project into its own.

The rows of that name in the target are replaced by the source's; every other row stays as it is.
"""

import argparse
import csv
import sys


def read(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["name", "figure", "value"]:
        raise ValueError(f"{path}: header is not name,figure,value")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3:
            raise ValueError(f"{path}:{number}: unparsed line {','.join(row)}")
    return rows[0], rows[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--to", dest="target", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    try:
        header, source = read(args.source)
        _, target = read(args.target)
    except (OSError, ValueError) as error:
        print(f"carry record: {error}")
        return 1
    carried = [row for row in source if row[0] == args.name]
    if not carried:
        print(f"carry record: {args.source} has no row of {args.name}")
        return 1
    kept = [row for row in target if row[0] != args.name]
    with open(args.target, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(kept + carried)
    print(f"carry record: {len(carried)} rows of {args.name} into {args.target}, "
          f"{len(target) - len(kept)} replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
