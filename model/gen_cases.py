#!/usr/bin/env python3
"""Writes the block's test vectors (NAME.coef.hex, NAME.res.hex, NAME.units.hex)."""

import argparse
import os
import random
import sys
import zlib
from functools import partial

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from itx_model import single_rounding  # noqa: E402
from itx_model.arith import Events  # noqa: E402
from itx_model.conformant import conformant_block, is_conformant  # noqa: E402
from itx_model.stream import (  # noqa: E402
    coef_beat, full_beats, run_stream, run_stream_detail, sideband, unit_beats,
)
from itx_model.transform import (  # noqa: E402
    ADST, AV1, CODEC_NAMES, DCT, FLIPADST, H264, HEVC, IDENTITY, KERNEL_NAMES, VP9, WHT,
    Params, make_params, pass_vectors, pass1_inputs, transform_unit,
)

SQUARES = (4, 8, 16, 32, 64)
AV1_SHAPES = tuple((w, h) for w in SQUARES for h in SQUARES
                   if max(w, h) // min(w, h) <= 4)
BEAT_BUDGET = 60000


class Case:
    """One vector file set: its beats, and what the bench must see besides residuals."""

    def __init__(self, name, description, conformant=True):
        self.name = name
        self.description = description
        self.conformant = conformant
        self.beats = []

    def add(self, beats):
        self.beats.extend(beats)


def rng_for(name):
    return random.Random(zlib.crc32(name.encode()))


def empty_block(params):
    return [[0] * params.width for _ in range(params.height)]


def legal_pairs(codec, width, height):
    pairs = []
    for row in range(5):
        for col in range(5):
            params = make_params(codec, width, height, row, col)
            if params.legal:
                pairs.append((row, col))
    return pairs


def slowest_pair(codec, width, height):
    """ADST where the length allows it (DST-VII for HEVC at 4x4 only), else DCT."""
    if codec == HEVC:
        return DCT, DCT
    row = ADST if width <= 16 else DCT
    col = ADST if height <= 16 else DCT
    return row, col


def random_unit(rng, params, early=False, last_flag=True):
    """Beats of one conformant unit, optionally ended early by its last flag."""
    block = conformant_block(params, rng)
    total = full_beats(params)
    count = total
    if early and total > 1:
        count = rng.randint(1, total - 1)
        cw = params.coded_width
        for index in range(count, total):
            row, col = divmod(4 * index, cw)
            block[row][col:col + 4] = [0, 0, 0, 0]
        assert is_conformant(params, block)
    return unit_beats(params, block, beat_count=count, last_flag=last_flag)


# case sets

def workload():
    case = Case("workload", "back-to-back units, three of each size with its slowest kernel pair")
    rng = rng_for(case.name)
    sizes = [(AV1, w, h) for (w, h) in AV1_SHAPES]
    sizes += [(HEVC, n, n) for n in (4, 8, 16, 32)]
    sizes += [(VP9, n, n) for n in (4, 8, 16, 32)]
    for codec, width, height in sizes:
        row, col = slowest_pair(codec, width, height)
        params = make_params(codec, width, height, row, col, 10)
        for _ in range(3):
            case.add(random_unit(rng, params))
    hevc_dst = make_params(HEVC, 4, 4, ADST, ADST, 10)
    for _ in range(3):
        case.add(random_unit(rng, hevc_dst))
    for _ in range(3):
        case.add(hevc_420_group(rng))
    return case


def hevc_420_group(rng):
    beats = []
    for size in (32, 16, 16):
        beats += random_unit(rng, make_params(HEVC, size, size, DCT, DCT, 10))
    return beats


DISPLAY_NAMES = {H264: "H.264", HEVC: "HEVC", VP9: "VP9", AV1: "AV1"}


def codec_set(codec, name, shapes):
    case = Case(name, f"every legal size and kernel pair of {DISPLAY_NAMES[codec]} at 8 and 10 bits")
    rng = rng_for(name)
    index = 0
    for width, height in shapes:
        for row, col in legal_pairs(codec, width, height):
            for bit_depth in (8, 10):
                params = make_params(codec, width, height, row, col, bit_depth)
                early = index % 3 == 1
                last_flag = early or index % 7 != 3
                case.add(random_unit(rng, params, early=early, last_flag=last_flag))
                index += 1
    return case


def unit4():
    case = Case("unit4", "one unit of every legal 4x4 kernel pair of every codec")
    rng = rng_for(case.name)
    for codec in (H264, HEVC, VP9, AV1):
        for row, col in legal_pairs(codec, 4, 4):
            case.add(random_unit(rng, make_params(codec, 4, 4, row, col, 10)))
    return case


def mixed420():
    case = Case("mixed420", "HEVC 4:2:0 sequence Y 32x32, Cb 16x16, Cr 16x16, four times")
    rng = rng_for(case.name)
    for _ in range(4):
        case.add(hevc_420_group(rng))
    return case


# 4:2:0 coding units of two luma sizes in turn, each luma unit followed by its Cb and Cr units
CODING_UNIT_PAIRS = (
    (HEVC, 32, 16), (HEVC, 32, 8), (HEVC, 16, 8),
    (VP9, 32, 16), (VP9, 32, 8),
    (AV1, 32, 16), (AV1, 32, 8), (AV1, 64, 16), (AV1, 64, 8),
)
CODING_UNIT_GROUPS = 4


def coding_unit(rng, codec, luma):
    beats = []
    for size in (luma, luma // 2, luma // 2):
        beats += random_unit(rng, make_params(codec, size, size, DCT, DCT, 10))
    return beats


def mixed_cu():
    case = Case("mixed_cu", "4:2:0 coding units of two sizes in turn, nine pairs, four groups each")
    rng = rng_for(case.name)
    for codec, large, small in CODING_UNIT_PAIRS:
        for _ in range(CODING_UNIT_GROUPS):
            case.add(coding_unit(rng, codec, large))
            case.add(coding_unit(rng, codec, small))
    return case


# directed cases

def single(params, entries):
    block = empty_block(params)
    for (row, col), value in entries.items():
        block[row][col] = value
    return block


def r1_av1_dct8():
    case = Case("r1_av1_dct8", "AV1 8x8 DCT_DCT, only coefficient 71 at row 0, column 3")
    params = make_params(AV1, 8, 8, DCT, DCT, 8)
    case.add(unit_beats(params, single(params, {(0, 3): 71})))
    return case


def r1_av1_adst8():
    case = Case("r1_av1_adst8", "AV1 8x8, ADST rows and DCT columns, only coefficient 0 = 1")
    params = make_params(AV1, 8, 8, ADST, DCT, 8)
    case.add(unit_beats(params, single(params, {(0, 0): 1})))
    return case


# units found by find_rounding_vectors.py, (codec, kernel, length, (row, column), value)
ROUNDING_UNITS = (
    (VP9, DCT, 4, (1, 1), 10),
    (VP9, DCT, 8, (1, 1), 16),
    (VP9, DCT, 16, (1, 1), 32),
    (VP9, DCT, 32, (1, 3), 31),
    (VP9, ADST, 4, (0, 0), -10),
    (VP9, ADST, 8, (0, 3), -15),
    (VP9, ADST, 16, (0, 1), 31),
    (AV1, DCT, 4, (1, 1), 10),
    (AV1, DCT, 8, (1, 1), 15),
    (AV1, DCT, 16, (3, 1), 26),
    (AV1, DCT, 32, (5, 1), 26),
    (AV1, DCT, 64, (5, 7), 25),
    (AV1, ADST, 4, (0, 0), -10),
    (AV1, ADST, 8, (1, 0), 13),
    (AV1, ADST, 16, (3, 0), 26),
    (AV1, FLIPADST, 4, (0, 0), -10),
    (AV1, FLIPADST, 8, (1, 0), 13),
    (AV1, FLIPADST, 16, (3, 0), 26),
)


def rounding_case_name(codec, kernel, length):
    return f"r1_{CODEC_NAMES[codec]}_{KERNEL_NAMES[kernel]}{length}_port"


def rounding_case(codec, kernel, length, place, value):
    kernel_name = KERNEL_NAMES[kernel].upper()
    row, column = place
    case = Case(rounding_case_name(codec, kernel, length),
                f"{DISPLAY_NAMES[codec]} {length}x{length} {kernel_name}_{kernel_name}, "
                f"only coefficient {value} at row {row}, column {column}")
    params = make_params(codec, length, length, kernel, kernel, 8)
    block = single(params, {place: value})
    assert transform_unit(params, block) != single_rounding.transform_unit(params, block)
    case.add(unit_beats(params, block))
    return case


def r3_h264_dc():
    case = Case("r3_h264_dc", "H.264 10-bit 4x4, DC 40,000, residual 625 everywhere")
    params = make_params(H264, 4, 4, DCT, DCT, 10)
    block = single(params, {(0, 0): 40000})
    assert all(value == 625 for row in transform_unit(params, block) for value in row)
    case.add(unit_beats(params, block))
    return case


def vp9_flat_dc(level):
    params = make_params(VP9, 32, 32, DCT, DCT, 10)
    for dc in range(level * 128 - 200, level * 128 + 200):
        residual = transform_unit(params, single(params, {(0, 0): dc}))
        if all(value == level for row in residual for value in row):
            return params, dc
    raise RuntimeError("no flat DC found")


def r3_vp9_flat():
    case = Case("r3_vp9_flat", "VP9 10-bit 32x32 with a flat residual of 400")
    params, dc = vp9_flat_dc(400)
    block = single(params, {(0, 0): dc})
    first_pass = pass_vectors(params, 1, pass1_inputs(params, block))[0][0]
    assert 36000 < first_pass < 36400 and first_pass > 32767
    case.add(unit_beats(params, block))
    return case


def nonzero_block(params, rng):
    block = conformant_block(params, rng, amplitude_fraction=0.4)
    for row in range(params.coded_height):
        for col in range(params.coded_width):
            if block[row][col] == 0:
                block[row][col] = rng.choice((-1, 1))
    assert is_conformant(params, block)
    return block


def r9_early_end():
    case = Case("r9_early_end", "AV1 32x32 ending on beat 11 after a full nonzero unit of the same size")
    rng = rng_for(case.name)
    params = make_params(AV1, 32, 32, DCT, DCT, 10)
    case.add(unit_beats(params, nonzero_block(params, rng)))
    early = nonzero_block(params, rng)
    case.add(unit_beats(params, early, beat_count=11))
    return case


def r10_cut():
    case = Case("r10_cut", "AV1 32x32 cut at beat 50 without last flag, then a new unit", False)
    rng = rng_for(case.name)
    params = make_params(AV1, 32, 32, DCT, DCT, 10)
    case.add(unit_beats(params, conformant_block(params, rng), beat_count=50, last_flag=False))
    case.add(random_unit(rng, make_params(AV1, 16, 16, ADST, ADST, 10)))
    return case


def r10_stray():
    case = Case("r10_stray", "beats of an interrupted unit without first flag, then a new unit", False)
    rng = rng_for(case.name)
    params = make_params(HEVC, 32, 32, DCT, DCT, 10)
    beats = unit_beats(params, conformant_block(params, rng))
    case.add(beats[100:140])
    case.add(random_unit(rng, make_params(HEVC, 16, 16, DCT, DCT, 10)))
    return case


def sat12_hevc():
    case = Case("sat12_hevc", "HEVC 32x32 10-bit, two coefficients of 32,767, saturated residual", False)
    params = make_params(HEVC, 32, 32, DCT, DCT, 10)
    block = single(params, {(0, 0): 32767, (0, 1): 32767})
    events = Events()
    residual = transform_unit(params, block, events)
    assert events.fired() == ["sat12"] and residual[0][0] == 2047
    case.add(unit_beats(params, block))
    return case


def trunc_out():
    case = Case("trunc_out", "AV1 8x8 unit missing its last beat, then a new unit", False)
    rng = rng_for(case.name)
    params = make_params(AV1, 8, 8, DCT, DCT, 8)
    case.add(unit_beats(params, nonzero_block(params, rng), beat_count=15, last_flag=False))
    case.add(random_unit(rng, make_params(AV1, 8, 8, ADST, DCT, 8)))
    return case


def raw_params(codec, size_w, size_h, row=DCT, col=DCT, bit_depth=8):
    return Params(codec, size_w, size_h, row, col, 1 if bit_depth == 10 else 0)


def illegal():
    case = Case("illegal", "illegal units between legal ones, stray beats and truncated units", False)
    rng = rng_for(case.name)

    def legal_unit(codec, width, height, row=DCT, col=DCT, bit_depth=8):
        case.add(random_unit(rng, make_params(codec, width, height, row, col, bit_depth)))

    def junk(params, count=None, last_flag=True):
        block = empty_block(params)
        for row in range(params.coded_height):
            for col in range(params.coded_width):
                block[row][col] = rng.randint(-300, 300)
        case.add(unit_beats(params, block, beat_count=count, last_flag=last_flag))

    legal_unit(AV1, 8, 8)

    # size codes 5 to 7 count as 4x4
    junk(raw_params(AV1, 5, 0))
    junk(raw_params(VP9, 0, 7), count=1)
    junk(raw_params(HEVC, 6, 6), count=4, last_flag=False)
    legal_unit(HEVC, 4, 4)
    params = raw_params(AV1, 7, 1)
    block = [[rng.randint(-99, 99) for _ in range(4)] for _ in range(4)]
    beats = [coef_beat(block[index % 4], sideband(params, index == 0, False)) for index in range(6)]
    case.add(beats)
    legal_unit(VP9, 4, 4, ADST, DCT)

    # kernel codes 5 to 7
    junk(make_params(AV1, 8, 8, 5, DCT))
    junk(make_params(VP9, 4, 4, DCT, 7))
    junk(make_params(HEVC, 4, 4, 6, 6))

    # shapes outside each codec's table
    junk(make_params(H264, 16, 16))
    junk(make_params(H264, 8, 4))
    junk(make_params(HEVC, 64, 64), count=20)
    junk(make_params(HEVC, 8, 16))
    junk(make_params(VP9, 64, 64), count=9)
    junk(make_params(VP9, 4, 8))
    junk(make_params(AV1, 4, 32))
    junk(make_params(AV1, 64, 8))
    legal_unit(AV1, 16, 64)

    # kernels not legal at that size
    junk(make_params(H264, 4, 4, ADST, ADST))
    junk(make_params(H264, 8, 8, IDENTITY, IDENTITY))
    junk(make_params(HEVC, 8, 8, ADST, ADST))
    junk(make_params(HEVC, 4, 4, DCT, ADST))
    junk(make_params(HEVC, 4, 4, IDENTITY, DCT))
    junk(make_params(HEVC, 4, 4, FLIPADST, FLIPADST))
    junk(make_params(VP9, 32, 32, ADST, DCT), count=30)
    junk(make_params(VP9, 8, 8, FLIPADST, DCT))
    junk(make_params(VP9, 4, 4, IDENTITY, IDENTITY))
    junk(make_params(AV1, 32, 32, ADST, DCT), count=12)
    junk(make_params(AV1, 64, 64, IDENTITY, IDENTITY), count=5)
    junk(make_params(AV1, 16, 64, DCT, IDENTITY), count=7)
    junk(make_params(AV1, 32, 8, FLIPADST, DCT))
    legal_unit(AV1, 4, 4, WHT, WHT)

    # WHT mixed with other kernels or at other sizes and codecs
    junk(make_params(VP9, 4, 4, WHT, DCT))
    junk(make_params(AV1, 4, 4, DCT, WHT))
    junk(make_params(AV1, 8, 8, WHT, WHT))
    junk(make_params(H264, 4, 4, WHT, WHT))
    junk(make_params(HEVC, 4, 4, WHT, WHT))
    legal_unit(VP9, 4, 4, WHT, WHT)

    # stray beats between units, truncated units
    beats = unit_beats(make_params(AV1, 8, 8), conformant_block(make_params(AV1, 8, 8), rng))
    case.add(beats[5:8])
    legal_unit(AV1, 16, 8, ADST, FLIPADST, 10)
    params = make_params(AV1, 16, 16, DCT, DCT, 10)
    case.add(unit_beats(params, conformant_block(params, rng), beat_count=10, last_flag=False))
    params = make_params(HEVC, 64, 64)
    junk(params, count=3, last_flag=False)
    legal_unit(HEVC, 8, 8, IDENTITY, IDENTITY, 10)

    # only the first beat's parameters count
    params = make_params(AV1, 16, 4, ADST, DCT, 10)
    case.add(unit_beats(params, conformant_block(params, rng),
                        later_sideband=raw_params(HEVC, 7, 7, 5, 6, 8)))
    legal_unit(H264, 8, 8, DCT, DCT, 10)

    # 8-bit AV1 rectangular rows take inputs beyond 16 bits before the scale and the row clamp
    params = make_params(AV1, 8, 16, IDENTITY, DCT, 8)
    case.add(unit_beats(params, single(params, {(0, 0): 40000, (0, 5): -45000})))

    # a rows-first unit and an HEVC unit, which the bench also sends back to back
    legal_unit(AV1, 32, 32, DCT, DCT, 10)
    legal_unit(HEVC, 16, 16, DCT, DCT, 10)
    return case


# output

def write_hex(path, values, digits):
    with open(path, "w") as stream:
        stream.write(f"{len(values):x}\n")
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def finish(case, directory):
    units, errors, still_open = run_stream_detail(case.beats)
    assert still_open is None, f"{case.name} ends inside a unit"
    output, words, errors = run_stream(case.beats)
    if case.conformant:
        assert errors == 0, f"{case.name} sets ERROR {errors}"
        for unit in units:
            assert not unit.events.fired(), f"{case.name}: {unit.params} fired {unit.events.fired()}"
    write_hex(os.path.join(directory, f"{case.name}.coef.hex"), case.beats, 24)
    write_hex(os.path.join(directory, f"{case.name}.res.hex"), output, 16)
    write_hex(os.path.join(directory, f"{case.name}.units.hex"), words, 8)
    return {
        "name": case.name,
        "description": case.description,
        "coef": len(case.beats),
        "res": len(output),
        "units": len(words),
        "error": errors,
        "illegal": sum(1 for unit in units if not unit.params.legal),
        "truncated": sum(1 for unit in units if unit.truncated),
    }


CASES = (
    workload,
    lambda: codec_set(H264, "h264", ((4, 4), (8, 8))),
    lambda: codec_set(HEVC, "hevc", tuple((n, n) for n in (4, 8, 16, 32))),
    lambda: codec_set(VP9, "vp9", tuple((n, n) for n in (4, 8, 16, 32))),
    lambda: codec_set(AV1, "av1", AV1_SHAPES),
    r1_av1_dct8,
    r1_av1_adst8,
    *(partial(rounding_case, *unit) for unit in ROUNDING_UNITS),
    r3_h264_dc,
    r3_vp9_flat,
    r9_early_end,
    r10_cut,
    r10_stray,
    sat12_hevc,
    trunc_out,
    illegal,
    unit4,
    mixed420,
    mixed_cu,
)

README_HEAD = """\
Test vectors
============

The files in this folder are written by ``model/gen_cases.py`` from the
Python reference model in ``model/itx_model``.  They are rebuilt with::

    python3 model/gen_cases.py --out tests/cases

The generator uses fixed seeds, so a rebuild gives the same files.  Each
case has three files.  ``NAME.coef.hex`` holds the coefficient beats in the
order they are sent, ``NAME.res.hex`` the exact residual beats expected in
the order they leave the block, and ``NAME.units.hex`` one word a unit
(the sideband of its first beat), in start order.  The first line of each
file is its entry count in hexadecimal.

Coefficient blocks of ordinary units come from random smooth residual blocks
taken back through the transpose of each kernel and rounded.  The generator
checks that none of them reaches an intermediate clamp or a saturation of
the model, so only the directed cases below exercise those limits.  About
one unit in three of the codec sets ends early with its last flag, and
about one in seven ends after its full coded region without a last flag.

Each ``r1_*_port`` case is one unit of one VP9 or AV1 kernel in both
directions with a single coefficient, found by
``model/find_rounding_vectors.py``.  Its residuals differ from those of the
same kernel with one rounding per pass, so the testbench tells the two
apart.  ``r1_av1_dct8`` has the same property.  ``r1_av1_adst8`` differs
only in the values between the passes and gives the same residuals either
way.

The ERROR column is the value of the ERROR register (STRAY = 1,
TRUNCATED = 2, ILLEGAL = 4) expected after the case, starting from zero.

"""


def readme(summaries):
    header = ("Case", "Content", "Coef beats", "Res beats", "Units", "Illegal", "Truncated", "ERROR")
    rows = [(s["name"], s["description"], str(s["coef"]), str(s["res"]), str(s["units"]),
             str(s["illegal"]), str(s["truncated"]), str(s["error"])) for s in summaries]
    total = ("total", "", str(sum(s["coef"] for s in summaries)),
             str(sum(s["res"] for s in summaries)), str(sum(s["units"] for s in summaries)),
             "", "", "")
    rows.append(total)
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return README_HEAD + "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    summaries = [finish(make(), args.out) for make in CASES]
    total = sum(summary["coef"] for summary in summaries)
    if total > BEAT_BUDGET:
        raise SystemExit(f"cases hold {total} input beats, more than {BEAT_BUDGET}")
    with open(os.path.join(args.out, "README.rst"), "w") as stream:
        stream.write(readme(summaries))
    for summary in summaries:
        print(f"{summary['name']:22s} coef {summary['coef']:6d} res {summary['res']:6d} "
              f"units {summary['units']:4d} error {summary['error']}")
    print(f"total input beats {total}")


if __name__ == "__main__":
    main()
