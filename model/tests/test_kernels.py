import math

import pytest

from itx_model import kernels

SCALE = 1 << 20


def response(kernel, size):
    """Matrix M[i][k]: output i for a unit impulse at input k, scaled down."""
    columns = []
    for k in range(size):
        x = [0] * size
        x[k] = SCALE
        columns.append([value / SCALE for value in kernel(x)])
    return [[columns[k][i] for k in range(size)] for i in range(size)]


def worst_error(kernel, reference, size):
    matrix = response(kernel, size)
    return max(abs(matrix[i][k] - reference(i, k, size))
               for i in range(size) for k in range(size))


def dct_basis(i, k, size):
    weight = 1 / math.sqrt(2) if k == 0 else 1.0
    return weight * math.cos((2 * i + 1) * k * math.pi / (2 * size))


def adst_basis(i, k, size):
    if size == 4:
        return 2 * math.sqrt(2) / 3 * math.sin(math.pi * (2 * k + 1) * (i + 1) / 9)
    return math.sin(math.pi * (2 * i + 1) * (2 * k + 1) / (4 * size))


# constants against their defining functions

def test_av1_cos128_table():
    for angle, value in enumerate(kernels.AV1_COS128):
        assert value == round(4096 * math.cos(angle * math.pi / 128)), angle


def test_vp9_cos64_table():
    for angle, value in enumerate(kernels.VP9_COS64):
        assert value == round(16384 * math.cos(angle * math.pi / 64)), angle


@pytest.mark.parametrize("table, bits", [(kernels.AV1_SINPI, 12), (kernels.VP9_SINPI, 14)])
def test_sinpi_constants(table, bits):
    for k, value in enumerate(table, start=1):
        assert value == round((1 << bits) * 2 * math.sqrt(2) / 3 * math.sin(k * math.pi / 9))


def test_hevc_matrix_known_rows():
    assert kernels.hevc_matrix(4) == [[64, 64, 64, 64], [83, 36, -36, -83],
                                      [64, -64, -64, 64], [36, -83, 83, -36]]
    assert kernels.hevc_matrix(8)[1] == [89, 75, 50, 18, -18, -50, -75, -89]
    assert kernels.hevc_matrix(16)[1][:8] == [90, 87, 80, 70, 57, 43, 25, 9]
    assert list(kernels.HEVC_TRANS_MATRIX[31][:4]) == [4, -13, 22, -31]
    assert list(kernels.HEVC_TRANS_MATRIX[1][:16]) == [
        90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4]
    assert list(kernels.HEVC_TRANS_MATRIX[2][:8]) == [90, 87, 80, 70, 57, 43, 25, 9]


@pytest.mark.parametrize("size", [4, 8, 16, 32])
def test_hevc_matrix_near_cosine(size):
    matrix = kernels.hevc_matrix(size)
    for k in range(size):
        for n in range(size):
            exact = 64 * math.sqrt(2) * dct_basis(n, k, size)
            assert abs(matrix[k][n] - exact) < 1.5


@pytest.mark.parametrize("size", [4, 8, 16, 32])
def test_hevc_matrix_near_orthogonal(size):
    matrix = kernels.hevc_matrix(size)
    norm = 64 * 64 * size
    for a in range(size):
        for b in range(size):
            dot = sum(matrix[a][n] * matrix[b][n] for n in range(size))
            expected = norm if a == b else 0
            assert abs(dot - expected) / norm < 0.01


def test_hevc_dst_near_sine():
    for k in range(4):
        for i in range(4):
            exact = 256 / 3 * math.sin(math.pi * (2 * k + 1) * (i + 1) / 9)
            assert abs(kernels.HEVC_DST_MATRIX[k][i] - exact) < 1.0


# 1-D inverses against floating-point definitions

TOLERANCE = 1e-3


@pytest.mark.parametrize("size", [4, 8, 16, 32])
def test_vp9_dct(size):
    assert worst_error(kernels.vp9_idct, dct_basis, size) < TOLERANCE


@pytest.mark.parametrize("size", [4, 8, 16, 32, 64])
def test_av1_dct(size):
    assert worst_error(kernels.av1_idct, dct_basis, size) < TOLERANCE


