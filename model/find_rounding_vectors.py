#!/usr/bin/env python3
"""Finds the units of the r1 rounding cases in gen_cases.py.

For every VP9 and AV1 kernel that rounds inside its stages, the search looks
for a square unit of that kernel in both directions with one nonzero
coefficient whose residuals differ between the staged rounding of the model
and one rounding per pass.  Candidates are taken in order of magnitude, then
of distance from DC.  The ROUNDING_UNITS table of gen_cases.py was written
from the output of this script.
"""

import argparse
import os
import sys
from functools import lru_cache

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from itx_model import single_rounding, transform  # noqa: E402
from itx_model.arith import Events  # noqa: E402
from itx_model.transform import (  # noqa: E402
    ADST, AV1, DCT, FLIPADST, KERNEL_NAMES, VP9, make_params,
)

STAGED_KERNELS = (
    [(VP9, DCT, length) for length in (4, 8, 16, 32)]
    + [(VP9, ADST, length) for length in (4, 8, 16)]
    + [(AV1, DCT, length) for length in (4, 8, 16, 32, 64)]
    + [(AV1, kernel, length) for kernel in (ADST, FLIPADST) for length in (4, 8, 16)]
)

CODEC_NAMES = {VP9: "VP9", AV1: "AV1"}


def unit_params(codec, kernel, length, bit_depth=8):
    return make_params(codec, length, length, kernel, kernel, bit_depth)


def block_of(params, entries):
    block = [[0] * params.width for _ in range(params.height)]
    for (row, column), value in entries:
        block[row][column] = value
    return block


def port_differs(params, entries):
    """Both residual blocks, and whether they differ, for a staged run that reaches no clamp."""
    block = block_of(params, entries)
    events = Events()
    staged = transform.transform_unit(params, block, events)
    single = single_rounding.transform_unit(params, block)
    return staged, single, staged != single and not events.fired()


class Search:
    """Single-coefficient search with the two passes of the unit run separately.

    A coefficient at (row, column) gives one nonzero first-pass row, so every
    second-pass column holds one nonzero value at position row.  Those
    columns are cached by (row, value).
    """

    def __init__(self, params):
        self.params = params
        self.coded = params.coded_width
        self.staged_column = lru_cache(maxsize=None)(self._staged_column)
        self.single_column = lru_cache(maxsize=None)(self._single_column)

    def _impulse(self, position, value):
        vector = [0] * self.coded
        vector[position] = value
        return vector

    def _staged_column(self, row, value):
        return transform.pass_vector(self.params, 2, self._impulse(row, value))

    def _single_column(self, row, value):
        return single_rounding.pass_vector(self.params, 2, self._impulse(row, value))

    def differs(self, row, column, value):
        staged = transform.pass_vector(self.params, 1, self._impulse(column, value))
        single = single_rounding.pass_vector(self.params, 1, self._impulse(column, value))
        return any(self.staged_column(row, a) != self.single_column(row, b)
                   for a, b in zip(staged, single))

    def first(self, magnitude_limit):
        positions = sorted(((row, column) for row in range(self.coded) for column in range(self.coded)),
                           key=lambda place: (place[0] + place[1], place[0]))
        for magnitude in range(1, magnitude_limit + 1):
            for row, column in positions:
                for value in (magnitude, -magnitude):
                    if not self.differs(row, column, value):
                        continue
                    entries = (((row, column), value),)
                    if port_differs(self.params, entries)[2]:
                        return entries
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=4096, help="largest coefficient magnitude tried")
    args = parser.parse_args()

    for codec, kernel, length in STAGED_KERNELS:
        params = unit_params(codec, kernel, length)
        legal_limit = (1 << (params.bit_depth + 7)) - 1
        limit = min(args.limit, legal_limit)
        entries = Search(params).first(limit)
        codec_name, kernel_name = CODEC_NAMES[codec], KERNEL_NAMES[kernel].upper()
        if entries is None:
            print(f"    # {codec_name} {kernel_name} {length}: none up to magnitude {limit}", flush=True)
            continue
        (place, value), = entries
        print(f"    ({codec_name}, {kernel_name}, {length}, {place}, {value}),", flush=True)


if __name__ == "__main__":
    main()
