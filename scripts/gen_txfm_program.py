#!/usr/bin/env python3
"""Generates rtl/txfm_program_pkg.sv, the constant tables of the transform engine.

The kernels are written below as the standards state them, as lists of
butterfly rotations (B) and Hadamard steps (H) on an in-place array T.  The
generator packs them into four-lane engine operations, gives every array
index a register-file bank and entry, schedules the operations against the
pipeline latency, checks every program bit for bit against the plain
evaluation of its kernel, and writes the tables as a SystemVerilog package.

usage: gen_txfm_program.py [--output rtl/txfm_program_pkg.sv]
"""

import argparse
import os
import random
import sys

# arithmetic constants

# Cos128_Lookup, AV1 Bitstream and Decoding Process Specification, 7.13.2.1
AV1_COS128 = (
    4096, 4095, 4091, 4085, 4076, 4065, 4052, 4036, 4017, 3996, 3973, 3948, 3920,
    3889, 3857, 3822, 3784, 3745, 3703, 3659, 3612, 3564, 3513, 3461, 3406, 3349,
    3290, 3229, 3166, 3102, 3035, 2967, 2896, 2824, 2751, 2675, 2598, 2520, 2440,
    2359, 2276, 2191, 2106, 2019, 1931, 1842, 1751, 1660, 1567, 1474, 1380, 1285,
    1189, 1092, 995, 897, 799, 700, 601, 501, 401, 301, 201, 101, 0,
)

# cos64 lookup, VP9 Bitstream and Decoding Process Specification, 8.7.1.1
VP9_COS64 = (
    16384, 16364, 16305, 16207, 16069, 15893, 15679, 15426, 15137, 14811, 14449,
    14053, 13623, 13160, 12665, 12140, 11585, 11003, 10394, 9760, 9102, 8423, 7723,
    7005, 6270, 5520, 4756, 3981, 3196, 2404, 1606, 804, 0,
)

AV1_SINPI = (1321, 2482, 3344, 3803)
VP9_SINPI = (5283, 9929, 13377, 15212)

# first column of transMatrix, ITU-T H.265, 8.6.4.2; the other entries follow
# from the cosine symmetry of the basis
HEVC_COLUMN0 = (
    64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
    64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4,
)
HEVC_DST = ((29, 55, 74, 84), (74, 74, 0, -74), (84, -29, -74, 55), (55, -84, 74, -29))

H264, HEVC, VP9, AV1 = range(4)
DCT, ADST, FLIPADST, IDENTITY, WHT = range(5)

AV1_ROW_SHIFT = {
    (4, 4): 0, (4, 8): 0, (8, 4): 0, (8, 8): 1, (8, 16): 1, (16, 8): 1, (16, 32): 1,
    (32, 16): 1, (32, 64): 1, (64, 32): 1, (4, 16): 1, (16, 4): 1, (16, 16): 2,
    (32, 32): 2, (64, 64): 2, (8, 32): 2, (32, 8): 2, (16, 64): 2, (64, 16): 2,
}


def av1_cos(angle):
    angle &= 255
    if angle <= 64:
        return AV1_COS128[angle]
    if angle <= 128:
        return -AV1_COS128[128 - angle]
    if angle <= 192:
        return -AV1_COS128[angle - 128]
    return AV1_COS128[256 - angle]


def vp9_cos(angle):
    """cos64 of an angle counted in pi/128, as the shared programs count them."""
    angle = (angle >> 1) & 127
    if angle <= 32:
        return VP9_COS64[angle]
    if angle <= 64:
        return -VP9_COS64[64 - angle]
    if angle <= 96:
        return -VP9_COS64[angle - 64]
    return VP9_COS64[128 - angle]


def hevc_entry(row, column):
    if row == 0:
        return 64
    phase = ((2 * column + 1) * row) % 128
    if phase <= 32:
        return HEVC_COLUMN0[phase]
    if phase <= 64:
        return -HEVC_COLUMN0[64 - phase]
    if phase <= 96:
        return -HEVC_COLUMN0[phase - 64]
    return HEVC_COLUMN0[128 - phase]


