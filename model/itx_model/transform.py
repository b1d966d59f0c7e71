from dataclasses import dataclass

from . import kernels
from .arith import Events, round2, saturate, saturate_all

H264, HEVC, VP9, AV1 = range(4)
CODEC_NAMES = ("h264", "hevc", "vp9", "av1")

DCT, ADST, FLIPADST, IDENTITY, WHT = range(5)
KERNEL_NAMES = ("dct", "adst", "flipadst", "identity", "wht", "k5", "k6", "k7")

INPUT_BITS = 18
STORE_BITS_WIDE = 21
STORE_BITS_NARROW = 16
RESIDUAL_BITS = 12
CODED_LIMIT = 32


@dataclass(frozen=True)
class Params:
    codec: int
    size_w: int
    size_h: int
    kernel_row: int = DCT
    kernel_col: int = DCT
    depth10: int = 0

    @property
    def size_code_legal(self):
        return self.size_w <= 4 and self.size_h <= 4

    @property
    def width(self):
        return 4 << self.size_w if self.size_code_legal else 4

    @property
    def height(self):
        return 4 << self.size_h if self.size_code_legal else 4

    @property
    def coded_width(self):
        return min(self.width, CODED_LIMIT)

    @property
    def coded_height(self):
        return min(self.height, CODED_LIMIT)

    @property
    def bit_depth(self):
        return 10 if self.depth10 else 8

    @property
    def rows_first(self):
        return self.codec != HEVC

    @property
    def legal(self):
        return legal(self)

    def name(self):
        return (f"{CODEC_NAMES[self.codec]}_{self.width}x{self.height}_"
                f"{KERNEL_NAMES[self.kernel_row]}_{KERNEL_NAMES[self.kernel_col]}_"
                f"{self.bit_depth}bit")


def size_code(length):
    return length.bit_length() - 3


def make_params(codec, width, height, kernel_row=DCT, kernel_col=DCT, bit_depth=8):
    return Params(codec, size_code(width), size_code(height), kernel_row, kernel_col,
                  1 if bit_depth == 10 else 0)


# legality

def _av1_kernel_legal(kernel, length):
    if kernel == DCT:
        return True
    if kernel in (ADST, FLIPADST):
        return length <= 16
    if kernel == IDENTITY:
        return length <= 32
    return False


def legal(params):
    if not params.size_code_legal:
        return False
    if params.kernel_row > WHT or params.kernel_col > WHT:
        return False
    width, height = params.width, params.height
    row, col = params.kernel_row, params.kernel_col

    if (row == WHT) != (col == WHT):
        return False
    if row == WHT:
        return params.codec in (VP9, AV1) and width == 4 and height == 4

    if params.codec == H264:
        return width == height and width in (4, 8) and row == DCT and col == DCT
    if params.codec == HEVC:
        if width != height or width > 32:
            return False
        if row != col:
            return False
        return row in (DCT, IDENTITY) or (row == ADST and width == 4)
    if params.codec == VP9:
        if width != height or width > 32:
            return False
        allowed = (DCT, ADST) if width <= 16 else (DCT,)
        return row in allowed and col in allowed

    ratio = max(width, height) // min(width, height)
    if ratio > 4:
        return False
    return _av1_kernel_legal(row, width) and _av1_kernel_legal(col, height)


# per-pass geometry

def pass_geometry(params, pass_index):
    """(transform length N, vector count V, input length) of one pass."""
    width, height = params.width, params.height
    if params.rows_first:
        if pass_index == 1:
            return width, min(height, CODED_LIMIT), min(width, CODED_LIMIT)
        return height, width, min(height, CODED_LIMIT)
    if pass_index == 1:
        return height, width, height
    return width, height, width


def pass_kernel(params, pass_index):
    horizontal = (pass_index == 1) == params.rows_first
    return params.kernel_row if horizontal else params.kernel_col


