"""The spare table and the revision bit table that the flow writes from the layout database."""
import re
from collections import defaultdict
from pathlib import Path

SPARE_COLUMNS = ("name", "master", "kind", "group", "x_um", "y_um", "dont_touch")
REVISION_COLUMNS = ("name", "master", "side", "bit", "x_um", "y_um", "dont_touch")
USED_COLUMNS = ("name", "master", "pin", "net")
OPEN_PIN = "-"
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d{3})_(tie|[a-z0-9]+_\d+)$")

# the clock pin of each clocked spare kind, which no clock reaches
CLOCK_PINS = {"dff": "CLK", "icg": "CLK"}

# The timer reports a flop's tied clock pin as an unclocked register pin, but not a clock gate's,
# whose latch it times as a gating check. A clock gate's pin is accepted but not required.
REQUIRED_CLOCK_PINS = {"dff"}


class TableError(ValueError):
    pass


def read_table(path, columns, key):
    lines = Path(path).read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != columns:
        raise TableError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    names = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        row = dict(zip(columns, fields))
        try:
            row[key] = int(row[key])
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line '{line}'") from None
        if row["dont_touch"] not in ("0", "1"):
            raise TableError(f"{path}:{number}: dont_touch is '{row['dont_touch']}'")
        row["dont_touch"] = int(row["dont_touch"])
        if row["name"] in names:
            raise TableError(f"{path}:{number}: {row['name']} listed twice")
        names.add(row["name"])
        rows.append(row)
    return rows


def read_spares(path):
    return read_table(path, SPARE_COLUMNS, "group")


def read_revision_bits(path):
    return read_table(path, REVISION_COLUMNS, "bit")


def read_used_spares(path):
    """The used-spare list of a metal revision, as name: master and the net of each pin (None where open)."""
    lines = Path(path).read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != USED_COLUMNS:
        raise TableError(f"{path}: header is not {' '.join(USED_COLUMNS)}")
    used = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(USED_COLUMNS) or not all(field and field.split() == [field] for field in fields):
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        name, master, pin, net = fields
        cell = used.setdefault(name, {"master": master, "pins": {}})
        if cell["master"] != master:
            raise TableError(f"{path}:{number}: {name} is listed as {cell['master']} and as {master}")
        if pin in cell["pins"]:
            raise TableError(f"{path}:{number}: {name}/{pin} listed twice")
        cell["pins"][pin] = None if net == OPEN_PIN else net
    return used


def load_tables(spare_path, used_path):
    """The spare table and the used-spare list, either of which may be left out. A list needs a table."""
    if used_path and not spare_path:
        raise TableError("a used-spare list needs the spare table of the same layout")
    spares = read_spares(spare_path) if spare_path else None
    used = read_used_spares(used_path) if used_path else {}
    return spares, used


def used_spare_faults(used, spares):
    """Each used spare against the spare table: its name, its master and a row for its clock pin."""
    listed = {row["name"]: row for row in spares}
    faults = []
    for name, cell in sorted(used.items()):
        row = listed.get(name)
        if row is None:
            faults.append(f"used spares: {name} is not in the spare table")
            continue
        if cell["master"] != row["master"]:
            faults.append(f"used spares: {name} is {cell['master']} in the list, {row['master']} in the spare table")
        clock = CLOCK_PINS.get(row["kind"])
        if clock and clock not in cell["pins"]:
            faults.append(f"used spares: {name} has no row for its {clock} pin")
    return faults


def connection_faults(rows, used, design):
    """The pins of the given spares in a design: those of a used spare on the nets that the used-spare list
    gives, those of any other on its group's tie net (inputs) or open (outputs).

    The design answers master(name), signal_pins(name) as pin: direction, pin_net(name, pin) and
    net_pins(net) as (instance, pin) pairs. Returns the faults and the count of used spares connected
    as listed.
    """
    listed_on = defaultdict(set)
    for name, cell in used.items():
        for pin, net in cell["pins"].items():
            if net is not None:
                listed_on[net].add((name, pin))
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)

    faults = []
    matched = 0
    for group, members in sorted(groups.items()):
        stem = f"{SPARE_PREFIX}{group:03d}"
        tie, tie_net = f"{stem}_tie", f"{stem}_low"
        expected = set(listed_on.get(tie_net, ()))
        for row in sorted(members, key=lambda row: row["name"]):
            name = row["name"]
            master = design.master(name)
            if master is None:
                faults.append(f"spares: {name} of the spare table is not in the design")
                continue
            pins = design.signal_pins(name)
            if name in used:
                found = used_pin_faults(name, used[name], master, pins, design)
                faults += found
                matched += not found
                continue

            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            if row["kind"] == "tie":
                expected.update((name, pin) for pin in outputs)
                if len(outputs) != 1 or design.pin_net(name, outputs[0]) != tie_net:
                    faults.append(f"spares: {tie_net} is not driven by {tie}")
                continue
            for pin, direction in sorted(pins.items()):
                net = design.pin_net(name, pin)
                if direction == "INPUT":
                    expected.add((name, pin))
                    if net != tie_net:
                        faults.append(f"spares: {name}/{pin} is not on {tie_net}")
                elif net is not None and set(design.net_pins(net)) - {(name, pin)}:
                    faults.append(f"spares: {name}/{pin} drives {net}")

        # a used tie may feed working cells as well
        if tie not in used:
            extra = sorted(set(design.net_pins(tie_net)) - expected)
            if extra:
                faults.append(f"spares: {tie_net} also reaches {', '.join('/'.join(pin) for pin in extra[:3])}")
    return faults, matched


