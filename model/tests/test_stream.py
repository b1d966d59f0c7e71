import random

from itx_model.stream import (
    ERROR_ILLEGAL, ERROR_STRAY, ERROR_TRUNCATED, beat_coefficients, beat_sideband, coef_beat,
    params_of, res_fields, residual_beats, run_stream, run_stream_detail, sideband, unit_beats,
)
from itx_model.transform import (
    ADST, AV1, DCT, H264, HEVC, VP9, Params, make_params, transform_unit,
)


def random_block(params, seed, magnitude=50):
    rng = random.Random(seed)
    return [[rng.randint(-magnitude, magnitude) if row < 32 and col < 32 else 0
             for col in range(params.width)] for row in range(params.height)]


def expected_beats(params, block):
    return residual_beats(params, transform_unit(params, block))


def cut(params, block, beats):
    """The block as the model sees it after only the given number of beats."""
    kept = [[0] * params.width for _ in range(params.height)]
    for index in range(beats):
        row, col = divmod(4 * index, params.coded_width)
        kept[row][col:col + 4] = block[row][col:col + 4]
    return kept


# packing

def test_sideband_round_trip():
    params = make_params(AV1, 64, 16, ADST, DCT, 10)
    word = sideband(params, first=True, last=False, reserved=0x55)
    assert params_of(word) == params
    assert word >> 15 & 1 == 1 and word >> 16 & 1 == 0 and word >> 17 == 0x55


def test_coef_beat_lanes():
    beat = coef_beat([-1, 131071, -131072, 5], 0xABCDEF)
    assert beat_coefficients(beat) == [-1, 131071, -131072, 5]
    assert beat_sideband(beat) == 0xABCDEF
    assert beat & 0x3FFFF == 0x3FFFF
    assert beat >> 96 == 0


def test_residual_beat_format():
    params = make_params(H264, 8, 8)
    beats = residual_beats(params, [[-2048, 2047, 1, -1, 0, 0, 0, 0]] * 8)
    assert len(beats) == 16
    samples, row, col, first, last = res_fields(beats[0])
    assert samples == [-2048, 2047, 1, -1] and (row, col, first, last) == (0, 0, True, False)
    assert beats[0] & 0xFFF == 0x800 and beats[0] >> 48 == 1 << 12
    assert res_fields(beats[3])[1:] == (1, 4, False, False)
    assert res_fields(beats[15])[1:] == (7, 4, False, True)
    assert beats[15] >> 48 == 7 | 4 << 6 | 1 << 13


def test_position_of_64_wide_unit():
    params = make_params(AV1, 64, 64)
    beats = residual_beats(params, [[0] * 64] * 64)
    assert len(beats) == 1024
    assert res_fields(beats[15])[1:3] == (0, 60)
    assert res_fields(beats[1023])[1:] == (63, 60, False, True)


# unit rules

def test_full_unit_with_last_flag():
    params = make_params(HEVC, 8, 8, DCT, DCT, 10)
    block = random_block(params, 1)
    output, words, errors = run_stream(unit_beats(params, block))
    assert output == expected_beats(params, block)
    assert words == [sideband(params, first=True)] and errors == 0


def test_unit_ending_early_with_last_flag():
    params = make_params(AV1, 32, 32, DCT, DCT, 10)
    block = random_block(params, 2)
    output, words, errors = run_stream(unit_beats(params, block, beat_count=11))
    assert errors == 0 and len(words) == 1
    assert output == expected_beats(params, cut(params, block, 11))


def test_full_region_without_last_flag_is_not_an_error():
    first = make_params(VP9, 8, 8, ADST, DCT, 8)
    second = make_params(VP9, 4, 4, DCT, ADST, 8)
    block_a, block_b = random_block(first, 3), random_block(second, 4)
    beats = unit_beats(first, block_a, last_flag=False) + unit_beats(second, block_b)
    output, words, errors = run_stream(beats)
    assert errors == 0 and len(words) == 2
    assert output == expected_beats(first, block_a) + expected_beats(second, block_b)


