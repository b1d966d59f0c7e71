#!/usr/bin/env python3
"""Numbers of the spare-cell plan from a signed-off layout: where the control registers sit and
their setup slack, how far a metal-only fix can reach at SS, and the free row area for spares."""

import argparse
import gzip
import math
import re
import statistics
import sys
from pathlib import Path

import numpy as np

SITE_UM = 0.054
ROW_UM = 0.27

# control registers of each unit, by register name after the unit's prefix (bits and the
# synthesis suffix taken off); a group without a pattern takes every register of its unit
ENGINE_CONTROL = (
    r"busy|complete_\w+|compute_(state|set|final|group|vector|delay|next|remaining)|load_\w+|"
    r"loaded_groups|drain_(waiting|new|flip|stream|count|beat|vector|total|beats_last|"
    r"vectors_last|group_last|fetched)|out_(valid|last|beat_count|vector_count|sent|total)|"
    r"plan_new|stream_\w+|where_\w+|zero_\w+|hold_(pending|last)|rect_(pending|last)|"
    r"w_(valid|mac|spill)|mac_(cycle|cycles_last|last_round|written|vector)|tail|tail_allowed|"
    r"landing|final_left|groups|vectors|vectors_last|beats_\w+|flip|group_last|mode"
)
CONTROL_GROUPS = [
    ("core registers", "u_core_regs", None, None),
    ("register bridge", "u_reg_bridge", None, None),
    ("AHB slave", "u_ahb_slave", None, None),
    ("coefficient unpacker", "u_coef_unpack", None, r"entry_data"),
    ("engine 1 job and completion", "u_pass1", ENGINE_CONTROL, None),
    ("engine 2 job and completion", "u_pass2", ENGINE_CONTROL, None),
    ("coefficient buffer control", "u_coef_buffer", None,
     r"u_bank\d+\..*|beat|data_even|data_odd|hold_high|hold_low"),
    ("transpose buffer control", "u_transpose_buffer", None,
     r"u_bank\d+\..*|g_bank\.stored_data|gathered|read_address|write_address"),
    ("reorder buffer control", "u_reorder_buffer", None, r"u_bank\d+\..*|write_data"),
    ("output packer control", "u_res_pack", None, r"res_data|skid_data"),
    ("memory collars", "u_coef_buffer|u_transpose_buffer|u_reorder_buffer", r"u_bank\d+\..*", None),
    ("MBIST controller", "u_mbist_ctrl", None, None),
]

# the spare group and the masters of its cells
GROUP_MIX = [
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("inv", "INVx1_ASAP7_75t_R", 2),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("dff", "DFFHQNx1_ASAP7_75t_R", 1),
    ("tie", "TIELOx1_ASAP7_75t_R", 1),
]
CLOCK_GATE = ("icg", "ICGx1_ASAP7_75t_R")

NON_LOGIC = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def field_of(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def read_registers(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["name", "master", "x_um", "y_um", "slack_ps"]:
            sys.exit(f"spare plan: {path} has the header {header}")
        for line in table:
            name, master, x, y, slack = line.rstrip("\n").split("\t")
            rows.append((name, master, float(x), float(y), None if slack == "none" else float(slack)))
    if not rows:
        sys.exit(f"spare plan: no registers in {path}")
    return rows


def control_groups(registers):
    groups = []
    for label, units, include, exclude in CONTROL_GROUPS:
        members = []
        for row in registers:
            field = field_of(row[0])
            unit, _, rest = field.partition(".")
            if not re.fullmatch(units, unit):
                continue
            if include and not re.fullmatch(include, rest):
                continue
            if exclude and re.fullmatch(exclude, rest):
                continue
            members.append(row)
        if not members:
            sys.exit(f"spare plan: no registers in the group {label}")
        groups.append((label, units, members))
    return groups


# liberty tables

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_after(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def find_cell(libraries, cell):
    for path in libraries:
        text = liberty_text(path)
        found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
        if found:
            return path, block_after(text, found.start())
    sys.exit(f"spare plan: {cell} is in none of {[str(p) for p in libraries]}")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table_of(block, name):
    found = re.search(r"\b" + name + r"\s*\([^)]*\)\s*\{", block)
    if not found:
        return None
    body = block_after(block, found.start())
    slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1).replace("\\", ""))
    return np.array(slews), np.array(loads), np.array(values).reshape(len(slews), len(loads))


def interpolate(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        index = int(np.clip(np.searchsorted(axis, value) - 1, 0, len(axis) - 2))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * values[i, j] + u * (1 - v) * values[i + 1, j]
            + (1 - u) * v * values[i, j + 1] + u * v * values[i + 1, j + 1])


def timing_arcs(cell_block):
    arcs = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_block):
        body = block_after(cell_block, pin.start())
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = block_after(body, timing.start())
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", arc).group(1)
            arcs.append((related, {kind: table_of(arc, kind) for kind in
                                   ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}))
    return arcs


