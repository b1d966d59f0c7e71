"""The spare table and the revision bit table that the flow writes from the layout database."""
import re
from pathlib import Path

SPARE_COLUMNS = ("name", "master", "kind", "group", "x_um", "y_um", "dont_touch")
REVISION_COLUMNS = ("name", "master", "side", "bit", "x_um", "y_um", "dont_touch")
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d{3})_(tie|[a-z0-9]+_\d+)$")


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
