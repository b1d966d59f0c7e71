import random

import pytest

from itx_model import kernels
from itx_model.arith import Events, round2
from itx_model.transform import (
    ADST, AV1, DCT, FLIPADST, H264, HEVC, IDENTITY, VP9, WHT, Params, legal, make_params,
    pass1_inputs, pass_geometry, pass_vectors, transform_unit, transform_unit_checked,
)


def dc_block(width, height, value):
    block = [[0] * width for _ in range(height)]
    block[0][0] = value
    return block


def flat(residual):
    return {value for row in residual for value in row}


# known answers

@pytest.mark.parametrize("bit_depth", [8, 10])
def test_h264_dc_40000_gives_625(bit_depth):
    params = make_params(H264, 4, 4, bit_depth=bit_depth)
    residual, fired = transform_unit_checked(params, dc_block(4, 4, 40000))
    assert flat(residual) == {625}
    assert fired == []


def test_h264_dc_first_pass_exceeds_16_bits():
    params = make_params(H264, 4, 4, bit_depth=10)
    stored = pass_vectors(params, 1, pass1_inputs(params, dc_block(4, 4, 40000)))
    assert stored[0] == [40000] * 4


@pytest.mark.parametrize("bit_depth", [8, 10])
@pytest.mark.parametrize("dc", [-32768, -4000, -65, -1, 1, 63, 64, 100, 2047, 9999, 32767])
def test_hevc_dc_closed_form(bit_depth, dc):
    params = make_params(HEVC, 4, 4, DCT, DCT, bit_depth)
    intermediate = round2(64 * dc, 7)
    expected = max(-2048, min(2047, round2(64 * intermediate, 20 - bit_depth)))
    assert flat(transform_unit(params, dc_block(4, 4, dc))) == {expected}


@pytest.mark.parametrize("bit_depth", [8, 10])
@pytest.mark.parametrize("dc", [-9000, -177, -8, -1, 1, 7, 8, 45, 1000, 12345])
def test_av1_dc_closed_form(bit_depth, dc):
    params = make_params(AV1, 4, 4, DCT, DCT, bit_depth)
    row = round2(2896 * dc, 12)
    column = round2(2896 * row, 12)
    assert flat(transform_unit(params, dc_block(4, 4, dc))) == {round2(column, 4)}


def test_vp9_flat_400_needs_wide_store():
    params = make_params(VP9, 32, 32, DCT, DCT, 10)
    matches = []
    for dc in range(51000, 51400):
        residual, fired = transform_unit_checked(params, dc_block(32, 32, dc))
        if flat(residual) == {400}:
            matches.append(dc)
            assert fired == []
    assert matches
    first_pass = pass_vectors(params, 1, pass1_inputs(params, dc_block(32, 32, matches[0])))
    assert 36000 < first_pass[0][0] < 36400


def test_hevc_residual_saturates_at_2047():
    params = make_params(HEVC, 32, 32, DCT, DCT, 10)
    block = [[0] * 32 for _ in range(32)]
    block[0][0] = block[0][1] = 32767
    events = Events()
    residual = transform_unit(params, block, events)
    assert events.fired() == ["sat12"]

    stored = pass_vectors(params, 1, pass1_inputs(params, block))
    exceeded = 0
    for row in range(32):
        line = [stored[col][row] for col in range(32)]
        unsaturated = [round2(value, 10) for value in kernels.hevc_idct(line)]
        for col in range(32):
            if unsaturated[col] > 2047:
                exceeded += 1
                assert residual[row][col] == 2047
            elif unsaturated[col] < -2048:
                assert residual[row][col] == -2048
            else:
                assert residual[row][col] == unsaturated[col]
    assert exceeded > 0


# independent two-dimensional references

def hevc_reference(block, bit_depth, dst=False):
    size = len(block)
    matrix = kernels.HEVC_DST_MATRIX if dst else kernels.hevc_matrix(size)
    intermediate = [[0] * size for _ in range(size)]
    for col in range(size):
        for row in range(size):
            total = sum(matrix[k][row] * block[k][col] for k in range(size))
            intermediate[row][col] = max(-32768, min(32767, round2(total, 7)))
    residual = [[0] * size for _ in range(size)]
    for row in range(size):
        for col in range(size):
            total = sum(matrix[k][col] * intermediate[row][k] for k in range(size))
            residual[row][col] = max(-2048, min(2047, round2(total, 20 - bit_depth)))
    return residual