# AV1 row shift (Transform_Row_Shift), AV1 clause 7.13.3
AV1_ROW_SHIFT = {
    (4, 4): 0, (4, 8): 0, (8, 4): 0,
    (8, 8): 1, (8, 16): 1, (16, 8): 1, (16, 32): 1, (32, 16): 1,
    (32, 64): 1, (64, 32): 1, (4, 16): 1, (16, 4): 1,
    (16, 16): 2, (32, 32): 2, (64, 64): 2, (8, 32): 2, (32, 8): 2,
    (16, 64): 2, (64, 16): 2,
}
AV1_COL_SHIFT = 4


def _pad(vector, length):
    return list(vector) + [0] * (length - len(vector))


def _log2(value):
    return value.bit_length() - 1


# H.264: ITU-T H.264, clauses 8.5.12 and 8.5.13

def _h264_vector(params, pass_index, x, events):
    kernel = kernels.h264_idct4 if len(x) == 4 else kernels.h264_idct8
    y = kernel(x)
    if pass_index == 1:
        return saturate_all(y, STORE_BITS_WIDE, events, "sat21_store")
    return [saturate(round2(value, 6), RESIDUAL_BITS, events, "sat12") for value in y]


# HEVC: ITU-T H.265, clause 8.6.4.2

def _hevc_vector(params, pass_index, x, events):
    kernel = pass_kernel(params, pass_index)
    bd_shift = 20 - params.bit_depth
    if pass_index == 1:
        x = saturate_all(x, 16, events, "hevc_sat16_in")
    if kernel == IDENTITY:
        if pass_index == 1:
            return list(x)
        ts_shift = 5 + _log2(len(x))
        return [saturate(round2(value << ts_shift, bd_shift), RESIDUAL_BITS, events, "sat12")
                for value in x]
    y = kernels.hevc_idst4(x) if kernel == ADST else kernels.hevc_idct(x)
    if pass_index == 1:
        return [saturate(round2(value, 7), 16, events, "hevc_clip16") for value in y]
    return [saturate(round2(value, bd_shift), RESIDUAL_BITS, events, "sat12") for value in y]


# VP9: VP9 Bitstream and Decoding Process Specification, clause 8.7.2

def _vp9_vector(params, pass_index, x, events):
    kernel = pass_kernel(params, pass_index)
    if kernel == WHT:
        y = kernels.walsh_hadamard4(x, 2 if pass_index == 1 else 0)
        if pass_index == 1:
            return saturate_all(y, STORE_BITS_WIDE, events, "sat21_store")
        return saturate_all(y, RESIDUAL_BITS, events, "sat12")
    y = kernels.vp9_iadst(x) if kernel == ADST else kernels.vp9_idct(x)
    if pass_index == 1:
        return saturate_all(y, STORE_BITS_WIDE, events, "sat21_store")
    shift = min(6, _log2(len(x)) + 2)
    return [saturate(round2(value, shift), RESIDUAL_BITS, events, "sat12") for value in y]


# AV1: AV1 Bitstream and Decoding Process Specification, clause 7.13.3

_AV1_KERNELS = {
    DCT: kernels.av1_idct,
    ADST: kernels.av1_iadst,
    FLIPADST: kernels.av1_iflipadst,
    IDENTITY: kernels.av1_iidentity,
}