def input_capacitance(cell_block, pin):
    found = re.search(r"\bpin\s*\(\s*\"?" + pin + r"\"?\s*\)\s*\{", cell_block)
    body = block_after(cell_block, found.start())
    return float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body).group(1))


def worst_arc(arcs, slew, load):
    delay = max(interpolate(tables[kind], slew, load) for _, tables in arcs
                for kind in ("cell_rise", "cell_fall") if tables[kind] is not None)
    transition = max(interpolate(tables[kind], slew, load) for _, tables in arcs
                     for kind in ("rise_transition", "fall_transition") if tables[kind] is not None)
    return delay, transition


def cell_leakage(cell_block):
    plain = re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", cell_block)
    if plain:
        return float(plain.group(1))
    values = []
    for entry in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{", cell_block):
        body = block_after(cell_block, entry.start())
        if "when" in body or "VSS" in body:
            continue
        values.append(float(re.search(r"value\s*:\s*([0-9.eE+-]+)", body).group(1)))
    if len(values) != 1:
        sys.exit(f"spare plan: {len(values)} state-independent leakage values on VDD")
    return values[0]


def layer_rc(path, layers):
    resistance = {}
    capacitance = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            resistance[found.group(1)] = float(found.group(2))
            capacitance[found.group(1)] = float(found.group(3))
    missing = [layer for layer in layers if layer not in resistance]
    if missing:
        sys.exit(f"spare plan: no RC for {missing} in {path}")
    return resistance, capacitance


# layout

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    rows, components, blockages = [], [], []
    units = None
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((float(words[3]) / units, float(words[4]) / units, int(words[7]),
                             float(words[11]) / units))
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                entry, pending = pending.split(), ""
                if section == "COMPONENTS":
                    at = entry.index("(") if "(" in entry else None
                    if at is None:
                        continue
                    master = entry[2]
                    x, y = float(entry[at + 1]) / units, float(entry[at + 2]) / units
                    width, height = sizes[master]
                    if entry[at + 4] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    components.append((entry[1], master, x, y, width, height))
                elif "PLACEMENT" in entry:
                    values = [float(v) / units for v in re.findall(r"-?\d+", " ".join(entry[entry.index("RECT"):]))]
                    blockages.append(("soft" if "SOFT" in entry else "hard", *values[:4]))
    return rows, components, blockages


def site_grids(rows, components, blockages):
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    columns = max(round((row[0] - x0) / SITE_UM) + row[2] for row in rows)
    lines = max(round((row[1] - y0) / ROW_UM) for row in rows) + 1
    row_sites = np.zeros((lines, columns), bool)
    for x, y, count, _ in rows:
        start = round((x - x0) / SITE_UM)
        row_sites[round((y - y0) / ROW_UM), start:start + count] = True

    def span(low, high, origin, pitch, limit):
        return max(0, math.floor((low - origin) / pitch + 1e-6)), min(limit, math.ceil((high - origin) / pitch - 1e-6))

    blocked = np.zeros_like(row_sites)
    for _, left, bottom, right, top in blockages:
        r0, r1 = span(bottom, top, y0, ROW_UM, lines)
        c0, c1 = span(left, right, x0, SITE_UM, columns)
        blocked[r0:r1, c0:c1] = True

    occupied = np.zeros_like(row_sites)
    for name, master, x, y, width, height in components:
        if NON_LOGIC.match(master) or (width > 5 and height > 5):
            continue
        r0, r1 = span(y, y + height, y0, ROW_UM, lines)
        c0, c1 = span(x, x + width, x0, SITE_UM, columns)
        occupied[r0:r1, c0:c1] = True
    return (x0, y0), row_sites, blocked, occupied


def window_free(origin, row_sites, blocked, occupied, size_um):
    usable = row_sites & ~blocked
    free = usable & ~occupied
    site_area = SITE_UM * ROW_UM
    rows_per = max(1, round(size_um / ROW_UM))
    columns_per = max(1, round(size_um / SITE_UM))
    results = []
    for r in range(0, row_sites.shape[0], rows_per):
        for c in range(0, row_sites.shape[1], columns_per):
            window_usable = usable[r:r + rows_per, c:c + columns_per].sum() * site_area
            if window_usable < 0.25 * size_um * size_um:
                continue
            window_free_area = free[r:r + rows_per, c:c + columns_per].sum() * site_area
            results.append((origin[0] + c * SITE_UM, origin[1] + r * ROW_UM, window_usable, window_free_area))
    return results


def reach_of(placed, sample_x, sample_y):
    reach = np.full(sample_x.shape, np.inf)
    for x, y in placed:
        reach = np.minimum(reach, np.abs(sample_x - x) + np.abs(sample_y - y))
    return reach


def place_groups(site_x, site_y, sample_x, sample_y, pitch, stagger, radius):
    # A staggered lattice puts centres on alternate points of a square grid, so the Manhattan
    # diamonds of radius pitch tile the plane with half the centres of a square grid.
    spacing = reach_radius = pitch
    x_low, x_high = site_x.min(), site_x.max()
    y_low, y_high = site_y.min(), site_y.max()
    centres = []
    columns = math.ceil((x_high - x_low) / spacing) + 1
    lines = math.ceil((y_high - y_low) / spacing) + 1
    x_start = x_low + ((x_high - x_low) - (columns - 1) * spacing) / 2
    y_start = y_low + ((y_high - y_low) - (lines - 1) * spacing) / 2
    if not stagger:
        columns, lines = columns - 1, lines - 1
        x_start, y_start = x_start + spacing / 2, y_start + spacing / 2
    for i in range(columns):
        for j in range(lines):
            if stagger and (i + j) % 2:
                continue
            centres.append((x_start + i * spacing, y_start + j * spacing))
    # a centre off the rows moves to the nearest row site; a centre with no rows in reach is dropped
    placed = []
    for x, y in centres:
        distance = np.abs(site_x - x) + np.abs(site_y - y)
        nearest = np.argmin(distance)
        if distance[nearest] > reach_radius:
            continue
        placed.append((round(float(site_x[nearest]), 3), round(float(site_y[nearest]), 3)))
    placed = sorted(set(placed))
    # any row point left out of reach gets a group of its own
    while True:
        reach = reach_of(placed, sample_x, sample_y)
        worst = int(np.argmax(reach))
        if reach[worst] <= radius:
            return placed
        placed.append((round(float(sample_x[worst]), 3), round(float(sample_y[worst]), 3)))


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="table of the place-and-route tool's report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slow-lib", action="append", required=True)
    parser.add_argument("--typical-lib", action="append", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--control-share", type=float, default=0.90)
    parser.add_argument("--ocv", type=float, default=1.05)
    parser.add_argument("--route-margin", type=float, default=20.0)
    parser.add_argument("--fanout", type=int, default=2)
    parser.add_argument("--local-wire", type=float, default=3.0)
    parser.add_argument("--icg-every", type=int, default=4)
    parser.add_argument("--least-reach", type=int, default=10)
    parser.add_argument("--synthesis-cells", type=int, default=121157)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = []

    # control registers and their slack
    registers = read_registers(arguments.registers)
    groups = control_groups(registers)
    rows = []
    pooled = []
    for label, units, members in groups:
        xs = [m[2] for m in members]
        ys = [m[3] for m in members]
        slacks = [m[4] for m in members if m[4] is not None]
        if not slacks:
            sys.exit(f"spare plan: no timed endpoint in the group {label}")
        pooled.extend(slacks)
        shown = "u_*_buffer.u_bank<n>" if "|" in units else units
        rows.append([label, f"``{shown}``", len(members), len(slacks),
                     f"{min(xs):.1f}-{max(xs):.1f} x {min(ys):.1f}-{max(ys):.1f}",
                     f"{statistics.mean(xs):.1f}, {statistics.mean(ys):.1f}",
                     f"{min(slacks):.1f}", f"{percentile(slacks, 0.10):.1f}", f"{statistics.median(slacks):.1f}"])
    budget = percentile(pooled, 1 - arguments.control_share)
    out.append(".. control registers\n")
    out.append(rst_table(["Group", "Unit", "Registers", "Timed", "Box (um)", "Centroid (um)",
                          "Min (ps)", "10th pct (ps)", "Median (ps)"], rows))
    out.append(f"\nAll {len(pooled)} timed control endpoints: min {min(pooled):.1f} ps, "
               f"{100 * (1 - arguments.control_share):.0f}th percentile {budget:.1f} ps, "
               f"median {statistics.median(pooled):.1f} ps. Registers in the table "
               f"{len(registers)}, of which {sum(1 for r in registers if r[4] is None)} have no setup check.\n")

    # one spare level and its detour at SS
    resistance, capacitance = layer_rc(arguments.layer_rc, ["M2", "M3", "M4"])
    r_wire = statistics.mean(resistance[layer] for layer in ("M2", "M3", "M4")) * 1000.0
    c_wire = statistics.mean(capacitance[layer] for layer in ("M2", "M3", "M4"))
    slow = [Path(p) for p in arguments.slow_lib]
    _, nand_block = find_cell(slow, "NAND2x1_ASAP7_75t_R")
    _, aoi_block = find_cell(slow, "AOI22x1_ASAP7_75t_R")
    pin_load = input_capacitance(nand_block, "A")
    fanin = arguments.fanout * pin_load + c_wire * arguments.local_wire
    levels = {"NAND2x1": timing_arcs(nand_block), "AOI22x1": timing_arcs(aoi_block)}
    slew = 20.0
    for _ in range(5):
        _, slew = worst_arc(levels["NAND2x1"], slew, fanin)
    local_delay, local_slew = worst_arc(levels["AOI22x1"], slew, fanin)
    out.append(f"\n.. detour\n\nM2-M4 mean {r_wire:.1f} ohm/um and {c_wire:.4f} fF/um; fan-in load "
               f"{fanin:.2f} fF ({arguments.fanout} NAND2x1 inputs of {pin_load:.3f} fF and "
               f"{arguments.local_wire:.0f} um of wire); input transition {slew:.1f} ps.\n\n")
    def detour(cell, d):
        length = 2 * d
        c_detour = c_wire * length
        # Elmore delay of the detour with the fan-in at its far end, in ps (ohm x fF = 1e-3 ps)
        wire = r_wire * length * (c_detour / 2 + fanin) * 1e-3
        delay, transition = worst_arc(levels[cell], slew, fanin + c_detour)
        return c_detour, wire, delay, transition

    def need(d):
        fix = local_delay + max(detour(cell, d)[1] + detour(cell, d)[2] for cell in levels)
        return fix, arguments.ocv * fix + arguments.route_margin

    needs = [need(d)[1] for d in range(0, 121)]

    def reach_for(slack):
        fitting = [d for d, needed in enumerate(needs) if needed <= slack]
        return max(fitting) if fitting else None

    rows = []
    fits = {}
    for d in (10, 20, 30, 40, 60):
        row = [d, 2 * d]
        for cell in levels:
            c_detour, wire, delay, transition = detour(cell, d)
            if len(row) == 2:
                row += [f"{c_detour:.2f}", f"{wire:.1f}"]
            row += [f"{delay:.1f}", f"{transition:.1f}", f"{delay + wire:.1f}"]
        fix, needed = need(d)
        fits[d] = needed <= budget
        row += [f"{fix:.1f}", f"{needed:.1f}", "yes" if fits[d] else "no"]
        rows.append(row)
    out.append(rst_table(["d (um)", "Detour (um)", "Wire C (fF)", "Wire delay (ps)",
                          "NAND2x1 cell (ps)", "NAND2x1 out slew (ps)", "NAND2x1 level (ps)",
                          "AOI22x1 cell (ps)", "AOI22x1 out slew (ps)", "AOI22x1 level (ps)",
                          "Two-level fix (ps)", "With margin (ps)",
                          f"Fits {budget:.1f} ps"], rows))
    fitting = [d for d, ok in fits.items() if ok]
    distance = max(fitting) if fitting else None
    out.append(f"\nFirst level of the fix: AOI22x1 into the fan-in load, {local_delay:.1f} ps. Margin: "
               f"x{arguments.ocv:.2f} OCV on the fix and {arguments.route_margin:.0f} ps for routing. "
               f"Largest fitting d of the table: {distance} um; in 1 um steps: {reach_for(budget)} um.\n")
    if distance is None:
        sys.exit("spare plan: no detour fits the control slack")
    rows = []
    for label, units, members in groups:
        slacks = [m[4] for m in members if m[4] is not None]
        rows.append([label, f"{min(slacks):.1f}", reach_for(min(slacks)),
                     f"{percentile(slacks, 0.10):.1f}", reach_for(percentile(slacks, 0.10)),
                     f"{statistics.median(slacks):.1f}", reach_for(statistics.median(slacks))])
    out.append("\n.. reach by group\n\n" + rst_table(
        ["Group", "Min (ps)", "Reach (um)", "10th pct (ps)", "Reach (um)", "Median (ps)", "Reach (um)"], rows))

    # free row area
    lef_paths = arguments.lef
    sizes = lef_sizes(lef_paths)
    def_rows, components, blockages = read_def(arguments.def_file, sizes)
    origin, row_sites, blocked, occupied = site_grids(def_rows, components, blockages)
    site_area = SITE_UM * ROW_UM
    usable_area = (row_sites & ~blocked).sum() * site_area
    row_area = row_sites.sum() * site_area
    free_area = (row_sites & ~blocked & ~occupied).sum() * site_area
    cells = sum(1 for c in components if not NON_LOGIC.match(c[1]) and not (c[4] > 5 and c[5] > 5))
    windows = window_free(origin, row_sites, blocked, occupied, distance)
    shares = [w[3] / w[2] for w in windows]
    free = [w[3] for w in windows]
    tightest = min(windows, key=lambda w: w[3] / w[2])
    out.append(f"\n.. free space\n\nRow area {row_area:.0f} um2, outside the blockages {usable_area:.0f} um2, "
               f"free of logic {free_area:.0f} um2 ({100 * free_area / usable_area:.1f}%). Standard cells "
               f"other than fill and taps: {cells}.\n\n")
    out.append(rst_table(["Windows of D x D", "Count", "Free min (um2)", "Free 10th pct (um2)",
                          "Free median (um2)", "Free share min", "Free share median", "Tightest window at (um)"],
                         [[f"{distance} x {distance} um", len(windows), f"{min(free):.1f}",
                           f"{percentile(free, 0.10):.1f}", f"{statistics.median(free):.1f}",
                           f"{100 * min(shares):.1f}%", f"{100 * statistics.median(shares):.1f}%",
                           f"{tightest[0]:.1f}, {tightest[1]:.1f}"]]))

    # group pitch, count and cost
    usable_rows = row_sites & ~blocked
    ys, xs = np.nonzero(usable_rows)
    site_x = origin[0] + (xs + 0.5) * SITE_UM
    site_y = origin[1] + (ys + 0.5) * ROW_UM
    step = max(1, len(site_x) // 200000)
    sample_x, sample_y = site_x[::step], site_y[::step]
    layouts = []
    for pitch, stagger in ((distance, True), (distance, False), (25, True), (20, True), (15, True)):
        placed = place_groups(site_x, site_y, sample_x, sample_y, pitch, stagger, distance)
        layouts.append((pitch, stagger, placed))

    # extra groups: every control register whose own slack allows a reach of at least
    # --least-reach but that no base group serves gets a group at its place, tightest first
    base = list(layouts[0][2])
    extras = []
    short = 0
    wanting = []
    timed = []
    for label, units, members in groups:
        for name, master, x, y, slack in members:
            if slack is None:
                continue
            reach = reach_for(slack)
            timed.append((reach, x, y, label))
            if reach is None or reach < arguments.least_reach:
                short += 1
                continue
            wanting.append((reach, x, y, label))
    for reach, x, y, label in sorted(wanting):
        if min(abs(x - gx) + abs(y - gy) for gx, gy in base + [e[:2] for e in extras]) > reach:
            extras.append((x, y, label, reach))
    layouts.append((distance, True, sorted(base + [e[:2] for e in extras])))
    typical = [Path(p) for p in arguments.typical_lib]
    mix = []
    for kind, master, count in GROUP_MIX + [(CLOCK_GATE[0], CLOCK_GATE[1], None)]:
        _, block = find_cell(typical, master)
        mix.append((kind, master, count, sizes[master][0] * sizes[master][1], cell_leakage(block) * 1e-6))
    per_group = sum(count for _, _, count, _, _ in mix if count)
    rows = []
    for index, (pitch, stagger, placed) in enumerate(layouts):
        groups_count = len(placed)
        icgs = math.ceil(groups_count / arguments.icg_every)
        reach = reach_of(placed, sample_x, sample_y)
        centres = np.array(placed)
        served = sum(1 for r, x, y, _ in timed
                     if r is not None and np.min(np.abs(centres[:, 0] - x) + np.abs(centres[:, 1] - y)) <= r)
        spares = groups_count * per_group + icgs
        area = sum(a * (groups_count * c if c else icgs) for _, _, c, a, _ in mix)
        leakage = sum(w * (groups_count * c if c else icgs) for _, _, c, _, w in mix)
        lattice = "staggered" if stagger else "square"
        if index == len(layouts) - 1:
            lattice += f" and {len(extras)} extra"
        rows.append([f"{pitch:g}", lattice, groups_count, f"{reach.max():.1f}",
                     f"{served} ({100 * served / len(timed):.1f}%)",
                     spares, f"{100 * spares / arguments.synthesis_cells:.2f}%", f"{100 * spares / cells:.2f}%",
                     f"{area:.1f}", f"{100 * area / free_area:.2f}%", f"{1000 * leakage:.1f}"])
    out.append(f"\n.. groups\n\nGroups of {per_group} cells and one clock gate in every "
               f"{arguments.icg_every} groups; spare shares against {arguments.synthesis_cells} cells after "
               f"synthesis of release 1.0 and {cells} final standard cells of release 1.1.\n\n")
    out.append(rst_table(["Pitch (um)", "Lattice", "Groups", "Farthest row point (um)",
                          "Control endpoints in reach", "Spares",
                          "Of synthesis 1.0", "Of final 1.1", "Area (um2)", "Of free area",
                          "Leakage TT (nW)"], rows))
    out.append(f"\nExtra groups: {len(extras)} for the control registers whose slack allows a reach of "
               f"{arguments.least_reach} um or more and that no group of the {distance} um staggered lattice "
               f"serves; {short} timed control endpoints allow less than {arguments.least_reach} um.\n\n")
    out.append(rst_table(["Extra group at (um)", "Control group", "Reach (um)"],
                         [[f"{x:.1f}, {y:.1f}", label, reach] for x, y, label, reach in extras]))
    mix_rows = [[kind, f"``{master}``", count if count else f"1 in {arguments.icg_every}", f"{area:.4f}",
                 f"{1e6 * leakage:.1f}"] for kind, master, count, area, leakage in mix]
    out.append("\n.. mix\n\n" + rst_table(["Kind", "Master", "Per group", "Area (um2)", "Leakage TT (pW)"],
                                            mix_rows))
    for index, (pitch, stagger, placed) in enumerate(layouts):
        lattice = "staggered" if stagger else "square"
        if index == len(layouts) - 1:
            lattice += " and extra"
        out.append(f"\n.. centres {pitch:g} {lattice}\n\n"
                   + " ".join(f"({x:.1f}, {y:.1f})" for x, y in placed) + "\n")
    Path(arguments.out).write_text("".join(out))
    print("".join(out))


if __name__ == "__main__":
    main()