def used_pin_faults(name, cell, master, pins, design):
    """A used spare's pins against its rows of the used-spare list."""
    faults = []
    if master != cell["master"]:
        faults.append(f"spares: {name} is {master} in the design, {cell['master']} in the used-spare list")
    for pin in sorted(set(cell["pins"]) - set(pins)):
        faults.append(f"spares: the used-spare list names {name}/{pin}, which {master} does not have")
    for pin in sorted(pins):
        if pin not in cell["pins"]:
            faults.append(f"spares: the used-spare list has no row for {name}/{pin}")
            continue
        wanted = cell["pins"][pin]
        net = design.pin_net(name, pin)
        if wanted is None:
            if net is not None and set(design.net_pins(net)) - {(name, pin)}:
                faults.append(f"spares: {name}/{pin} is on {net}, which the used-spare list gives as open")
        elif net != wanted:
            faults.append(f"spares: {name}/{pin} is on {net or 'no net'}, the used-spare list gives {wanted}")
    return faults


def clock_pins(rows, kinds=CLOCK_PINS):
    """Clock pins of the spares of the given kinds, as instance/pin."""
    return {f"{row['name']}/{CLOCK_PINS[row['kind']]}" for row in rows if row["kind"] in kinds}


def check_setup_faults(text, spares, used=None):
    """Faults in check_setup -verbose output, where only the clock pins of the table's unused spares may be
    unclocked, and those of the spare flops must be.

    Returns the faults, the count of spare clock pins accepted and the count of used spares' clock pins
    that are clocked.
    """
    used = used or {}
    if spares is None:
        allowed = required = used_clocks = set()
    else:
        unused = [row for row in spares if row["name"] not in used]
        allowed = clock_pins(unused)
        required = clock_pins(unused, REQUIRED_CLOCK_PINS)
        used_clocks = clock_pins([row for row in spares if row["name"] in used])
    faults = []
    if used:
        faults += [f"check_setup: {fault}" for fault in used_spare_faults(used, spares or [])]
    warnings = []
    for line in text.splitlines():
        if not line.strip():
            continue
        if line.startswith("Warning"):
            warnings.append((line.strip(), []))
        elif line.startswith((" ", "\t")) and warnings:
            warnings[-1][1].append(line.strip())
        else:
            faults.append(f"check_setup: unparsed line '{line.strip()}'")

    unclocked = [items for warning, items in warnings
                 if re.match(r"Warning: There (is|are) \d+ unclocked register/latch pins?\.$", warning)]
    for warning, items in warnings:
        if not re.match(r"Warning: There (is|are) \d+ unclocked register/latch pins?\.$", warning):
            faults.append(f"check_setup: {warning} {' '.join(items[:3])}{' ...' if len(items) > 3 else ''}")
    if len(unclocked) > 1:
        faults.append("check_setup: unclocked register pins reported twice")
    found = set(unclocked[0]) if unclocked else set()
    extra = sorted(found - allowed - used_clocks)
    missing = sorted(required - found)
    reported = sorted(used_clocks & found)
    if extra:
        faults.append(f"check_setup: {len(extra)} unclocked register pins not in the spare table, "
                      f"such as {', '.join(extra[:5])}")
    if missing:
        faults.append(f"check_setup: {len(missing)} spare flop clock pins of the table not reported unclocked, "
                      f"such as {', '.join(missing[:5])}")
    if reported:
        faults.append(f"check_setup: {len(reported)} clock pins of used spares reported unclocked, "
                      f"such as {', '.join(reported[:5])}")
    return faults, len(found & allowed), len(used_clocks - found)