def _av1_vector(params, pass_index, x, events):
    kernel = pass_kernel(params, pass_index)
    width, height = params.width, params.height
    bit_depth = params.bit_depth
    col_clamp = max(bit_depth + 6, 16)

    if kernel == WHT:
        y = kernels.walsh_hadamard4(x, 2 if pass_index == 1 else 0)
        if pass_index == 1:
            # the lossless path has no clamp, but the store holds 16-bit lanes
            return saturate_all(y, STORE_BITS_NARROW, events, "av1_store16")
        return saturate_all(y, RESIDUAL_BITS, events, "sat12")

    if pass_index == 1:
        t = _pad(x, width)
        # 1:2 shapes scale by 1/sqrt(2), AV1 clause 7.13.3
        if abs(_log2(width) - _log2(height)) == 1:
            t = [round2(value * 2896, 12) for value in t]
        t = saturate_all(t, bit_depth + 8, events, "av1_row_in_clip")
        y = _AV1_KERNELS[kernel](t, bit_depth + 8, events)
        row_shift = AV1_ROW_SHIFT[(width, height)]
        return [saturate(round2(value, row_shift), col_clamp, events, "av1_col_clamp")
                for value in y]

    t = _pad(x, height)
    y = _AV1_KERNELS[kernel](t, col_clamp, events)
    return [saturate(round2(value, AV1_COL_SHIFT), RESIDUAL_BITS, events, "sat12")
            for value in y]


_CODEC_VECTOR = {H264: _h264_vector, HEVC: _hevc_vector, VP9: _vp9_vector, AV1: _av1_vector}


def pass_vectors(params, pass_index, input_vectors, events=None):
    """One engine pass: V input vectors in, V output vectors of N values out.

    Rows-first codecs (H.264, VP9, AV1): pass 1 takes the min(H, 32) coded
    rows, each min(W, 32) coefficients long, and returns W values a row.
    Pass 2 takes the W columns of those values, each min(H, 32) long, and
    returns H residuals a column.  HEVC: pass 1 takes the W columns of H
    coefficients and returns H values a column, pass 2 takes the H rows of W
    values and returns W residuals a row.
    """
    _, count, _ = pass_geometry(params, pass_index)
    if len(input_vectors) != count:
        raise ValueError(f"pass {pass_index} of {params} takes {count} vectors")
    return [pass_vector(params, pass_index, vector, events) for vector in input_vectors]


def pass_vector(params, pass_index, vector, events=None):
    """One vector of one engine pass."""
    length, _, input_length = pass_geometry(params, pass_index)
    if len(vector) != input_length:
        raise ValueError(f"pass {pass_index} of {params} takes vectors of {input_length}")
    if not params.legal:
        return [0] * length
    x = saturate_all(vector, INPUT_BITS, events, "sat18_in")
    return _CODEC_VECTOR[params.codec](params, pass_index, x, events)


def pass1_inputs(params, coeffs):
    """Pass 1 input vectors from a coefficient block (H rows of W, zero outside)."""
    _, count, input_length = pass_geometry(params, 1)
    if params.rows_first:
        return [list(coeffs[row][:input_length]) for row in range(count)]
    return [[coeffs[row][col] for row in range(input_length)] for col in range(count)]


def pass2_inputs(params, stored):
    """Pass 2 input vectors: the transpose of the pass 1 output."""
    _, count, input_length = pass_geometry(params, 2)
    return [[stored[index][position] for index in range(input_length)]
            for position in range(count)]


def residual_from_pass2(params, outputs):
    width, height = params.width, params.height
    if params.rows_first:
        return [[outputs[col][row] for col in range(width)] for row in range(height)]
    return [list(outputs[row]) for row in range(height)]


def transform_unit(params, coeffs2d, events=None):
    """Residual block (H rows of W) of a coefficient block (H rows of W)."""
    width, height = params.width, params.height
    block = [_pad(row, width) for row in coeffs2d] + [[0] * width] * (height - len(coeffs2d))
    for row in range(height):
        for col in range(width):
            if (row >= CODED_LIMIT or col >= CODED_LIMIT) and block[row][col]:
                raise ValueError("coefficient outside the coded region")
    stored = pass_vectors(params, 1, pass1_inputs(params, block), events)
    outputs = pass_vectors(params, 2, pass2_inputs(params, stored), events)
    return residual_from_pass2(params, outputs)


def transform_unit_checked(params, coeffs2d):
    """Residual and the names of every clamp or saturation that fired."""
    events = Events()
    residual = transform_unit(params, coeffs2d, events)
    return residual, events.fired()