@pytest.mark.parametrize("size", [4, 8, 16, 32])
def test_hevc_matches_matrix_reference(size):
    rng = random.Random(size)
    for bit_depth in (8, 10):
        block = [[rng.randint(-600, 600) for _ in range(size)] for _ in range(size)]
        params = make_params(HEVC, size, size, DCT, DCT, bit_depth)
        assert transform_unit(params, block) == hevc_reference(block, bit_depth)
    block = [[rng.randint(-900, 900) for _ in range(4)] for _ in range(4)]
    params = make_params(HEVC, 4, 4, ADST, ADST, 10)
    assert transform_unit(params, block) == hevc_reference(block, 10, dst=True)


def test_hevc_transform_skip():
    params = make_params(HEVC, 8, 8, IDENTITY, IDENTITY, 8)
    block = [[(row * 8 + col) * 3 - 90 for col in range(8)] for row in range(8)]
    residual = transform_unit(params, block)
    for row in range(8):
        for col in range(8):
            assert residual[row][col] == round2(block[row][col] << 8, 12)


def test_h264_rows_then_columns():
    rng = random.Random(7)
    block = [[rng.randint(-300, 300) for _ in range(4)] for _ in range(4)]
    rows = [kernels.h264_idct4(line) for line in block]
    columns = [kernels.h264_idct4([rows[r][c] for r in range(4)]) for c in range(4)]
    expected = [[(columns[c][r] + 32) >> 6 for c in range(4)] for r in range(4)]
    assert transform_unit(make_params(H264, 4, 4), block) == expected


def test_av1_rectangular_scaling_and_zero_out():
    params = make_params(AV1, 64, 32, DCT, DCT, 10)
    block = dc_block(64, 32, 1000)
    residual = transform_unit(params, block)
    row = round2(round2(1000 * 2896, 12) * 2896, 12)
    row = round2(row, 1)
    assert len(residual) == 32 and len(residual[0]) == 64
    column = round2(row * 2896, 12)
    assert flat(residual) == {round2(column, 4)}
    block[0][40] = 5
    with pytest.raises(ValueError):
        transform_unit(params, block)


def test_av1_flipadst_columns_reverse_rows():
    rng = random.Random(3)
    block = [[rng.randint(-200, 200) for _ in range(8)] for _ in range(16)]
    plain = transform_unit(make_params(AV1, 8, 16, DCT, ADST, 10), block)
    flipped = transform_unit(make_params(AV1, 8, 16, DCT, FLIPADST, 10), block)
    assert flipped == plain[::-1]


def test_av1_flipadst_rows_reverse_columns():
    rng = random.Random(4)
    block = [[rng.randint(-200, 200) for _ in range(16)] for _ in range(16)]
    plain = transform_unit(make_params(AV1, 16, 16, ADST, DCT, 8), block)
    flipped = transform_unit(make_params(AV1, 16, 16, FLIPADST, DCT, 8), block)
    assert flipped == [row[::-1] for row in plain]


def test_lossless_walsh_hadamard():
    block = [[4 * (row - col) for col in range(4)] for row in range(4)]
    for codec in (VP9, AV1):
        params = make_params(codec, 4, 4, WHT, WHT, 8)
        rows = [kernels.walsh_hadamard4(line, 2) for line in block]
        columns = [kernels.walsh_hadamard4([rows[r][c] for r in range(4)], 0) for c in range(4)]
        assert transform_unit(params, block) == [[columns[c][r] for c in range(4)] for r in range(4)]


# clamp reporting

def test_av1_row_input_clamp_is_reported():
    params = make_params(AV1, 8, 8, DCT, DCT, 8)
    residual, fired = transform_unit_checked(params, dc_block(8, 8, 40000))
    assert "av1_row_in_clip" in fired


def test_engine_input_saturates_to_18_bits():
    params = make_params(VP9, 4, 4, DCT, DCT, 10)
    events = Events()
    out = pass_vectors(params, 1, [[300000, 0, 0, 0]] + [[0] * 4] * 3, events)
    assert "sat18_in" in events.fired()
    assert out == pass_vectors(params, 1, [[131071, 0, 0, 0]] + [[0] * 4] * 3)