def test_single_beat_unit():
    params = make_params(AV1, 16, 16, DCT, DCT, 8)
    block = random_block(params, 5)
    units, errors, still_open = run_stream_detail(unit_beats(params, block, beat_count=1))
    assert errors == 0 and still_open is None and units[0].beats == 1


def test_stray_beats_are_dropped():
    params = make_params(HEVC, 16, 16, DCT, DCT, 10)
    block = random_block(params, 6)
    stray = unit_beats(params, random_block(params, 7))[20:30]
    output, words, errors = run_stream(stray + unit_beats(params, block))
    assert errors == ERROR_STRAY
    assert words == [sideband(params, first=True)]
    assert output == expected_beats(params, block)


def test_truncated_unit_sends_full_output():
    params = make_params(AV1, 8, 8, DCT, DCT, 8)
    block = random_block(params, 8)
    following = make_params(AV1, 8, 8, ADST, DCT, 8)
    block_b = random_block(following, 9)
    beats = unit_beats(params, block, beat_count=15, last_flag=False) + unit_beats(following, block_b)
    units, errors, _ = run_stream_detail(beats)
    output, words, _ = run_stream(beats)
    assert errors == ERROR_TRUNCATED
    assert [unit.truncated for unit in units] == [True, False]
    assert len(output) == 32
    assert output[:16] == expected_beats(params, cut(params, block, 15))
    assert output[16:] == expected_beats(following, block_b)


def test_cut_unit_does_not_swallow_the_next():
    params = make_params(AV1, 32, 32, DCT, DCT, 10)
    following = make_params(AV1, 16, 16, ADST, ADST, 10)
    block, block_b = random_block(params, 10), random_block(following, 11)
    beats = unit_beats(params, block, beat_count=50, last_flag=False) + unit_beats(following, block_b)
    output, words, errors = run_stream(beats)
    assert errors == ERROR_TRUNCATED and len(words) == 2
    assert output == expected_beats(params, cut(params, block, 50)) + expected_beats(following, block_b)


def test_illegal_unit_outputs_zeros_of_declared_size():
    params = make_params(H264, 16, 16)
    output, words, errors = run_stream(unit_beats(params, random_block(params, 12)))
    assert errors == ERROR_ILLEGAL and len(output) == 64
    assert all(res_fields(beat)[0] == [0, 0, 0, 0] for beat in output)


def test_illegal_size_code_counts_as_4x4():
    params = Params(AV1, 6, 1, DCT, DCT, 0)
    beats = [coef_beat([9, 9, 9, 9], sideband(params, index == 0)) for index in range(6)]
    legal_unit = make_params(AV1, 4, 4)
    block = random_block(legal_unit, 13)
    output, words, errors = run_stream(beats + unit_beats(legal_unit, block))
    assert errors == ERROR_ILLEGAL | ERROR_STRAY
    assert len(words) == 2
    assert output[:4] == residual_beats(make_params(AV1, 4, 4), [[0] * 4] * 4)
    assert output[4:] == expected_beats(legal_unit, block)


def test_illegal_64_unit_ending_early_outputs_full_size():
    params = make_params(HEVC, 64, 64)
    output, _, errors = run_stream(unit_beats(params, random_block(params, 14), beat_count=20))
    assert errors == ERROR_ILLEGAL and len(output) == 1024


def test_parameters_come_from_the_first_beat():
    params = make_params(AV1, 16, 4, ADST, DCT, 10)
    block = random_block(params, 15)
    other = Params(HEVC, 7, 7, 5, 6, 0)
    beats = unit_beats(params, block, later_sideband=other)
    output, words, errors = run_stream(beats)
    assert errors == 0 and output == expected_beats(params, block)


def test_units_in_start_order_with_open_unit_left():
    params = make_params(VP9, 4, 4)
    block = random_block(params, 16)
    beats = unit_beats(params, block) + unit_beats(params, block, beat_count=2, last_flag=False)
    units, errors, still_open = run_stream_detail(beats)
    assert len(units) == 1 and still_open is not None and still_open.beats == 2
