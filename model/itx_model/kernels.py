"""Kernels with an internal clamp take its width in bits (None disables it)
and an optional Events counter that records each clamp that changed a value.
The VP9 and AV1 kernels also take the function that rounds a product after
its shift, round2 in the standards.
"""

from .arith import round2, saturate

# H.264

def h264_idct4(d):
    """ITU-T H.264, clause 8.5.12.2, one row or column."""
    e0 = d[0] + d[2]
    e1 = d[0] - d[2]
    e2 = (d[1] >> 1) - d[3]
    e3 = d[1] + (d[3] >> 1)
    return [e0 + e3, e1 + e2, e1 - e2, e0 - e3]


def h264_idct8(d):
    """ITU-T H.264, clause 8.5.13.2, one row or column."""
    a0 = d[0] + d[4]
    a4 = d[0] - d[4]
    a2 = (d[2] >> 1) - d[6]
    a6 = d[2] + (d[6] >> 1)

    b0 = a0 + a6
    b2 = a4 + a2
    b4 = a4 - a2
    b6 = a0 - a6

    a1 = -d[3] + d[5] - d[7] - (d[7] >> 1)
    a3 = d[1] + d[7] - d[3] - (d[3] >> 1)
    a5 = -d[1] + d[7] + d[5] + (d[5] >> 1)
    a7 = d[3] + d[5] + d[1] + (d[1] >> 1)

    b1 = a1 + (a7 >> 2)
    b7 = a7 - (a1 >> 2)
    b3 = a3 + (a5 >> 2)
    b5 = (a3 >> 2) - a5

    return [b0 + b7, b2 + b5, b4 + b3, b6 + b1,
            b6 - b1, b4 - b3, b2 - b5, b0 - b7]


# HEVC

# column 0 of transMatrix, ITU-T H.265, clause 8.6.4.2 (rows 0 to 31).  Every
# other entry of the 32x32 matrix is one of these magnitudes, placed by the
# cosine symmetry of the DCT-II basis.
HEVC_TRANS_MATRIX_COLUMN0 = (
    64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
    64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4,
)

# transMatrix of the 4x4 DST-VII, ITU-T H.265, clause 8.6.4.2
HEVC_DST_MATRIX = (
    (29, 55, 74, 84),
    (74, 74, 0, -74),
    (84, -29, -74, 55),
    (55, -84, 74, -29),
)


def _hevc_entry(row, column):
    if row == 0:
        return 64
    phase = ((2 * column + 1) * row) % 128
    if phase <= 32:
        return HEVC_TRANS_MATRIX_COLUMN0[phase]
    if phase <= 64:
        return -HEVC_TRANS_MATRIX_COLUMN0[64 - phase]
    if phase <= 96:
        return -HEVC_TRANS_MATRIX_COLUMN0[phase - 64]
    return HEVC_TRANS_MATRIX_COLUMN0[128 - phase]


HEVC_TRANS_MATRIX = tuple(
    tuple(_hevc_entry(row, column) for column in range(32)) for row in range(32)
)


def hevc_matrix(size):
    """The size-point DCT matrix, rows of transMatrix at a stride of 32 / size."""
    step = 32 // size
    return [list(HEVC_TRANS_MATRIX[row * step][:size]) for row in range(size)]


def hevc_sum_of_products(x, matrix):
    """ITU-T H.265, clause 8.6.4.2: y[i] = sum over j of matrix[j][i] * x[j]."""
    size = len(x)
    return [sum(matrix[j][i] * x[j] for j in range(size)) for i in range(size)]


def hevc_idct(x):
    return hevc_sum_of_products(x, hevc_matrix(len(x)))


def hevc_idst4(x):
    return hevc_sum_of_products(x, HEVC_DST_MATRIX)


# butterfly functions, AV1 clause 7.13.2.1 and VP9 clause 8.7.1.1

def brev(bits, value):
    result = 0
    for index in range(bits):
        if value >> index & 1:
            result |= 1 << (bits - 1 - index)
    return result


