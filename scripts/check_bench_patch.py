"""Checks that a revision's patch only adds lines to the testbench.

Every line of the original bench files must be found in the patched files, unchanged and in the
same order. The one edit allowed is the ID register value, where the old value is replaced by the
new one and the rest of the line is kept. A deleted or otherwise changed line fails the check, as
does a missing or unreadable file, or a patch that changes no ID line although the value changes.
"""

import argparse
import difflib
import os
import re
import sys


def read_lines(path):
    with open(path, encoding="utf-8") as stream:
        return stream.read().splitlines()


def compare(original, patched, pattern, new_value):
    """Returns the added lines as (line number, text), the ID lines changed and the faults."""
    added = []
    faults = []
    id_changes = 0
    matcher = difflib.SequenceMatcher(None, original, patched, autojunk=False)
    for tag, first, last, new_first, new_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        if tag == "insert":
            added.extend((index + 1, patched[index]) for index in range(new_first, new_last))
            continue
        if tag == "delete":
            faults.extend((index + 1, "deleted", original[index]) for index in range(first, last))
            continue

        # a replaced block may hold ID lines, so it is matched again with the new value in place
        expected = [pattern.sub(new_value, line) for line in original[first:last]]
        inner = difflib.SequenceMatcher(None, expected, patched[new_first:new_last], autojunk=False)
        for inner_tag, start, end, new_start, new_end in inner.get_opcodes():
            if inner_tag == "equal":
                id_changes += sum(expected[index] != original[first + index]
                                  for index in range(start, end))
            elif inner_tag == "insert":
                added.extend((new_first + index + 1, patched[new_first + index])
                             for index in range(new_start, new_end))
            elif inner_tag == "delete":
                faults.extend((first + index + 1, "deleted", original[first + index])
                              for index in range(start, end))
            else:
                span = f"line {new_first + new_start + 1}" if new_end - new_start == 1 else \
                    f"lines {new_first + new_start + 1} to {new_first + new_end}"
                faults.extend((first + index + 1, f"changed (patched {span})", original[first + index])
                              for index in range(start, end))
    return added, id_changes, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--original", required=True, help="project tree before the patch")
    parser.add_argument("--patched", required=True, help="project tree after the patch")
    parser.add_argument("--file", action="append", required=True, help="bench file, relative path")
    parser.add_argument("--id-old", required=True, help="ID register value as the benches write it")
    parser.add_argument("--id-new", required=True)
    parser.add_argument("--out", required=True, help="list of the added lines")
    args = parser.parse_args()

    # the value must not be part of a longer literal
    pattern = re.compile(rf"(?<![0-9A-Fa-f_]){re.escape(args.id_old)}(?![0-9A-Fa-f_])")

    faults = []
    added_lines = []
    id_changes = 0
    for path in args.file:
        try:
            original = read_lines(os.path.join(args.original, path))
            patched = read_lines(os.path.join(args.patched, path))
        except (OSError, UnicodeDecodeError) as error:
            faults.append(f"{path}: cannot read: {error}")
            continue
        added, changes, file_faults = compare(original, patched, pattern, args.id_new)
        added_lines.extend(f"{path}:{number}: {text}" for number, text in added)
        id_changes += changes
        faults.extend(f"{path}:{number}: original line {kind}: {text.strip()}"
                      for number, kind, text in file_faults)

    if args.id_old != args.id_new and id_changes == 0:
        faults.append(f"no line changes the ID value from {args.id_old} to {args.id_new}")

    with open(args.out, "w") as stream:
        stream.writelines(f"{line}\n" for line in added_lines)

    for fault in faults:
        print(f"bench patch: {fault}")
    verdict = "fail" if faults else "pass"
    print(f"bench patch: {len(args.file)} files, {len(added_lines)} lines added, "
          f"{id_changes} ID lines changed, {len(faults)} faults: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