def hevc_coefficient(size, frequency, position):
    return hevc_entry(frequency * (32 // size), position)


def round2(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def brev(bits, value):
    return int(format(value, f"0{bits}b")[::-1], 2)


# kernels as the standards state them


class Recorder:
    """Collects the steps of an in-place 1-D process on array T."""

    def __init__(self):
        self.steps = []

    def B(self, a, b, angle, flip):
        self.steps.append(("B", a, b, angle, flip))

    def H(self, a, b, flip):
        if flip:
            a, b = b, a
        self.steps.append(("H", a, b))

    def SB(self, a, b, angle, flip):
        self.steps.append(("SB", a, b, angle, flip))

    def SH(self, a, b):
        self.steps.append(("SH", a, b))


def dct_steps(n):
    """Inverse DCT process, AV1 7.13.2.3 (VP9 8.7.1.3 takes the same steps)."""
    f = Recorder()
    B, H = f.B, f.H
    if n == 6:
        for i in range(16):
            B(32 + i, 63 - i, 63 - 4 * brev(4, i), 0)
    if n >= 5:
        for i in range(8):
            B(16 + i, 31 - i, 6 + (brev(3, 7 - i) << 3), 0)
    if n == 6:
        for i in range(16):
            H(32 + i * 2, 33 + i * 2, i & 1)
    if n >= 4:
        for i in range(4):
            B(8 + i, 15 - i, 12 + (brev(2, 3 - i) << 4), 0)
    if n >= 5:
        for i in range(8):
            H(16 + 2 * i, 17 + 2 * i, i & 1)
    if n == 6:
        for i in range(4):
            for j in range(2):
                B(62 - i * 4 - j, 33 + i * 4 + j, 60 - 16 * brev(2, i) + 64 * j, 1)
    if n >= 3:
        for i in range(2):
            B(4 + i, 7 - i, 56 - 32 * i, 0)
    if n >= 4:
        for i in range(4):
            H(8 + 2 * i, 9 + 2 * i, i & 1)
    if n >= 5:
        for i in range(2):
            for j in range(2):
                B(30 - 4 * i - j, 17 + 4 * i + j, 24 + (j << 6) + ((1 - i) << 5), 1)
    if n == 6:
        for i in range(8):
            for j in range(2):
                H(32 + i * 4 + j, 35 + i * 4 - j, i & 1)
    for i in range(2):
        B(2 * i, 1 + 2 * i, 32 + 16 * i, 1 - i)
    if n >= 3:
        for i in range(2):
            H(4 + 2 * i, 5 + 2 * i, i)
    if n >= 4:
        for i in range(2):
            B(14 - i, 9 + i, 48 + 64 * i, 1)
    if n >= 5:
        for i in range(4):
            for j in range(2):
                H(16 + 4 * i + j, 19 + 4 * i - j, i & 1)
    if n == 6:
        for i in range(2):
            for j in range(4):
                B(61 - i * 8 - j, 34 + i * 8 + j, 56 - i * 32 + (j >> 1) * 64, 1)
    for i in range(2):
        H(i, 3 - i, 0)
    if n >= 3:
        B(6, 5, 32, 1)
    if n >= 4:
        for i in range(2):
            for j in range(2):
                H(8 + 4 * i + j, 11 + 4 * i - j, i)
    if n >= 5:
        for i in range(4):
            B(29 - i, 18 + i, 48 + (i >> 1) * 64, 1)
    if n == 6:
        for i in range(4):
            for j in range(4):
                H(32 + 8 * i + j, 39 + 8 * i - j, i & 1)
    if n >= 3:
        for i in range(4):
            H(i, 7 - i, 0)
    if n >= 4:
        for i in range(2):
            B(13 - i, 10 + i, 32, 1)
    if n >= 5:
        for i in range(2):
            for j in range(4):
                H(16 + 8 * i + j, 23 + 8 * i - j, i)
    if n == 6:
        for i in range(8):
            B(59 - i, 36 + i, 48 if i < 4 else 112, 1)
    if n >= 4:
        for i in range(8):
            H(i, 15 - i, 0)
    if n >= 5:
        for i in range(4):
            B(27 - i, 20 + i, 32, 1)
    if n == 6:
        for i in range(8):
            H(32 + i, 47 - i, 0)
        for i in range(8):
            H(48 + i, 63 - i, 1)
    if n >= 5:
        for i in range(16):
            H(i, 31 - i, 0)
    if n == 6:
        for i in range(8):
            B(55 - i, 40 + i, 32, 1)
    if n == 6:
        for i in range(32):
            H(i, 63 - i, 0)
    size = 1 << n
    return f.steps, [brev(n, i) for i in range(size)], [(i, 0) for i in range(size)]


def adst_input_permutation(n):
    """AV1 7.13.2.4 (VP9 8.7.1.4): T[i] takes input[result[i]]."""
    size = 1 << n
    return [i - 1 if i & 1 else size - i - 1 for i in range(size)]


def av1_adst_output(n):
    """AV1 7.13.2.5: output i is T[index], negated for odd i."""
    result = []
    for i in range(1 << n):
        a = (i >> 3) & 1
        b = ((i >> 2) & 1) ^ a
        c = ((i >> 1) & 1) ^ ((i >> 2) & 1)
        d = (i & 1) ^ ((i >> 1) & 1)
        result.append((((d << 3) | (c << 2) | (b << 1) | a) >> (4 - n), i & 1))
    return result


def av1_adst8_steps():
    """Inverse ADST8 process, AV1 7.13.2.7."""
    f = Recorder()
    for i in range(4):
        f.B(2 * i, 1 + 2 * i, 60 - 16 * i, 1)
    for i in range(4):
        f.H(i, 4 + i, 0)
    for i in range(2):
        f.B(4 + 3 * i, 5 + i, 48 - 32 * i, 1)
    for i in range(2):
        f.H(4 + i, 6 + i, 0)
    for i in range(2):
        f.H(i, 2 + i, 0)
    for i in range(2):
        f.B(2 + 4 * i, 3 + 4 * i, 32, 1)
    return f.steps, adst_input_permutation(3), av1_adst_output(3)


def av1_adst16_steps():
    """Inverse ADST16 process, AV1 7.13.2.8."""
    f = Recorder()
    for i in range(8):
        f.B(2 * i, 1 + 2 * i, 62 - 8 * i, 1)
    for i in range(8):
        f.H(i, 8 + i, 0)
    for i in range(2):
        f.B(8 + 2 * i, 9 + 2 * i, 56 - 32 * i, 1)
        f.B(13 + 2 * i, 12 + 2 * i, 8 + 32 * i, 1)
    for i in range(4):
        f.H(i, 4 + i, 0)
        f.H(8 + i, 12 + i, 0)
    for i in range(2):
        f.B(4 + 8 * i, 5 + 8 * i, 48, 1)
        f.B(7 + 8 * i, 6 + 8 * i, 16, 1)
    for i in range(2):
        for j in range(2):
            f.H(8 * j + i, 2 + 8 * j + i, 0)
            f.H(4 + 8 * j + i, 6 + 8 * j + i, 0)
    for i in range(4):
        f.B(2 + 4 * i, 3 + 4 * i, 32, 1)
    return f.steps, adst_input_permutation(4), av1_adst_output(4)


def vp9_adst8_steps():
    """Inverse ADST8 process, VP9 8.7.1.8; angles doubled to count in pi/128."""
    f = Recorder()
    for i in range(4):
        f.SB(2 * i, 1 + 2 * i, 2 * (30 - 8 * i), 1)
    for i in range(4):
        f.SH(i, 4 + i)
    for i in range(2):
        f.SB(4 + 3 * i, 5 + i, 2 * (24 - 16 * i), 1)
    for i in range(2):
        f.SH(4 + i, 6 + i)
    for i in range(2):
        f.H(i, 2 + i, 0)
    for i in range(2):
        f.B(2 + 4 * i, 3 + 4 * i, 32, 1)
    return f.steps, adst_input_permutation(3), av1_adst_output(3)


# VP9 ADST16 output order and the outputs negated after rounding; the other
# odd outputs take their sign inside the last rotation (VP9 8.7.1.9 as the
# libvpx decoder rounds it)
VP9_ADST16_ORDER = (0, 8, 12, 4, 6, 14, 10, 2, 3, 11, 15, 7, 5, 13, 9, 1)
VP9_ADST16_NEGATED = (1, 3, 13, 15)


def vp9_adst16_steps():
    """Inverse ADST16 process, VP9 8.7.1.9; angles doubled to count in pi/128."""
    f = Recorder()
    for i in range(8):
        f.SB(2 * i, 1 + 2 * i, 2 * (31 - 4 * i), 1)
    for i in range(8):
        f.SH(i, 8 + i)
    for i in range(2):
        f.SB(8 + 2 * i, 9 + 2 * i, 2 * (28 - 16 * i), 1)
        f.SB(13 + 2 * i, 12 + 2 * i, 2 * (4 + 16 * i), 1)
    for i in range(4):
        f.H(i, 4 + i, 0)
    for i in range(4):
        f.SH(8 + i, 12 + i)
    for i in range(2):
        f.SB(4 + 8 * i, 5 + 8 * i, 48, 1)
        f.SB(7 + 8 * i, 6 + 8 * i, 16, 1)
    for j in range(2):
        for i in range(2):
            f.H(8 * j + i, 2 + 8 * j + i, 0)
            f.SH(4 + 8 * j + i, 6 + 8 * j + i)
    f.B(2, 3, 96, 0)
    f.B(7, 6, 32, 0)
    f.B(11, 10, 32, 0)
    f.B(14, 15, 96, 0)
    output = [(VP9_ADST16_ORDER[p], 1 if p in VP9_ADST16_NEGATED else 0) for p in range(16)]
    return f.steps, adst_input_permutation(4), output


def evaluate(program, x, codec, clamp_bits=None):
    """Plain evaluation of a kernel program, the reference for the packed one."""
    steps, permutation, output = program
    T = [x[permutation[i]] for i in range(len(x))]
    S = [0] * len(x)
    cos = av1_cos if codec == AV1 else vp9_cos
    bits = 12 if codec == AV1 else 14

    def clamp(value):
        return saturate(value, clamp_bits) if clamp_bits else value

    for step in steps:
        kind, a, b = step[:3]
        if kind in ("B", "SB"):
            angle, flip = step[3:]
            c, s = cos(angle), cos(angle - 64)
            u = T[a] * c - T[b] * s
            w = T[a] * s + T[b] * c
            if kind == "B":
                u, w = round2(u, bits), round2(w, bits)
            if flip:
                u, w = w, u
            if kind == "B":
                T[a], T[b] = u, w
            else:
                S[a], S[b] = u, w
        elif kind == "H":
            T[a], T[b] = clamp(T[a] + T[b]), clamp(T[a] - T[b])
        else:
            T[a], T[b] = round2(S[a] + S[b], bits), round2(S[a] - S[b], bits)
    return [-T[i] if negate else T[i] for i, negate in output]


# packing steps into engine operations
#
# An operation has four lanes.  Lanes 0 and 1 form rotation unit 0, lanes 2
# and 3 unit 1; a unit rotates its pair, adds and subtracts it, or passes it.
# The post layer then adds and subtracts lane 0 with lane 2 and lane 1 with
# lane 3.  A VP9 SH step is the same add placed before the rounding.

ROTATIONS = ("B", "SB")


def step_reads(step):
    if step[0] == "SH":
        return [("S", step[1]), ("S", step[2])]
    return [("T", step[1]), ("T", step[2])]


def step_writes(step):
    if step[0] == "SB":
        return [("S", step[1]), ("S", step[2])]
    return [("T", step[1]), ("T", step[2])]


def producers(steps):
    last = {}
    result = []
    for i, step in enumerate(steps):
        result.append([last.get(r) for r in step_reads(step)])
        for w in step_writes(step):
            last[w] = i
    return result


def pack(steps, window=24):
    """Greedy cover of the steps by operations of a unit layer and a post layer."""
    made = producers(steps)
    done = [False] * len(steps)
    groups = []
    while not all(done):
        pending = [i for i in range(len(steps)) if not done[i]]
        ready = [i for i in pending
                 if all(p is None or done[p] for p in made[i]) and steps[i][0] != "SH"][:window]
        best = None
        for n, a in enumerate(ready):
            for b in [None] + ready[n + 1:]:
                unit = [a] if b is None else [a, b]
                lanes = set()
                for k in unit:
                    lanes |= {steps[k][1], steps[k][2]}
                if len(lanes) != 2 * len(unit):
                    continue
                for post in post_choices(steps, made, done, unit):
                    group = {"unit": unit, "post": post}
                    if assign_lanes(steps, group) is None:
                        continue
                    score = len(unit) + len(post)
                    if best is None or score > best[0]:
                        best = (score, group)
        if best is None:
            raise RuntimeError("no operation fits")
        group = best[1]
        for k in group["unit"] + group["post"]:
            done[k] = True
        groups.append(group)
    return groups


def post_choices(steps, made, done, unit):
    inside = set(unit)
    candidates = []
    for j in range(len(steps)):
        if done[j] or j in inside or steps[j][0] not in ("H", "SH"):
            continue
        if steps[j][0] == "SH":
            if all(p in inside for p in made[j]):
                candidates.append(j)
        elif all(p is None or done[p] or p in inside for p in made[j]):
            # an H may not follow an SB output, and must read current values only
            candidates.append(j)
    choices = [[]]
    for n, j in enumerate(candidates):
        choices.append([j])
        for k in candidates[n + 1:]:
            if not {steps[j][1], steps[j][2]} & {steps[k][1], steps[k][2]}:
                choices.append([j, k])
    result = []
    for post in choices:
        sb = [k for k in unit if steps[k][0] == "SB"]
        if sb:
            users = set(p for j in post for p in made[j])
            if not set(sb) <= users or any(steps[j][0] != "SH" for j in post):
                continue
        if any(steps[j][0] == "SH" for j in post) and not sb:
            continue
        result.append(post)
    return result


def assign_lanes(steps, group):
    """Lane of every index, or None when the pairs do not fit the lanes."""
    unit = [steps[k] for k in group["unit"]]
    post = [steps[k] for k in group["post"]]
    produced = set()
    for step in unit:
        produced |= {step[1], step[2]}
    passed = []
    for step in post:
        for i in (step[1], step[2]):
            if i not in produced and i not in passed:
                passed.append(i)
    if len(produced) + len(passed) > 4:
        return None
    contents = [(s[1], s[2]) for s in unit]
    rest = list(passed)
    while len(contents) < 2:
        contents.append(tuple(rest[:2]) + (None,) * (2 - len(rest[:2])))
        rest = rest[2:]
    if rest:
        return None
    for order in ((0, 1), (1, 0)):
        units = [contents[order[0]], contents[order[1]]]
        for swap0 in (0, 1):
            for swap1 in (0, 1):
                lanes = list(units[0][::-1] if swap0 else units[0]) + list(units[1][::-1] if swap1 else units[1])
                if all(pair_fits(lanes, step) for step in post):
                    used = [q for step in post for q in (0, 1) if {lanes[q], lanes[q + 2]} == {step[1], step[2]}]
                    if len(set(used)) == len(used):
                        return lanes
    return None


def pair_fits(lanes, step):
    return any({lanes[q], lanes[q + 2]} == {step[1], step[2]} for q in (0, 1))


def merge_halves(steps, groups):
    """Merge pairs of groups that each fill only two lanes.

    One group of a pair moves to the other's place in program order, which is
    allowed when no group in between touches its indices.
    """
    def indices(group):
        found = set()
        for k in group["unit"] + group["post"]:
            found |= {steps[k][1], steps[k][2]}
        return found

    def kind(group):
        if not group["unit"] and len(group["post"]) == 1:
            return "post"
        if len(group["unit"]) == 1 and not group["post"] and steps[group["unit"][0]][0] == "H":
            return "unit"
        return None

    groups = [dict(group) for group in groups]
    changed = True
    while changed:
        changed = False
        for g in range(len(groups)):
            k = kind(groups[g])
            if k is None:
                continue
            for h in range(g + 1, min(len(groups), g + 40)):
                if kind(groups[h]) != k:
                    continue
                between = set()
                for x in range(g + 1, h):
                    between |= indices(groups[x])
                combined = {"unit": groups[g]["unit"] + groups[h]["unit"],
                            "post": groups[g]["post"] + groups[h]["post"]}
                if indices(groups[g]) & indices(groups[h]) or assign_lanes(steps, combined) is None:
                    continue
                if not indices(groups[h]) & between:
                    groups[g] = combined
                    del groups[h]
                elif not indices(groups[g]) & between:
                    groups[h] = combined
                    del groups[g]
                else:
                    continue
                changed = True
                break
            if changed:
                break
    return groups


def build_operations(steps, groups, output):
    """Operations with lanes, unit modes, post modes and the final and negate flags."""
    last_writer = {}
    for g, group in enumerate(groups):
        for k in group["unit"] + group["post"]:
            for i in (steps[k][1], steps[k][2]):
                last_writer[i] = g
    negated = {i for i, negate in output if negate}
    operations = []
    for g, group in enumerate(groups):
        lanes = assign_lanes(steps, group)
        op = general_operation()
        op["lanes"] = lanes
        for k in group["unit"]:
            step = steps[k]
            r = 0 if step[1] in lanes[0:2] else 1
            a_first = lanes[2 * r] == step[1]
            if step[0] in ROTATIONS:
                # the unit always computes lane 2r from the pair (lane 2r, lane 2r+1)
                op["unit"][r] = ("rot", step[3], step[4], 0 if a_first else 1, step[0] == "SB")
            else:
                op["unit"][r] = ("had", 0 if a_first else 1)
            op["write"][2 * r] = op["write"][2 * r + 1] = True
        for k in group["post"]:
            step = steps[k]
            q = 0 if {lanes[0], lanes[2]} == {step[1], step[2]} else 1
            op["post"][q] = ("sh" if step[0] == "SH" else "h", 0 if lanes[q] == step[1] else 1)
            op["write"][q] = op["write"][q + 2] = True
        for n, i in enumerate(lanes):
            if i is not None and op["write"][n] and last_writer[i] == g:
                op["final"][n] = True
                op["negate"][n] = i in negated
        operations.append(op)
    return operations


# the datapath
#
# Stage F2 forms the pre values of the operation's template from the four
# lane operands; stage M1 forms every product in carry-save form;
# stage M2 sums each lane's own products with its partner lane (lane k xor 2)
# and the shared single product S, adds the rounding offset and shifts the sum
# back; stage P adds the post pairs, negates, clamps and applies the pass's
# final rounding and saturation.

MULTIPLIER_INPUT_BITS = 21
REGISTER_BITS = 21
BYPASS_SHIFT = 8

(T_GENERAL, T_ADST4, T_HEVC_DCT4, T_SCALE, T_RECT, T_H264_EVEN, T_H264_ODD_A,
 T_H264_ODD_B, T_WHT) = range(9)
TEMPLATE_NAMES = ("GENERAL", "ADST4", "HEVC_DCT4", "SCALE", "RECT", "H264_EVEN",
                  "H264_ODD_A", "H264_ODD_B", "WHT")

ADST4_SINES = {VP9: VP9_SINPI, AV1: AV1_SINPI, HEVC: HEVC_DST[0]}


class PassContext:
    """What an operation needs to know of its pass."""

    def __init__(self, codec, clamp_bits=None, final=None, product_shift=None,
                 scale=None, wht_shift=0):
        self.codec = codec
        self.cos = av1_cos if codec == AV1 else vp9_cos
        self.bits = product_shift if product_shift is not None else (12 if codec == AV1 else 14)
        self.clamp_bits = clamp_bits
        self.final = final or (lambda value: value)
        self.scale = scale
        self.wht_shift = wht_shift

    def clamp(self, value, negated=False):
        if self.clamp_bits is None:
            return value
        high = (1 << (self.clamp_bits - 1)) - 1
        if negated:
            return max(-high, min(high + 1, value))
        return max(-high - 1, min(high, value))


def unit_constants(ctx, mode):
    """(lane 2r, lane 2r+1) coefficient pairs of a rotation unit."""
    _, angle, flip, swapped, _ = mode
    c, s = ctx.cos(angle), ctx.cos(angle - 64)
    first, second = ((c, s), (-s, c)) if swapped else ((c, -s), (s, c))
    if flip:
        first, second = second, first
    return first, second


def template_constants(ctx, template):
    """Coefficients of D2U 0 to 3 and of the single product, or None."""
    if template == T_ADST4:
        k1, k2, k3, k4 = ADST4_SINES[ctx.codec]
        return ((k1, k2), (k2, -k4), (k4, -k1), (k3, k3)), k3
    if template == T_HEVC_DCT4:
        return ((64, 0), (0, 64), (83, 36), (36, -83)), 0
    if template in (T_SCALE, T_RECT):
        c = 2896 if template == T_RECT else ctx.scale
        return ((c, 0), (0, c), (c, 0), (0, c)), 0
    return None


def pre_values(ctx, op, r):
    """Stage F: the five pre values."""
    t = op["template"]
    if t == T_ADST4:
        return [r[0] + r[2], r[2] + r[3], r[0] - r[2], r[3], r[1]]
    if t == T_HEVC_DCT4:
        return [r[0] + r[2], r[0] - r[2], r[1], r[3], 0]
    if t == T_H264_EVEN:
        return [r[0] + r[1], r[0] - r[1], r[2] + (r[3] >> 1), (r[2] >> 1) - r[3], 0]
    if t == T_H264_ODD_A:
        return [r[2] - r[1] - r[3] - (r[3] >> 1), r[0] + r[3] - r[1] - (r[1] >> 1),
                r[3] - r[0] + r[2] + (r[2] >> 1), r[1] + r[2] + r[0] + (r[0] >> 1), 0]
    if t == T_H264_ODD_B:
        return [r[0] + (r[1] >> 2), r[1] - (r[0] >> 2), r[2] + (r[3] >> 2), (r[2] >> 2) - r[3], 0]
    if t == T_WHT:
        s = ctx.wht_shift
        a, c, d, b = r[0] >> s, r[1] >> s, r[2] >> s, r[3] >> s
        return [a + c, c, b, d - b, (a + c - d + b) >> 1]
    p = list(r) + [0]
    for u in (0, 1):
        mode = op["unit"][u]
        if mode[0] == "had":
            a, b = r[2 * u], r[2 * u + 1]
            if mode[1] == 0:
                p[2 * u], p[2 * u + 1] = ctx.clamp(a + b), ctx.clamp(a - b)
            else:
                p[2 * u], p[2 * u + 1] = ctx.clamp(b - a), ctx.clamp(b + a)
    return p


def lane_signs(op):
    """Stage M2: (own, partner, single) signs of every lane."""
    t = op["template"]
    if t == T_ADST4:
        return [(1, 0, 1), (1, 0, 1), (1, 0, -1), (1, 0, 0)]
    if t == T_HEVC_DCT4:
        return [(1, 1, 0), (1, 1, 0), (-1, 1, 0), (-1, 1, 0)]
    if t == T_WHT:
        return [(1, 1, -1), (-1, 0, 1), (-1, 0, 1), (1, -1, 1)]
    signs = [(1, 0, 0)] * 4
    for q in (0, 1):
        mode = op["post"][q]
        if mode[0] == "sh":
            if mode[1] == 0:
                signs[q], signs[q + 2] = (1, 1, 0), (-1, 1, 0)
            else:
                signs[q], signs[q + 2] = (-1, 1, 0), (1, 1, 0)
    return signs


def lane_shift(ctx, op, k):
    t = op["template"]
    if t in (T_ADST4, T_HEVC_DCT4, T_SCALE, T_RECT):
        return ctx.bits if t != T_RECT else 12
    if t != T_GENERAL:
        return BYPASS_SHIFT
    return ctx.bits if op["unit"][k // 2][0] == "rot" else BYPASS_SHIFT


def run_operation(ctx, op, r):
    """Results of the four lanes from the four lane operands."""
    sat = lambda v: saturate(v, MULTIPLIER_INPUT_BITS)
    p = pre_values(ctx, op, r)
    fixed = template_constants(ctx, op["template"])
    own = [0] * 4
    if fixed is not None:
        pairs, single = fixed
        for j in range(4):
            a, b = (p[0], p[1]) if (j == 2 and op["template"] == T_ADST4) else (p[2 * (j // 2)], p[2 * (j // 2) + 1])
            own[j] = sat(a) * pairs[j][0] + sat(b) * pairs[j][1]
        s_value = sat(p[4]) * single
    else:
        for u in (0, 1):
            mode = op["unit"][u]
            if mode[0] == "rot":
                a, b = sat(p[2 * u]), sat(p[2 * u + 1])
                k0, k1 = unit_constants(ctx, mode)
                own[2 * u] = a * k0[0] + b * k0[1]
                own[2 * u + 1] = a * k1[0] + b * k1[1]
            else:
                own[2 * u] = p[2 * u] << BYPASS_SHIFT
                own[2 * u + 1] = p[2 * u + 1] << BYPASS_SHIFT
        s_value = p[4] << BYPASS_SHIFT
    signs = lane_signs(op)
    shift = [lane_shift(ctx, op, k) for k in range(4)]
    value = []
    for k in range(4):
        so, sp, ss = signs[k]
        total = so * own[k] + sp * own[k ^ 2] + ss * s_value
        if shift[k] != BYPASS_SHIFT:
            total += 1 << (shift[k] - 1)
        value.append(total >> shift[k])
    result = list(value)
    clamped = [op.get("clamp", False)] * 4
    for q in (0, 1):
        mode = op["post"][q]
        if mode[0] == "h":
            x, y = value[q], value[q + 2]
            result[q], result[q + 2] = (x + y, x - y) if mode[1] == 0 else (y - x, y + x)
            clamped[q] = clamped[q + 2] = ctx.clamp_bits is not None
    out = []
    for k in range(4):
        v = -result[k] if op["negate"][k] else result[k]
        if clamped[k]:
            v = ctx.clamp(v, op["negate"][k])
        v = ctx.final(v) if op["final"][k] else v
        out.append(wrap(v, REGISTER_BITS))
    return out


def general_operation():
    return {"template": T_GENERAL, "lanes": [None] * 4, "unit": [("pass",), ("pass",)],
            "post": [("none",), ("none",)], "write": [False] * 4, "final": [False] * 4,
            "negate": [False] * 4, "zero": [False] * 4, "clamp": False}


def run_program(ctx, operations, permutation, output, x):
    T = {}
    for i, j in enumerate(permutation):
        T[i] = x[j] if j < len(x) else 0
    for op in operations:
        operands = [T.get(i, 0) if i is not None else 0 for i in op["lanes"]]
        results = run_operation(ctx, op, operands)
        for k, i in enumerate(op["lanes"]):
            if i is not None and op["write"][k]:
                T[i] = results[k]
    return [T[i] for i, _ in output]


# four-point operations and the special programs


def dct4_operation():
    """VP9/AV1 4-point DCT: lanes hold T0, T1, T3, T2 of the permuted array."""
    op = general_operation()
    op["unit"] = [("rot", 32, 1, 0, False), ("rot", 48, 0, 1, False)]
    op["post"] = [("h", 0), ("h", 0)]
    return op


def h264_4_operation():
    """ITU-T H.264 8.5.12.2: lanes hold x0, x2, x1, x3."""
    op = template_operation(T_H264_EVEN)
    op["post"] = [("h", 0), ("h", 0)]
    return op


def template_operation(template):
    op = general_operation()
    op["template"] = template
    return op


# lane order of the input and of the output of every four-point template
FOUR_POINT = {
    # name: (operation maker, input lane of each operand, operand of each output)
    "dct4": (dct4_operation, (0, 2, 3, 1), (0, 1, 3, 2)),
    "adst4": (lambda: template_operation(T_ADST4), (0, 1, 2, 3), (0, 1, 3, 2)),
    "hevc_dct4": (lambda: template_operation(T_HEVC_DCT4), (0, 1, 2, 3), (0, 1, 3, 2)),
    "h264_4": (lambda: h264_4_operation(), (0, 2, 1, 3), (0, 1, 3, 2)),
    "wht": (lambda: template_operation(T_WHT), (0, 1, 2, 3), (0, 2, 1, 3)),
    "scale": (lambda: template_operation(T_SCALE), (0, 1, 2, 3), (0, 1, 2, 3)),
    "rect": (lambda: template_operation(T_RECT), (0, 1, 2, 3), (0, 1, 2, 3)),
    "pass": (general_operation, (0, 1, 2, 3), (0, 1, 2, 3)),
}


def four_point_program(name):
    """One operation on T = x, for the rectangular rows that need the register file."""
    make, lanes_in, lanes_out = FOUR_POINT[name]
    op = make()
    op["lanes"] = list(lanes_in)
    op["write"] = [True] * 4
    op["final"] = [True] * 4
    return [op], [0, 1, 2, 3], [(lanes_in[lanes_out[p]], 0) for p in range(4)]


def identity16_program():
    ops = []
    for beat in range(4):
        op = template_operation(T_SCALE)
        op["lanes"] = [4 * beat + k for k in range(4)]
        op["write"] = [True] * 4
        op["final"] = [True] * 4
        ops.append(op)
    return ops, list(range(16)), [(i, 0) for i in range(16)]


def h264_8_program():
    """ITU-T H.264 8.5.13.2 as five operations on d0..d7 in place."""
    even = template_operation(T_H264_EVEN)
    even["lanes"] = [0, 4, 2, 6]
    even["post"] = [("h", 0), ("h", 0)]          # b0, b2, b6, b4
    odd_a = template_operation(T_H264_ODD_A)
    odd_a["lanes"] = [1, 3, 5, 7]                 # a1, a3, a5, a7
    odd_b = template_operation(T_H264_ODD_B)
    odd_b["lanes"] = [1, 7, 3, 5]                 # b1, b7, b3, b5
    out_a = general_operation()
    out_a["lanes"] = [0, 4, 7, 5]                 # b0 + b7, b2 + b5, b0 - b7, b2 - b5
    out_a["post"] = [("h", 0), ("h", 0)]
    out_b = general_operation()
    out_b["lanes"] = [6, 2, 3, 1]                 # b4 + b3, b6 + b1, b4 - b3, b6 - b1
    out_b["post"] = [("h", 0), ("h", 0)]
    ops = [even, odd_a, odd_b, out_a, out_b]
    for op in ops:
        op["write"] = [True] * 4
    for op in (out_a, out_b):
        op["final"] = [True] * 4
    output = [(i, 0) for i in (0, 4, 6, 2, 1, 3, 5, 7)]
    return ops, list(range(8)), output


# passes


def log2(value):
    return value.bit_length() - 1


class Plan:
    """How the engine runs one pass of one unit."""

    def __init__(self, codec, size_w, size_h, kernel_row, kernel_col, depth10, second):
        self.codec, self.second, self.depth10 = codec, second, depth10
        legal_sizes = size_w <= 4 and size_h <= 4
        width = 4 << size_w if legal_sizes else 4
        height = 4 << size_h if legal_sizes else 4
        self.width, self.height = width, height
        rows_first = codec != HEVC
        horizontal = (not second) == rows_first
        self.length = width if horizontal else height
        self.count = (min(height, 32) if horizontal else width) if rows_first else (width if not second else height)
        self.inputs = min(self.length, 32)
        self.kernel = kernel_row if horizontal else kernel_col
        self.legal = legal_sizes and unit_legal(codec, width, height, kernel_row, kernel_col)
        self.flip = False
        self.mode = "zero"
        if self.legal:
            self.configure(horizontal)

    def configure(self, horizontal):
        codec, n, kernel, second = self.codec, self.length, self.kernel, self.second
        bit_depth = 10 if self.depth10 else 8
        self.input_bits = 18
        self.rect = False
        clamp_bits = None
        product_shift = None
        scale = None
        wht_shift = 0
        final = (0, 0, 21)                       # left shift, rounding shift, saturation
        if codec == H264:
            final = (0, 6, 12) if second else (0, 0, 21)
        elif codec == HEVC:
            bd_shift = 20 - bit_depth
            if not second:
                self.input_bits = 16
            if kernel == IDENTITY:
                ts_shift = 5 + log2(n)
                final = (0, bd_shift - ts_shift, 12) if second else (0, 0, 16)
            else:
                product_shift = bd_shift if second else 7
                final = (0, 0, 12) if second else (0, 0, 16)
        elif codec == VP9:
            if kernel == WHT:
                wht_shift = 0 if second else 2
                final = (0, 0, 12) if second else (0, 0, 21)
            else:
                final = (0, min(6, log2(n) + 2), 12) if second else (0, 0, 21)
        else:
            col_clamp = max(bit_depth + 6, 16)
            if kernel == WHT:
                wht_shift = 0 if second else 2
                final = (0, 0, 12) if second else (0, 0, 16)
            elif not second:
                self.rect = abs(log2(self.width) - log2(self.height)) == 1
                if not self.rect:
                    self.input_bits = bit_depth + 8
                clamp_bits = bit_depth + 8
                row_shift = AV1_ROW_SHIFT[(self.width, self.height)]
                final = (0, row_shift, col_clamp)
            else:
                clamp_bits = col_clamp
                final = (0, 4, 12)
            if kernel == IDENTITY and n in (8, 32):
                final = (1 if n == 8 else 2,) + final[1:]
            if kernel == IDENTITY and n in (4, 16):
                scale = 5793 if n == 4 else 11586
        self.final = final
        self.ctx = PassContext(codec, clamp_bits, self.final_function(), product_shift, scale, wht_shift)
        self.choose_mode(horizontal)

    def final_function(self):
        shift_left, shift_right, bits = self.final
        return lambda v: saturate(round2(v << shift_left, shift_right), bits)

    def choose_mode(self, horizontal):
        codec, n, kernel = self.codec, self.length, self.kernel
        self.mode = "program"
        self.program = None
        self.four_point = None
        self.flip = kernel == FLIPADST
        if kernel == WHT:
            self.mode, self.four_point = "stream", "wht"
        elif codec == H264:
            if n == 4:
                self.mode, self.four_point = "stream", "h264_4"
            else:
                self.program = "h264_8"
        elif codec == HEVC:
            if kernel == IDENTITY:
                self.mode, self.four_point = "stream", "pass"
            elif n == 4:
                self.mode, self.four_point = "stream", "adst4" if kernel == ADST else "hevc_dct4"
            else:
                self.mode = "mac"
        elif kernel == IDENTITY:
            if n in (8, 32):
                self.mode, self.four_point = "stream", "rect" if self.rect else "pass"
                if self.rect:
                    self.ctx.clamp_bits = 18 if self.depth10 else 16
            elif self.rect:
                self.program = "identity4" if n == 4 else "identity16"
            else:
                self.mode, self.four_point = "stream", "scale"
        elif n == 4:
            name = "dct4" if kernel == DCT else "adst4"
            if self.rect:
                self.program = name
            else:
                self.mode, self.four_point = "stream", name
        else:
            kind = "dct" if kernel == DCT else ("vp9_adst" if codec == VP9 else "av1_adst")
            self.program = f"{kind}{n}"


def unit_legal(codec, width, height, row, col):
    if row > WHT or col > WHT:
        return False
    if (row == WHT) != (col == WHT):
        return False
    if row == WHT:
        return codec in (VP9, AV1) and width == 4 and height == 4
    if codec == H264:
        return width == height and width in (4, 8) and row == DCT and col == DCT
    if codec == HEVC:
        if width != height or width > 32 or row != col:
            return False
        return row in (DCT, IDENTITY) or (row == ADST and width == 4)
    if codec == VP9:
        if width != height or width > 32:
            return False
        allowed = (DCT, ADST) if width <= 16 else (DCT,)
        return row in allowed and col in allowed
    if max(width, height) // min(width, height) > 4:
        return False

    def fits(kernel, length):
        return kernel == DCT or (kernel in (ADST, FLIPADST) and length <= 16) or \
            (kernel == IDENTITY and length <= 32)

    return fits(row, width) and fits(col, height)


def kernel_programs():
    """Every register-file program: name -> (operations, permutation, output, codec of its steps)."""
    programs = {}
    for n in range(3, 7):
        steps = dct_steps(n)
        programs[f"dct{1 << n}"] = steps
    programs["av1_adst8"] = av1_adst8_steps()
    programs["av1_adst16"] = av1_adst16_steps()
    programs["vp9_adst8"] = vp9_adst8_steps()
    programs["vp9_adst16"] = vp9_adst16_steps()
    built = {}
    for name, (steps, permutation, output) in programs.items():
        window = 12 if len(permutation) == 64 else 24
        ops = build_operations(steps, merge_halves(steps, pack(steps, window)), output)
        built[name] = (ops, permutation, output)
    for name in ("dct4", "adst4", "scale"):
        built["identity4" if name == "scale" else name] = four_point_program(name)
    built["identity16"] = identity16_program()
    built["h264_8"] = h264_8_program()
    return built


def run_pass_vector(plan, programs, x):
    """One vector through the engine model of a pass."""
    n = plan.length
    if plan.mode == "zero":
        return [0] * n
    ctx = plan.ctx
    x = [saturate(saturate(v, 18), plan.input_bits) for v in x] + [0] * (n - len(x))
    if plan.mode == "stream":
        make, lanes_in, lanes_out = FOUR_POINT[plan.four_point]
        out = []
        for beat in range(n // 4):
            op = make()
            op["final"] = [True] * 4
            r = [x[4 * beat + lanes_in[k]] for k in range(4)]
            res = run_operation(ctx, op, r)
            out += [res[lanes_out[p]] for p in range(4)]
        return out[::-1] if plan.flip else out
    if plan.mode == "program":
        if plan.rect:
            scaler = template_operation(T_RECT)
            scaler["final"] = [False] * 4
            scaler["clamp"] = True
            x = [v for beat in range(n // 4) for v in run_operation(ctx, scaler, x[4 * beat:4 * beat + 4])]
        ops, permutation, output = programs[plan.program]
        y = run_program(ctx, ops, permutation, output, x)
        return y[::-1] if plan.flip else y
    raise ValueError(plan.mode)


# HEVC sums of products
#
# A vector's odd inputs form Q = N/4 pairs (x[4p+1], x[4p+3]); its even inputs
# form Q pairs too, first the pairs of x[8m], x[8m+4] (EE), then those of
# x[8m+2], x[8m+6] (EO).  An O job accumulates O[k] over the odd pairs; an E
# job accumulates E[k] = EE[k] + EO[k] and E[N/2-1-k] = EE[k] - EO[k] over the
# even pairs.  Every D2U runs one job a round of Q cycles, D2U j starting j
# cycles into the round, and all jobs read the pair of index (cycle mod Q), so
# each job meets every pair once in any starting phase.  O results go to a
# store; an E job ends by combining its two sums with O[k] and O[N/2-1-k] into
# the outputs k, N-1-k, N/2-1-k and N/2+k.

MAC_WRITE = 6           # cycles from a job's last issue to its output write


def mac_jobs(n):
    half = n // 2
    o_jobs = [("O", k) for k in reversed(range(half))]
    e_jobs = [("E", k) for k in reversed(range(n // 4))]
    return o_jobs, e_jobs


def mac_rounds(n, units):
    """Jobs of every round and D2U, O jobs first, each E job after both its O jobs."""
    q = n // 4
    units = min(units, q)
    o_jobs, e_jobs = mac_jobs(n)
    last_issue = {}
    rounds = []
    pending = o_jobs + e_jobs
    r = 0
    while pending:
        row = [None] * units
        for j in range(units):
            start = r * q + j
            for job in pending:
                if job[0] == "E":
                    k = job[1]
                    needs = [("O", k), ("O", n // 2 - 1 - k)]
                    if not all(need in last_issue and last_issue[need] < start for need in needs):
                        continue
                row[j] = job
                pending.remove(job)
                last_issue[job] = start + q - 1
                break
        rounds.append(row)
        r += 1
    return rounds, units


def mac_layout(n, units):
    """Rounds, and for every E job its output area (0 odd inputs, 1 even inputs) and slot."""
    q = n // 4
    rounds, units = mac_rounds(n, units)
    last_odd = max(r * q + j + q - 1 for r, row in enumerate(rounds)
                   for j, job in enumerate(row) if job and job[0] == "O")
    last_even = max(r * q + j + q - 1 for r, row in enumerate(rounds)
                    for j, job in enumerate(row) if job and job[0] == "E")
    placement = {}
    used = [0, 0]
    for r, row in enumerate(rounds):
        for j, job in enumerate(row):
            if job and job[0] == "E":
                write = r * q + j + q - 1 + MAC_WRITE
                capacity = max(n // 8, 1)
                area = 0 if write > last_odd and used[0] < capacity else 1
                if area == 1 and write <= last_even:
                    raise RuntimeError(f"no free area for the outputs of {job} in HEVC {n}")
                if used[area] >= capacity:
                    raise RuntimeError(f"no room for the outputs of {job} in HEVC {n}")
                placement[job[1]] = (area, used[area])
                used[area] += 1
    return rounds, units, placement


def mac_output_location(n, placement, position):
    """(area, bank within the area, entry slot) of output position i."""
    half = n // 2
    quarter = n // 4
    if position < half:
        k = position if position < quarter else half - 1 - position
        t = 0 if position < quarter else 2
    else:
        k = n - 1 - position if position >= n - quarter else position - half
        t = 1 if position >= n - quarter else 3
    area, slot = placement[k]
    return area, (k + t) % 4, slot


def mac_constants(n, job, pair):
    """Coefficients of the two inputs that a job meets at a pair index."""
    q = n // 4
    kind, k = job
    if kind == "O":
        rows = (4 * pair + 1, 4 * pair + 3)
    elif pair < q // 2 or q == 1:
        m = pair
        rows = (8 * m, 8 * m + 4)
    else:
        m = pair - q // 2
        rows = (8 * m + 2, 8 * m + 6)
    return tuple(hevc_coefficient(n, row, k) for row in rows)


def mac_pair_inputs(n, kind, pair):
    q = n // 4
    if kind == "O":
        return 4 * pair + 1, 4 * pair + 3
    if pair < q // 2 or q == 1:
        return 8 * pair, 8 * pair + 4
    m = pair - q // 2
    return 8 * m + 2, 8 * m + 6


def mac_vector(n, units, x, shift, bits):
    """One HEVC vector through the job tables, as the engine computes it."""
    q = n // 4
    rounds, units, placement = mac_layout(n, units)
    store = {}
    out = [None] * n
    sat = lambda v: saturate(v, MULTIPLIER_INPUT_BITS)
    for r, row in enumerate(rounds):
        for j, job in enumerate(row):
            if job is None:
                continue
            plus = minus = 0
            for i in range(q):
                pair = (r * q + j + i) % q
                a, b = mac_pair_inputs(n, job[0], pair)
                c0, c1 = mac_constants(n, job, pair)
                d = sat(x[a]) * c0 + sat(x[b]) * c1
                plus += d
                even_even = pair < q // 2 or q == 1
                minus += d if (job[0] == "O" or even_even) else -d
            k = job[1]
            if job[0] == "O":
                store[k] = plus
            else:
                o_first, o_second = store[k], store[n // 2 - 1 - k]
                final = lambda v: saturate(round2(v, shift), bits)
                out[k] = final(plus + o_first)
                out[n - 1 - k] = final(plus - o_first)
                out[n // 2 - 1 - k] = final(minus + o_second)
                out[n // 2 + k] = final(minus - o_second)
    return out


# register placement
#
# A group of vectors has a set of 8 banks of 8 entries with one read and one
# write port each; the next group has the other set.  Every array index keeps
# one register for the whole program, because all steps are in place.  The
# indices of an operation, of an input beat and of an output beat must lie in
# different banks.  A group of G vectors fills entries 0 to 3 of its banks; a
# 64-point vector fills all eight.

BANKS = 8
ENTRIES = 8


def group_size(size):
    return {4: 8, 8: 4, 16: 2, 32: 1, 64: 1}[size]


def place(program, loaded, seed=1):
    operations, permutation, output = program
    size = len(permutation)
    if size == 4:
        return [0, 1, 2, 3], [0, 0, 0, 0]
    inverse = {j: i for i, j in enumerate(permutation)}
    groups = [[i for i in op["lanes"] if i is not None] for op in operations]
    groups += [[inverse[j] for j in range(4 * b, 4 * b + 4)] for b in range(loaded // 4)]
    groups += [[output[p][0] for p in range(4 * b, 4 * b + 4)] for b in range(size // 4)]
    conflicts = [set() for _ in range(size)]
    for group in groups:
        for a in group:
            conflicts[a] |= set(group) - {a}
    per_bank = size // BANKS
    bank = [None] * size
    count = [0] * BANKS
    rng = random.Random(seed)
    budget = [400000]

    def search():
        budget[0] -= 1
        if budget[0] < 0:
            raise RuntimeError("register placement search exhausted")
        best = None
        for i in range(size):
            if bank[i] is None:
                options = [b for b in range(BANKS) if count[b] < per_bank
                           and all(bank[j] != b for j in conflicts[i])]
                if best is None or len(options) < len(best[1]):
                    best = (i, options)
        if best is None:
            return True
        i, options = best
        rng.shuffle(options)
        for b in options:
            bank[i] = b
            count[b] += 1
            if search():
                return True
            bank[i] = None
            count[b] -= 1
        return False

    if not search():
        raise RuntimeError(f"no register placement for a program of {size}")
    entry = [0] * size
    filled = [0] * BANKS
    for i in range(size):
        entry[i] = filled[bank[i]]
        filled[bank[i]] += 1
    return bank, entry


# scheduling
#
# An operation reads its lanes in the cycle after its issue and writes them five
# cycles later, so its results can be read LATENCY cycles after its issue.  With
# G vectors in a group, each operation issues for every vector in G consecutive
# cycles.

LATENCY = 6


def schedule(operations, group):
    writer = {}
    deps = []
    for n, op in enumerate(operations):
        deps.append({writer[i] for i in op["lanes"] if i is not None and i in writer})
        for k, i in enumerate(op["lanes"]):
            if i is not None and op["write"][k]:
                writer[i] = n
    height = [1] * len(operations)
    for m in reversed(range(len(operations))):
        for n in deps[m]:
            height[n] = max(height[n], height[m] + 1)
    issue = {}
    order = []
    t = 0
    remaining = set(range(len(operations)))
    while remaining:
        ready = [n for n in remaining if all(p in issue and issue[p] + LATENCY <= t for p in deps[n])]
        if ready:
            n = max(ready, key=lambda n: (height[n], -n))
            issue[n] = t
            order.append(n)
            remaining.remove(n)
            t += group
        else:
            t += 1
    return order, issue, t - group + LATENCY


def zero_reads(program, loaded):
    """Mark the first read of every index whose input is beyond the loaded ones."""
    operations, permutation, _ = program
    pending = {i for i, j in enumerate(permutation) if j >= loaded}
    for op in operations:
        for k, i in enumerate(op["lanes"]):
            if i in pending:
                op["zero"][k] = True
        for k, i in enumerate(op["lanes"]):
            if i is not None and op["write"][k]:
                pending.discard(i)


# operation words

UNIT_PASS, UNIT_ROTATE, UNIT_HADAMARD = range(3)
POST_NONE, POST_H, POST_SH = range(3)

WORD_FIELDS = (
    # name, bits
    ("delay", 3),
    ("template", 4),
    ("clamp", 1),
    ("unit0_mode", 2), ("unit0_angle", 8), ("unit0_flip", 1), ("unit0_swap", 1),
    ("unit1_mode", 2), ("unit1_angle", 8), ("unit1_flip", 1), ("unit1_swap", 1),
    ("post0_mode", 2), ("post0_orient", 1),
    ("post1_mode", 2), ("post1_orient", 1),
    ("write", 4), ("final", 4), ("negate", 4), ("zero", 4),
    ("bank0", 3), ("entry0", 3), ("bank1", 3), ("entry1", 3),
    ("bank2", 3), ("entry2", 3), ("bank3", 3), ("entry3", 3),
)


def word_layout():
    layout = {}
    low = 0
    for name, bits in WORD_FIELDS:
        layout[name] = (low, bits)
        low += bits
    return layout, low


def encode(op, bank=None, entry=None, delay=0):
    fields = {"delay": delay, "template": op["template"], "clamp": int(op.get("clamp", False))}
    for r in (0, 1):
        mode = op["unit"][r]
        kind = {"pass": UNIT_PASS, "rot": UNIT_ROTATE, "had": UNIT_HADAMARD}[mode[0]]
        fields[f"unit{r}_mode"] = kind
        if kind == UNIT_ROTATE:
            fields[f"unit{r}_angle"] = mode[1] & 255
            fields[f"unit{r}_flip"] = mode[2]
            fields[f"unit{r}_swap"] = mode[3]
        elif kind == UNIT_HADAMARD:
            fields[f"unit{r}_swap"] = mode[1]
    for q in (0, 1):
        mode = op["post"][q]
        fields[f"post{q}_mode"] = {"none": POST_NONE, "h": POST_H, "sh": POST_SH}[mode[0]]
        if mode[0] != "none":
            fields[f"post{q}_orient"] = mode[1]
    for name in ("write", "final", "negate", "zero"):
        fields[name] = sum(1 << k for k in range(4) if op[name][k])
    for k, i in enumerate(op["lanes"]):
        if i is not None and bank is not None:
            fields[f"bank{k}"] = bank[i]
            fields[f"entry{k}"] = entry[i]
    layout, width = word_layout()
    word = 0
    for name, value in fields.items():
        low, bits = layout[name]
        assert 0 <= value < (1 << bits), (name, value)
        word |= value << low
    return word


# tables for the engine

PROGRAM_ORDER = ("dct8", "dct16", "dct32", "dct64", "av1_adst8", "av1_adst16",
                 "vp9_adst8", "vp9_adst16", "dct4", "adst4", "identity4", "identity16", "h264_8")
STREAM_ORDER = ("pass", "dct4", "adst4", "hevc_dct4", "h264_4", "wht", "scale", "rect")
MULTIPLIER_RANGE = range(9, 17)


def build_tables():
    programs = kernel_programs()
    words = []
    table = []
    layout, width = word_layout()
    delay_low, delay_bits = layout["delay"]
    for name in PROGRAM_ORDER:
        program = programs[name]
        operations, permutation, output = program
        size = len(permutation)
        loaded = min(size, 32)
        zero_reads(program, loaded)
        bank, entry = place(program, loaded)
        group = group_size(size)
        order, issue, span = schedule(operations, group)
        base = len(words)
        previous = None
        for n in order:
            delay = 0 if previous is None else issue[n] - issue[previous] - group
            while delay > (1 << delay_bits) - 1:
                words.append(encode(general_operation(), delay=(1 << delay_bits) - 1))
                delay -= (1 << delay_bits) - 1 + group
                delay = max(delay, 0)
            words.append(encode(operations[n], bank, entry, delay))
            previous = n
        inverse = {j: i for i, j in enumerate(permutation)}
        load = [(bank[inverse[j]], entry[inverse[j]]) for j in range(loaded)]
        drain = [(bank[i], entry[i]) for i, _ in output]
        table.append({"name": name, "base": base, "count": len(words) - base, "size": size,
                      "group": group, "span": span, "load": load, "drain": drain})
    streams = []
    for name in STREAM_ORDER:
        make, lanes_in, lanes_out = FOUR_POINT[name]
        op = make()
        op["write"] = [True] * 4
        op["final"] = [True] * 4
        streams.append({"name": name, "word": encode(op), "lanes_in": lanes_in, "lanes_out": lanes_out})
    mac = {}
    for multipliers in MULTIPLIER_RANGE:
        units = multipliers // 2
        for n in (8, 16, 32):
            rounds, used, placement = mac_layout(n, units)
            mac[(units, n)] = (rounds, used, placement)
    return words, table, streams, mac


def sv_signed(value, bits):
    return f"-{bits}'sd{-value}" if value < 0 else f"{bits}'sd{value}"


def emit(path):
    words, table, streams, mac = build_tables()
    layout, width = word_layout()
    lines = []
    add = lines.append
    add(f"// generated by scripts/gen_txfm_program.py; do not edit")
    add("package txfm_program_pkg;")
    add("")
    add(f"  localparam int WORD_BITS = {width};")
    add(f"  localparam int ISSUE_LATENCY = {LATENCY};")
    for name, (low, bits) in layout.items():
        add(f"  localparam int F_{name.upper()}_LOW = {low};")
        add(f"  localparam int F_{name.upper()}_BITS = {bits};")
    add("")
    for n, name in enumerate(TEMPLATE_NAMES):
        add(f"  localparam logic [3:0] T_{name} = 4'd{n};")
    add("  localparam logic [1:0] UNIT_PASS = 2'd0;")
    add("  localparam logic [1:0] UNIT_ROTATE = 2'd1;")
    add("  localparam logic [1:0] UNIT_HADAMARD = 2'd2;")
    add("  localparam logic [1:0] POST_NONE = 2'd0;")
    add("  localparam logic [1:0] POST_H = 2'd1;")
    add("  localparam logic [1:0] POST_SH = 2'd2;")
    add("")
    add("  // four-point sines: VP9, AV1 and the HEVC DST-VII")
    for codec, label in ((VP9, "VP9"), (AV1, "AV1"), (HEVC, "HEVC")):
        for k, value in enumerate(ADST4_SINES[codec]):
            add(f"  localparam logic signed [15:0] {label}_SINE{k + 1} = 16'sd{value};")
    add("")
    add(f"  localparam int PROGRAMS = {len(table)};")
    for n, entry in enumerate(table):
        add(f"  localparam logic [3:0] P_{entry['name'].upper()} = 4'd{n};")
    add(f"  localparam int PROGRAM_WORDS = {len(words)};")
    add("")
    add("  // program table: first word, word count, vectors a group")
    add("  function automatic logic [7:0] program_base(input logic [3:0] program_id);")
    add("    case (program_id)")
    for n, entry in enumerate(table):
        add(f"      4'd{n}: program_base = 8'd{entry['base']};")
    add("      default: program_base = 8'd0;")
    add("    endcase")
    add("  endfunction")
    add("")
    add("  function automatic logic [7:0] program_count(input logic [3:0] program_id);")
    add("    case (program_id)")
    for n, entry in enumerate(table):
        add(f"      4'd{n}: program_count = 8'd{entry['count']};")
    add("      default: program_count = 8'd0;")
    add("    endcase")
    add("  endfunction")
    add("")
    add(f"  function automatic logic [{width - 1}:0] program_word(input logic [7:0] address);")
    add("    case (address)")
    for n, word in enumerate(words):
        add(f"      8'd{n}: program_word = {width}'h{word:x};")
    add(f"      default: program_word = '0;")
    add("    endcase")
    add("  endfunction")
    add("")
    add("  // bank and entry of the four inputs and of the four outputs of a beat,")
    add("  // lane 0 in the low bits, entry counted within the vector")
    for kind in ("load", "drain"):
        add(f"  function automatic logic [23:0] {kind}_locations(input logic [3:0] program_id, input logic [3:0] beat);")
        add(f"    {kind}_locations = '0;")
        add("    case (program_id)")
        for n, entry in enumerate(table):
            add(f"      4'd{n}: begin")
            add("        case (beat)")
            locations = entry[kind]
            for b in range(len(locations) // 4):
                value = 0
                for l in range(4):
                    bank, slot = locations[4 * b + l]
                    value |= ((bank << 3) | slot) << (6 * l)
                add(f"          4'd{b}: {kind}_locations = 24'h{value:06x};")
            add(f"          default: {kind}_locations = '0;")
            add("        endcase")
            add("      end")
        add(f"      default: {kind}_locations = '0;")
        add("    endcase")
        add("  endfunction")
        add("")
    add("  // four-point operations of the streaming passes: word, operand of each lane,")
    add("  // lane of each output")
    for n, entry in enumerate(streams):
        add(f"  localparam logic [2:0] S_{entry['name'].upper()} = 3'd{n};")
    add(f"  function automatic logic [{width - 1}:0] stream_word(input logic [2:0] kind);")
    add("    case (kind)")
    for n, entry in enumerate(streams):
        add(f"      3'd{n}: stream_word = {width}'h{entry['word']:x};")
    add("      default: stream_word = '0;")
    add("    endcase")
    add("  endfunction")
    add("")
    for kind in ("lanes_in", "lanes_out"):
        add(f"  function automatic logic [7:0] stream_{kind}(input logic [2:0] kind);")
        add("    case (kind)")
        for n, entry in enumerate(streams):
            value = sum(lane << (2 * k) for k, lane in enumerate(entry[kind]))
            add(f"      3'd{n}: stream_{kind} = 8'h{value:02x};")
        add(f"      default: stream_{kind} = 8'he4;")
        add("    endcase")
        add("  endfunction")
        add("")
    add("  // cosine tables, AV1 7.13.2.1 (12 bits) and VP9 8.7.1.1 (14 bits), one quadrant")
    add("  function automatic logic [15:0] cosine_magnitude(input logic vp9, input logic [6:0] index);")
    add("    case ({vp9, index})")
    for i, value in enumerate(AV1_COS128):
        add(f"      8'd{i}: cosine_magnitude = 16'd{value};")
    for i, value in enumerate(VP9_COS64):
        add(f"      8'd{128 + 2 * i}: cosine_magnitude = 16'd{value};")
    add("      default: cosine_magnitude = '0;")
    add("    endcase")
    add("  endfunction")
    add("")
    emit_mac(add, mac)
    add("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return words, table, streams, mac


def emit_mac(add, mac):
    add("  // HEVC sums of products: rounds a vector, the job of each round and D2U,")
    add("  // the output area and slot of each E job, and the coefficients of each")
    add("  // cycle of a vector and D2U")
    add("  function automatic logic [3:0] mac_rounds(input int units, input logic [1:0] size);")
    add("    mac_rounds = '0;")
    for (units, n), (rounds, used, placement) in sorted(mac.items()):
        code = log2(n) - 3
        add(f"    if (units == {units} && size == 2'd{code}) mac_rounds = 4'd{len(rounds)};")
    add("  endfunction")
    add("")
    add("  function automatic logic [3:0] mac_units(input int units, input logic [1:0] size);")
    add("    mac_units = '0;")
    for (units, n), (rounds, used, placement) in sorted(mac.items()):
        code = log2(n) - 3
        add(f"    if (units == {units} && size == 2'd{code}) mac_units = 4'd{used};")
    add("  endfunction")
    add("")
    add("  // {valid, E job, k}")
    add("  function automatic logic [5:0] mac_job(input int units, input logic [1:0] size,")
    add("                                         input logic [2:0] round, input logic [2:0] unit);")
    add("    mac_job = '0;")
    for (units, n), (rounds, used, placement) in sorted(mac.items()):
        code = log2(n) - 3
        cases = []
        for r, row in enumerate(rounds):
            for j, job in enumerate(row):
                if job:
                    value = 32 | (16 if job[0] == "E" else 0) | job[1]
                    cases.append((r, j, value))
        add(f"    if (units == {units} && size == 2'd{code}) begin")
        add("      case ({round, unit})")
        for r, j, value in cases:
            add(f"        {{3'd{r}, 3'd{j}}}: mac_job = 6'd{value};")
        add("        default: mac_job = '0;")
        add("      endcase")
        add("    end")
    add("  endfunction")
    add("")
    add("  // {area, slot}")
    add("  function automatic logic [2:0] mac_place(input int units, input logic [1:0] size, input logic [2:0] k);")
    add("    mac_place = '0;")
    for (units, n), (rounds, used, placement) in sorted(mac.items()):
        code = log2(n) - 3
        add(f"    if (units == {units} && size == 2'd{code}) begin")
        add("      case (k)")
        for k, (area, slot) in sorted(placement.items()):
            add(f"        3'd{k}: mac_place = {{1'b{area}, 2'd{slot}}};")
        add("        default: mac_place = '0;")
        add("      endcase")
        add("    end")
    add("  endfunction")
    add("")
    add("  // {c0, c1} of a D2U at a cycle of the vector")
    add("  function automatic logic [15:0] mac_coefficients(input int units, input logic [1:0] size,")
    add("                                                   input logic [5:0] cycle, input logic [2:0] unit);")
    add("    mac_coefficients = '0;")
    for (units, n), (rounds, used, placement) in sorted(mac.items()):
        code = log2(n) - 3
        q = n // 4
        total = len(rounds) * q
        add(f"    if (units == {units} && size == 2'd{code}) begin")
        add("      case ({cycle, unit})")
        for u in range(total):
            for j in range(used):
                r = (u - j) // q
                if r < 0:
                    r = len(rounds) - 1
                job = rounds[r][j]
                if job is None:
                    continue
                c0, c1 = mac_constants(n, job, u % q)
                value = ((c0 & 255) << 8) | (c1 & 255)
                add(f"        {{6'd{u}, 3'd{j}}}: mac_coefficients = 16'h{value:04x};")
        add("        default: mac_coefficients = '0;")
        add("      endcase")
        add("    end")
    add("  endfunction")
    add("")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "rtl",
                                                         "txfm_program_pkg.sv"))
    args = parser.parse_args()
    words, table, streams, mac = emit(args.output)
    for entry in table:
        print(f"{entry['name']:12s} words {entry['count']:3d} vectors a group {entry['group']} "
              f"cycles a group {entry['span']}")
    print(f"{len(words)} words of {word_layout()[1]} bits")


if __name__ == "__main__":
    main()
