"""Splices the wiring of the changed nets from the scratch session's DEF into the patched DEF.

Every other line of the patched DEF is kept as it is, so the held nets keep their wires exactly.
A net that only gained pins keeps its old wires too, and the branch that the scratch session routed
for it is appended to them.
"""

import argparse
import re
import sys


def net_entries(lines):
    """Yields (name, first index, last index) of each entry in the NETS section."""
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if stripped.startswith("NETS "):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            return
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            yield name, start, index
            start = None


def pins(entry):
    """The (instance, pin) pairs of a net entry."""
    text = connections(entry)
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def routing(entry):
    """The wiring of a net entry: the text from its ROUTED keyword to the closing semicolon."""
    text = "".join(entry)
    start = text.find("+ ROUTED")
    if start < 0:
        return None
    end = text.rstrip().rfind(";")
    return text[start + len("+ ROUTED"):end].rstrip()


def append_branch(entry, branch):
    """The old entry with a branch's wiring appended as further NEW paths."""
    text = "".join(entry).rstrip()
    if "+ ROUTED" not in text or not text.endswith(";"):
        raise ValueError("the old entry has no wiring to extend")
    if text[:-1].rstrip().split()[-1].startswith("+"):
        raise ValueError("the old entry ends in a property")
    return text[:-1].rstrip() + "\n      NEW" + branch + " ;\n"


def connections(entry):
    """The net's name and pins: everything ahead of its first property."""
    text = " ".join(line.strip() for line in entry)
    return text.split(" + ", 1)[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--extended", help="nets that keep their wires: name, the old pin joined, the new pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    extended = {}
    if args.extended:
        with open(args.extended) as stream:
            for line in stream:
                words = line.split()
                if words:
                    extended[words[0]] = words[1:]
    if set(extended) - changed:
        print(f"eco_splice: extended nets that did not change: {', '.join(sorted(set(extended) - changed))}")
        return 1
    with open(args.routed) as stream:
        routed_lines = stream.readlines()
    routed = {}
    for name, first, last in net_entries(routed_lines):
        if name in changed:
            routed[name] = routed_lines[first:last + 1]
    del routed_lines

    with open(args.patched) as stream:
        lines = stream.readlines()
    spliced = []
    position = 0
    done = set()
    for name, first, last in net_entries(lines):
        if name not in changed:
            continue
        if name not in routed:
            print(f"eco_splice: {name} is not in the routed DEF")
            return 1
        if name in extended:
            joined = {tuple(pin.replace("\\", "").rsplit("/", 1)) for pin in extended[name]}
            routed_pins = {(inst.replace("\\", ""), pin) for inst, pin in pins(routed[name])}
            if routed_pins != joined:
                print(f"eco_splice: {name} joins other pins in the routed DEF than its branch list")
                return 1
            branch = routing(routed[name])
            if branch is None:
                print(f"eco_splice: {name} has no branch in the routed DEF")
                return 1
            spliced.extend(lines[position:first])
            try:
                spliced.append(append_branch(lines[first:last + 1], branch))
            except ValueError as error:
                print(f"eco_splice: {name}: {error}")
                return 1
            position = last + 1
            done.add(name)
            continue
        if connections(lines[first:last + 1]) != connections(routed[name]):
            print(f"eco_splice: {name} has other pins in the routed DEF")
            return 1
        spliced.extend(lines[position:first])
        spliced.extend(routed[name])
        position = last + 1
        done.add(name)
    spliced.extend(lines[position:])
    missing = sorted(changed - done)
    if missing:
        print(f"eco_splice: not in the patched DEF: {', '.join(missing)}")
        return 1

    with open(args.out, "w") as stream:
        stream.writelines(spliced)
    unrouted = sorted(name for name in done if not any("ROUTED" in line for line in routed[name]))
    print(f"eco_splice: {len(done)} nets spliced into {args.out}, {len(extended)} of them extended"
          + (f", without wires: {', '.join(unrouted)}" if unrouted else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
