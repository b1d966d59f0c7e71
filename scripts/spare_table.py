"""The spare table and the revision bit table that the flow writes from the layout database."""
import re
from pathlib import Path

SPARE_COLUMNS = ("name", "master", "kind", "group", "x_um", "y_um", "dont_touch")
REVISION_COLUMNS = ("name", "master", "side", "bit", "x_um", "y_um", "dont_touch")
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


def clock_pins(rows, kinds=CLOCK_PINS):
    """Clock pins of the spares of the given kinds, as instance/pin."""
    return {f"{row['name']}/{CLOCK_PINS[row['kind']]}" for row in rows if row["kind"] in kinds}


def check_setup_faults(text, spares):
    """Faults in check_setup -verbose output, where only the table's spare clock pins may be unclocked.

    Returns the faults and the count of spare clock pins accepted.
    """
    allowed = clock_pins(spares) if spares is not None else set()
    required = clock_pins(spares, REQUIRED_CLOCK_PINS) if spares is not None else set()
    faults = []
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
    extra = sorted(found - allowed)
    missing = sorted(required - found)
    if extra:
        faults.append(f"check_setup: {len(extra)} unclocked register pins not in the spare table, "
                      f"such as {', '.join(extra[:5])}")
    if missing:
        faults.append(f"check_setup: {len(missing)} spare flop clock pins of the table not reported unclocked, "
                      f"such as {', '.join(missing[:5])}")
    return faults, len(found & allowed)
