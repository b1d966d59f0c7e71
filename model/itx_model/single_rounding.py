"""VP9 and AV1 units with one rounding per pass.

The kernels run with exact rational products, and each pass rounds once at
its end, after the pass shift, as H.264 and HEVC do.  This is the arithmetic
that the design must not use.  It serves only to find vectors that tell it
from the staged rounding of the standards, and never gives expected residuals.
"""

import math
from fractions import Fraction

from . import kernels
from .arith import saturate, saturate_all
from .transform import (
    ADST, AV1, AV1_COL_SHIFT, AV1_ROW_SHIFT, DCT, FLIPADST, INPUT_BITS, RESIDUAL_BITS,
    STORE_BITS_WIDE, VP9, pass1_inputs, pass2_inputs, pass_geometry, pass_kernel,
    residual_from_pass2,
)

HALF = Fraction(1, 2)


def exact(value, shift):
    return Fraction(value, 1 << shift)


def round_once(value, shift=0):
    return math.floor(Fraction(value, 1 << shift) + HALF)


def _vp9_vector(params, pass_index, x):
    kernel = pass_kernel(params, pass_index)
    if kernel == ADST:
        y = kernels.vp9_iadst(x, exact)
    else:
        y = kernels.vp9_idct(x, exact)
    if pass_index == 1:
        return saturate_all([round_once(value) for value in y], STORE_BITS_WIDE)
    shift = min(6, len(x).bit_length() + 1)
    return [saturate(round_once(value, shift), RESIDUAL_BITS) for value in y]


_AV1_KERNELS = {DCT: kernels.av1_idct, ADST: kernels.av1_iadst, FLIPADST: kernels.av1_iflipadst}


def _av1_vector(params, pass_index, x):
    kernel = _AV1_KERNELS[pass_kernel(params, pass_index)]
    width, height = params.width, params.height
    bit_depth = params.bit_depth

    if pass_index == 2:
        t = x + [0] * (height - len(x))
        y = kernel(t, rounding=exact)
        return [saturate(round_once(value, AV1_COL_SHIFT), RESIDUAL_BITS) for value in y]

    t = x + [0] * (width - len(x))
    if abs(width.bit_length() - height.bit_length()) == 1:
        t = [exact(value * 2896, 12) for value in t]
    t = saturate_all(t, bit_depth + 8)
    y = kernel(t, rounding=exact)
    row_shift = AV1_ROW_SHIFT[(width, height)]
    return [saturate(round_once(value, row_shift), max(bit_depth + 6, 16)) for value in y]


def pass_vector(params, pass_index, vector):
    if params.codec not in (VP9, AV1) or not params.legal:
        raise ValueError(f"no single-rounding pass for {params}")
    _, _, input_length = pass_geometry(params, pass_index)
    if len(vector) != input_length:
        raise ValueError(f"pass {pass_index} of {params} takes vectors of {input_length}")
    x = saturate_all(vector, INPUT_BITS)
    if params.codec == VP9:
        return _vp9_vector(params, pass_index, x)
    return _av1_vector(params, pass_index, x)


def pass_vectors(params, pass_index, input_vectors):
    return [pass_vector(params, pass_index, vector) for vector in input_vectors]


def transform_unit(params, coeffs2d):
    """Residual block (H rows of W) of a full coefficient block (H rows of W)."""
    stored = pass_vectors(params, 1, pass1_inputs(params, coeffs2d))
    outputs = pass_vectors(params, 2, pass2_inputs(params, stored))
    return residual_from_pass2(params, outputs)
