"""Realistic coefficient blocks for the test vectors.

A random residual block is taken back through the transpose of each 1-D
kernel, scaled by the inverse of the 2-D gain, and rounded.  Only integer
model arithmetic and the four basic operations are used, so the blocks are
the same on every machine.
"""

from functools import lru_cache

from . import kernels
from .arith import Events
from .transform import (
    ADST, AV1_COL_SHIFT, AV1_ROW_SHIFT, CODED_LIMIT, DCT, FLIPADST, H264, HEVC,
    IDENTITY, VP9, WHT, transform_unit,
)

_IMPULSE = 1 << 20


def _one_dimensional(codec, kernel, length, horizontal):
    if kernel == WHT:
        return lambda x: kernels.walsh_hadamard4(x, 2 if horizontal else 0)
    if codec == H264:
        return kernels.h264_idct4 if length == 4 else kernels.h264_idct8
    if codec == HEVC:
        if kernel == IDENTITY:
            return list
        return kernels.hevc_idst4 if kernel == ADST else kernels.hevc_idct
    if codec == VP9:
        return kernels.vp9_iadst if kernel == ADST else kernels.vp9_idct
    return {DCT: kernels.av1_idct, ADST: kernels.av1_iadst,
            FLIPADST: kernels.av1_iflipadst, IDENTITY: kernels.av1_iidentity}[kernel]


@lru_cache(maxsize=None)
def _pseudo_inverse(codec, kernel, length, horizontal):
    """F with F @ M close to identity, for a kernel M with orthogonal columns."""
    function = _one_dimensional(codec, kernel, length, horizontal)
    columns = []
    for k in range(length):
        x = [0] * length
        x[k] = _IMPULSE
        columns.append([value / _IMPULSE for value in function(x)])
    inverse = []
    for column in columns:
        energy = sum(value * value for value in column)
        inverse.append([value / energy for value in column])
    return tuple(tuple(row) for row in inverse)


def _gain(params):
    width, height = params.width, params.height
    if params.kernel_row == WHT:
        return 1.0
    if params.codec == H264:
        return 1 / 64
    if params.codec == HEVC:
        bd_shift = 20 - params.bit_depth
        if params.kernel_row == IDENTITY:
            return 2.0 ** (5 + width.bit_length() - 1 - bd_shift)
        return 2.0 ** (-7 - bd_shift)
    if params.codec == VP9:
        return 2.0 ** -min(6, width.bit_length() + 1)
    gain = 2.0 ** -(AV1_ROW_SHIFT[(width, height)] + AV1_COL_SHIFT)
    if abs(width.bit_length() - height.bit_length()) == 1:
        gain *= 2896 / 4096
    return gain


def forward(params, residual):
    """Coefficient block (H rows of W, zero outside the coded region)."""
    width, height = params.width, params.height
    row_inverse = _pseudo_inverse(params.codec, params.kernel_row, width, True)
    col_inverse = _pseudo_inverse(params.codec, params.kernel_col, height, False)
    coded_w, coded_h = min(width, CODED_LIMIT), min(height, CODED_LIMIT)
    scale = 1 / _gain(params)

    # rows: T[r][k] = sum over c of F_row[k][c] * R[r][c]
    partial = [[sum(f * value for f, value in zip(row_inverse[k], residual[r]))
                for k in range(coded_w)] for r in range(height)]

    block = [[0] * width for _ in range(height)]
    for k in range(coded_h):
        weights = col_inverse[k]
        for c in range(coded_w):
            total = 0.0
            for r in range(height):
                total += weights[r] * partial[r][c]
            block[k][c] = _round_half_away(total * scale)
    return block


def _round_half_away(value):
    magnitude = int(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def smooth_residual(rng, width, height, amplitude, noise=0.3):
    """Bilinear field through a random 3x3 grid, plus uniform noise."""
    grid = [[rng.uniform(-1, 1) for _ in range(3)] for _ in range(3)]
    residual = []
    for r in range(height):
        y = 2 * r / max(height - 1, 1)
        row_index = min(int(y), 1)
        fy = y - row_index
        row = []
        for c in range(width):
            x = 2 * c / max(width - 1, 1)
            col_index = min(int(x), 1)
            fx = x - col_index
            top = grid[row_index][col_index] * (1 - fx) + grid[row_index][col_index + 1] * fx
            bottom = grid[row_index + 1][col_index] * (1 - fx) + grid[row_index + 1][col_index + 1] * fx
            value = (1 - noise) * (top * (1 - fy) + bottom * fy) + noise * rng.uniform(-1, 1)
            row.append(value * amplitude)
        residual.append(row)
    return residual


def conformant_block(params, rng, amplitude_fraction=None, attempts=12):
    """A coefficient block whose transform reaches no clamp or saturation."""
    limit = (1 << params.bit_depth) - 1
    fraction = amplitude_fraction if amplitude_fraction is not None else rng.uniform(0.05, 0.7)
    for _ in range(attempts):
        residual = smooth_residual(rng, params.width, params.height, fraction * limit)
        block = forward(params, residual)
        events = Events()
        transform_unit(params, block, events)
        if not events.fired():
            return block
        fraction *= 0.5
    raise RuntimeError(f"no conformant block found for {params}")


def is_conformant(params, block):
    events = Events()
    transform_unit(params, block, events)
    return not events.fired()