@pytest.mark.parametrize("size", [4, 8, 16])
def test_vp9_adst(size):
    assert worst_error(kernels.vp9_iadst, adst_basis, size) < TOLERANCE


@pytest.mark.parametrize("size", [4, 8, 16])
def test_av1_adst(size):
    assert worst_error(kernels.av1_iadst, adst_basis, size) < TOLERANCE


@pytest.mark.parametrize("size", [4, 8, 16])
def test_av1_flipadst_is_reversed_adst(size):
    flipped = lambda i, k, n: adst_basis(n - 1 - i, k, n)
    assert worst_error(kernels.av1_iflipadst, flipped, size) < TOLERANCE
    x = [(7 * index * index - 40 * index + 3) % 201 - 100 for index in range(size)]
    assert kernels.av1_iflipadst(x) == kernels.av1_iadst(x)[::-1]


@pytest.mark.parametrize("size, gain", [(4, math.sqrt(2)), (8, 2), (16, 2 * math.sqrt(2)), (32, 4)])
def test_av1_identity(size, gain):
    diagonal = lambda i, k, n: gain if i == k else 0.0
    assert worst_error(kernels.av1_iidentity, diagonal, size) < TOLERANCE


@pytest.mark.parametrize("size", [4, 8, 16, 32])
def test_hevc_dct(size):
    scaled = lambda x: [value / 64 for value in kernels.hevc_idct(x)]
    reference = lambda i, k, n: math.sqrt(2) * dct_basis(i, k, n)
    assert worst_error(scaled, reference, size) < 1.5 / 64


def test_hevc_dst():
    scaled = lambda x: [value / 64 for value in kernels.hevc_idst4(x)]
    reference = lambda i, k, n: math.sqrt(2) * adst_basis(i, k, n)
    assert worst_error(scaled, reference, 4) < 1.0 / 64


def h264_reference(size):
    """Scaled integer DCT bases of ITU-T H.264 (4x4 and 8x8 cores)."""
    if size == 4:
        rows = [[1, 1, 1, 1], [1, 0.5, -0.5, -1], [1, -1, -1, 1], [0.5, -1, 1, -0.5]]
    else:
        rows = [[8] * 8,
                [12, 10, 6, 3, -3, -6, -10, -12],
                [8, 4, -4, -8, -8, -4, 4, 8],
                [10, -3, -12, -6, 6, 12, 3, -10],
                [8, -8, -8, 8, 8, -8, -8, 8],
                [6, -12, 3, 10, -10, -3, 12, -6],
                [4, -8, 8, -4, -4, 8, -8, 4],
                [3, -6, 10, -12, 12, -10, 6, -3]]
        rows = [[value / 8 for value in row] for row in rows]
    return lambda i, k, n: rows[k][i]


@pytest.mark.parametrize("size, kernel", [(4, kernels.h264_idct4), (8, kernels.h264_idct8)])
def test_h264_core(size, kernel):
    assert worst_error(kernel, h264_reference(size), size) < 1e-9


@pytest.mark.parametrize("size, kernel", [(4, kernels.h264_idct4), (8, kernels.h264_idct8)])
def test_h264_orthogonal_basis(size, kernel):
    matrix = response(kernel, size)
    for a in range(size):
        for b in range(a + 1, size):
            assert abs(sum(matrix[i][a] * matrix[i][b] for i in range(size))) < 1e-9


def test_walsh_hadamard_orthonormal():
    matrix = response(lambda x: kernels.walsh_hadamard4(x, 0), 4)
    for i in range(4):
        for k in range(4):
            assert abs(matrix[i][k]) == pytest.approx(0.5)
    for a in range(4):
        for b in range(4):
            dot = sum(matrix[i][a] * matrix[i][b] for i in range(4))
            assert dot == pytest.approx(1.0 if a == b else 0.0)


def test_walsh_hadamard_row_shift():
    assert kernels.walsh_hadamard4([4 << 2, 0, 0, 0], 2) == kernels.walsh_hadamard4([4, 0, 0, 0], 0)


def test_brev():
    assert [kernels.brev(3, i) for i in range(8)] == [0, 4, 2, 6, 1, 5, 3, 7]