def test_hevc_input_saturates_to_16_bits():
    params = make_params(HEVC, 4, 4, DCT, DCT, 10)
    _, fired = transform_unit_checked(params, dc_block(4, 4, 40000))
    assert "hevc_sat16_in" in fired


# pass geometry

@pytest.mark.parametrize("codec, width, height, expected", [
    (AV1, 64, 16, [(64, 16, 32), (16, 64, 16)]),
    (AV1, 16, 64, [(16, 32, 16), (64, 16, 32)]),
    (AV1, 64, 64, [(64, 32, 32), (64, 64, 32)]),
    (HEVC, 32, 32, [(32, 32, 32), (32, 32, 32)]),
    (VP9, 8, 8, [(8, 8, 8), (8, 8, 8)]),
])
def test_pass_geometry(codec, width, height, expected):
    params = make_params(codec, width, height)
    assert [pass_geometry(params, 1), pass_geometry(params, 2)] == expected


def test_pass_vectors_chain_equals_transform_unit():
    rng = random.Random(11)
    params = make_params(AV1, 64, 16, DCT, ADST, 10)
    block = [[rng.randint(-60, 60) if col < 32 else 0 for col in range(64)] for _ in range(16)]
    first = pass_vectors(params, 1, [row[:32] for row in block])
    assert len(first) == 16 and all(len(vector) == 64 for vector in first)
    second = pass_vectors(params, 2, [[first[r][c] for r in range(16)] for c in range(64)])
    assert len(second) == 64 and all(len(vector) == 16 for vector in second)
    residual = transform_unit(params, block)
    assert residual == [[second[c][r] for c in range(64)] for r in range(16)]


def test_hevc_pass1_takes_columns():
    params = make_params(HEVC, 8, 8)
    block = [[0] * 8 for _ in range(8)]
    block[3][5] = 77
    vectors = pass1_inputs(params, block)
    assert vectors[5][3] == 77 and sum(map(sum, vectors)) == 77


def test_illegal_pass_outputs_zero():
    params = make_params(HEVC, 8, 8, ADST, ADST)
    out = pass_vectors(params, 1, [[5] * 8 for _ in range(8)])
    assert out == [[0] * 8] * 8


# legality table

def count_legal(codec):
    total = 0
    for size_w in range(8):
        for size_h in range(8):
            for row in range(8):
                for col in range(8):
                    total += legal(Params(codec, size_w, size_h, row, col, 0))
    return total


def test_legal_pair_counts():
    assert count_legal(H264) == 2
    assert count_legal(HEVC) == 3 + 2 * 3
    assert count_legal(VP9) == 3 * 4 + 1 + 1
    assert count_legal(AV1) == 194


@pytest.mark.parametrize("codec, width, height, row, col", [
    (H264, 16, 16, DCT, DCT), (H264, 4, 4, ADST, ADST), (HEVC, 8, 8, ADST, ADST),
    (HEVC, 4, 4, DCT, ADST), (HEVC, 64, 64, DCT, DCT), (VP9, 32, 32, ADST, DCT),
    (VP9, 8, 16, DCT, DCT), (VP9, 4, 4, WHT, DCT), (AV1, 4, 32, DCT, DCT),
    (AV1, 32, 32, FLIPADST, DCT), (AV1, 64, 64, IDENTITY, DCT), (AV1, 8, 8, WHT, WHT),
    (AV1, 16, 64, DCT, IDENTITY),
])
def test_illegal_combinations(codec, width, height, row, col):
    assert not make_params(codec, width, height, row, col).legal


@pytest.mark.parametrize("codec, width, height, row, col", [
    (HEVC, 32, 32, IDENTITY, IDENTITY), (HEVC, 4, 4, ADST, ADST), (VP9, 16, 16, ADST, DCT),
    (VP9, 4, 4, WHT, WHT), (AV1, 16, 64, ADST, DCT), (AV1, 32, 8, IDENTITY, FLIPADST),
    (AV1, 64, 32, DCT, IDENTITY), (AV1, 4, 4, WHT, WHT),
])
def test_legal_combinations(codec, width, height, row, col):
    assert make_params(codec, width, height, row, col).legal