class _Butterflies:
    """Array T with the B and H functions of the standards.

    cos_fn takes an angle in units of pi / 128.  clamp_bits, when set,
    saturates every H result (AV1 stage range).
    """

    def __init__(self, values, cos_fn, bits, clamp_bits=None, events=None, name="stage",
                 rounding=round2):
        self.T = list(values)
        self.cos = cos_fn
        self.bits = bits
        self.clamp_bits = clamp_bits
        self.events = events
        self.name = name
        self.round = rounding

    def B(self, a, b, angle, flip):
        T = self.T
        cos = self.cos(angle)
        sin = self.cos(angle - 64)
        x = T[a] * cos - T[b] * sin
        y = T[a] * sin + T[b] * cos
        T[a] = self.round(x, self.bits)
        T[b] = self.round(y, self.bits)
        if flip:
            T[a], T[b] = T[b], T[a]

    def H(self, a, b, flip):
        if flip:
            a, b = b, a
        T = self.T
        x, y = T[a], T[b]
        T[a] = self.clamp(x + y)
        T[b] = self.clamp(x - y)

    def clamp(self, value):
        if self.clamp_bits is None:
            return value
        return saturate(value, self.clamp_bits, self.events, self.name)


def _dct_permutation(T, n):
    """AV1 clause 7.13.2.2 (VP9 clause 8.7.1.2)."""
    copy = list(T)
    for i in range(1 << n):
        T[i] = copy[brev(n, i)]


def _dct_process(f, n):
    """Inverse DCT process, AV1 clause 7.13.2.3 (VP9 clause 8.7.1.3 has the same steps)."""
    B, H = f.B, f.H
    _dct_permutation(f.T, n)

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
    return f.T


def _adst_input_permutation(T, n):
    """AV1 clause 7.13.2.4 (VP9 clause 8.7.1.4)."""
    copy = list(T)
    size = 1 << n
    for i in range(size):
        T[i] = copy[i - 1] if i & 1 else copy[size - i - 1]


def _adst_output_permutation(T, n):
    """AV1 clause 7.13.2.5 (VP9 clause 8.7.1.5), odd outputs negated."""
    copy = list(T)
    for i in range(1 << n):
        a = (i >> 3) & 1
        b = ((i >> 2) & 1) ^ ((i >> 3) & 1)
        c = ((i >> 1) & 1) ^ ((i >> 2) & 1)
        d = (i & 1) ^ ((i >> 1) & 1)
        index = ((d << 3) | (c << 2) | (b << 1) | a) >> (4 - n)
        T[i] = -copy[index] if i & 1 else copy[index]


def _adst4(x, sinpi, bits, rounding=round2):
    """Inverse ADST4 process, AV1 clause 7.13.2.6 and VP9 clause 8.7.1.6."""
    sin1, sin2, sin3, sin4 = sinpi
    s0 = sin1 * x[0]
    s1 = sin2 * x[0]
    s2 = sin3 * x[1]
    s3 = sin4 * x[2]
    s4 = sin1 * x[2]
    s5 = sin2 * x[3]
    s6 = sin4 * x[3]
    b7 = x[0] - x[2] + x[3]

    s0 = s0 + s3
    s1 = s1 - s4
    s3 = s2
    s2 = sin3 * b7

    s0 = s0 + s5
    s1 = s1 - s6

    x0 = s0 + s3
    x1 = s1 + s3
    x2 = s2
    x3 = s0 + s1 - s3
    return [rounding(x0, bits), rounding(x1, bits), rounding(x2, bits), rounding(x3, bits)]


def walsh_hadamard4(x, shift):
    """Inverse WHT process, VP9 clause 8.7.1.10 and AV1 clause 7.13.2.10."""
    a = x[0] >> shift
    c = x[1] >> shift
    d = x[2] >> shift
    b = x[3] >> shift
    a += c
    d -= b
    e = (a - d) >> 1
    b = e - b
    c = e - c
    a -= b
    d += c
    return [a, b, c, d]


# VP9

# Cos64_Lookup, VP9 Bitstream and Decoding Process Specification, clause 8.7.1.1
VP9_COS64 = (
    16384, 16364, 16305, 16207, 16069, 15893, 15679, 15426,
    15137, 14811, 14449, 14053, 13623, 13160, 12665, 12140,
    11585, 11003, 10394, 9760, 9102, 8423, 7723, 7005,
    6270, 5520, 4756, 3981, 3196, 2404, 1606, 804,
    0,
)

# SINPI_1_9 to SINPI_4_9 of the inverse ADST4 process,
# VP9 Bitstream and Decoding Process Specification, clause 8.7.1.6
VP9_SINPI = (5283, 9929, 13377, 15212)

VP9_COS_BITS = 14


def vp9_cos64(angle):
    angle &= 127
    if angle <= 32:
        return VP9_COS64[angle]
    if angle <= 64:
        return -VP9_COS64[64 - angle]
    if angle <= 96:
        return -VP9_COS64[angle - 64]
    return VP9_COS64[128 - angle]


def _vp9_cos_half(angle):
    # the shared DCT steps count angles in pi/128; VP9 angles are in pi/64
    assert angle % 2 == 0
    return vp9_cos64(angle // 2)


def vp9_idct(x, rounding=round2):
    n = len(x).bit_length() - 1
    assert 2 <= n <= 5 and len(x) == 1 << n
    return _dct_process(_Butterflies(x, _vp9_cos_half, VP9_COS_BITS, rounding=rounding), n)


def vp9_iadst4(x, rounding=round2):
    return _adst4(x, VP9_SINPI, VP9_COS_BITS, rounding)


class _Vp9Adst:
    """VP9 ADST array T with the unrounded rotation SB and the rounding sum SH."""

    def __init__(self, values, rounding=round2):
        self.T = list(values)
        self.S = [0] * len(values)
        self.round = rounding

    def SB(self, a, b, angle, flip):
        T, S = self.T, self.S
        cos = vp9_cos64(angle)
        sin = vp9_cos64(angle - 32)
        S[a] = T[a] * cos - T[b] * sin
        S[b] = T[a] * sin + T[b] * cos
        if flip:
            S[a], S[b] = S[b], S[a]

    def SH(self, a, b):
        T, S = self.T, self.S
        x, y = S[a], S[b]
        T[a] = self.round(x + y, VP9_COS_BITS)
        T[b] = self.round(x - y, VP9_COS_BITS)

    def H(self, a, b):
        T = self.T
        x, y = T[a], T[b]
        T[a] = x + y
        T[b] = x - y

    def R(self, a, b, angle):
        """Rounded rotation of T[a], T[b] without flip."""
        T = self.T
        cos = vp9_cos64(angle)
        sin = vp9_cos64(angle - 32)
        x = T[a] * cos - T[b] * sin
        y = T[a] * sin + T[b] * cos
        T[a] = self.round(x, VP9_COS_BITS)
        T[b] = self.round(y, VP9_COS_BITS)


def vp9_iadst8(x, rounding=round2):
    """Inverse ADST8 process, VP9 clause 8.7.1.7."""
    f = _Vp9Adst(x, rounding)
    _adst_input_permutation(f.T, 3)
    for i in range(4):
        f.SB(2 * i, 1 + 2 * i, 30 - 8 * i, 1)
    for i in range(4):
        f.SH(i, 4 + i)
    for i in range(2):
        f.SB(4 + 3 * i, 5 + i, 24 - 16 * i, 1)
    for i in range(2):
        f.SH(4 + i, 6 + i)
    for i in range(2):
        f.H(i, 2 + i)
    for i in range(2):
        f.R(2 + 4 * i, 3 + 4 * i, 16)
        f.T[2 + 4 * i], f.T[3 + 4 * i] = f.T[3 + 4 * i], f.T[2 + 4 * i]
    _adst_output_permutation(f.T, 3)
    return f.T


# output order of the VP9 16-point ADST, with the outputs that are negated
# after rounding; the other odd outputs take their sign inside the last rotation
_VP9_ADST16_OUTPUT = (0, 8, 12, 4, 6, 14, 10, 2, 3, 11, 15, 7, 5, 13, 9, 1)
_VP9_ADST16_NEGATED = (1, 3, 13, 15)


def vp9_iadst16(x, rounding=round2):
    """Inverse ADST16 process, VP9 clause 8.7.1.8."""
    f = _Vp9Adst(x, rounding)
    _adst_input_permutation(f.T, 4)
    for i in range(8):
        f.SB(2 * i, 1 + 2 * i, 31 - 4 * i, 1)
    for i in range(8):
        f.SH(i, 8 + i)
    for i in range(2):
        f.SB(8 + 2 * i, 9 + 2 * i, 28 - 16 * i, 1)
        f.SB(13 + 2 * i, 12 + 2 * i, 4 + 16 * i, 1)
    for i in range(4):
        f.H(i, 4 + i)
    for i in range(4):
        f.SH(8 + i, 12 + i)
    for i in range(2):
        f.SB(4 + 8 * i, 5 + 8 * i, 24, 1)
        f.SB(7 + 8 * i, 6 + 8 * i, 8, 1)
    for j in range(2):
        for i in range(2):
            f.H(8 * j + i, 2 + 8 * j + i)
            f.SH(4 + 8 * j + i, 6 + 8 * j + i)

    # last stage, each rotation by pi/4 rounded once
    f.R(2, 3, 48)
    f.R(7, 6, 16)
    f.R(11, 10, 16)
    f.R(14, 15, 48)

    T = f.T
    return [-T[index] if position in _VP9_ADST16_NEGATED else T[index]
            for position, index in enumerate(_VP9_ADST16_OUTPUT)]


def vp9_iadst(x, rounding=round2):
    return {4: vp9_iadst4, 8: vp9_iadst8, 16: vp9_iadst16}[len(x)](x, rounding)


# AV1

# Cos128_Lookup, AV1 Bitstream and Decoding Process Specification, clause 7.13.2.1
AV1_COS128 = (
    4096, 4095, 4091, 4085, 4076, 4065, 4052, 4036,
    4017, 3996, 3973, 3948, 3920, 3889, 3857, 3822,
    3784, 3745, 3703, 3659, 3612, 3564, 3513, 3461,
    3406, 3349, 3290, 3229, 3166, 3102, 3035, 2967,
    2896, 2824, 2751, 2675, 2598, 2520, 2440, 2359,
    2276, 2191, 2106, 2019, 1931, 1842, 1751, 1660,
    1567, 1474, 1380, 1285, 1189, 1092, 995, 897,
    799, 700, 601, 501, 401, 301, 201, 101,
    0,
)

# SINPI_1_9 to SINPI_4_9 of the inverse ADST4 process,
# AV1 Bitstream and Decoding Process Specification, clause 7.13.2.6
AV1_SINPI = (1321, 2482, 3344, 3803)

AV1_COS_BITS = 12


def av1_cos128(angle):
    angle &= 255
    if angle <= 64:
        return AV1_COS128[angle]
    if angle <= 128:
        return -AV1_COS128[128 - angle]
    if angle <= 192:
        return -AV1_COS128[angle - 128]
    return AV1_COS128[256 - angle]


def av1_idct(x, clamp_bits=None, events=None, rounding=round2):
    n = len(x).bit_length() - 1
    assert 2 <= n <= 6 and len(x) == 1 << n
    f = _Butterflies(x, av1_cos128, AV1_COS_BITS, clamp_bits, events, "av1_stage_clamp", rounding)
    return _dct_process(f, n)


def av1_iadst4(x, clamp_bits=None, events=None, rounding=round2):
    return _adst4(x, AV1_SINPI, AV1_COS_BITS, rounding)


def av1_iadst8(x, clamp_bits=None, events=None, rounding=round2):
    """Inverse ADST8 process, AV1 clause 7.13.2.7."""
    f = _Butterflies(x, av1_cos128, AV1_COS_BITS, clamp_bits, events, "av1_stage_clamp", rounding)
    _adst_input_permutation(f.T, 3)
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
    _adst_output_permutation(f.T, 3)
    return f.T


def av1_iadst16(x, clamp_bits=None, events=None, rounding=round2):
    """Inverse ADST16 process, AV1 clause 7.13.2.8."""
    f = _Butterflies(x, av1_cos128, AV1_COS_BITS, clamp_bits, events, "av1_stage_clamp", rounding)
    _adst_input_permutation(f.T, 4)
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
    _adst_output_permutation(f.T, 4)
    return f.T


def av1_iadst(x, clamp_bits=None, events=None, rounding=round2):
    kernel = {4: av1_iadst4, 8: av1_iadst8, 16: av1_iadst16}[len(x)]
    return kernel(x, clamp_bits, events, rounding)


def av1_iflipadst(x, clamp_bits=None, events=None, rounding=round2):
    return av1_iadst(x, clamp_bits, events, rounding)[::-1]


def av1_iidentity(x, clamp_bits=None, events=None):
    """Inverse identity transform processes, AV1 clauses 7.13.2.11 to 7.13.2.15."""
    size = len(x)
    if size == 4:
        return [round2(value * 5793, 12) for value in x]
    if size == 8:
        return [value * 2 for value in x]
    if size == 16:
        return [round2(value * 11586, 12) for value in x]
    if size == 32:
        return [value * 4 for value in x]
    raise ValueError(f"no AV1 identity transform of length {size}")
