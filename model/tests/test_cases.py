import filecmp
import os
import subprocess
import sys

import pytest

from itx_model.stream import ERROR_TRUNCATED, res_fields, run_stream

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(MODEL, "..", "tests", "cases")


def read_hex(name, kind):
    path = os.path.join(CASES, f"{name}.{kind}.hex")
    with open(path) as stream:
        lines = stream.read().split()
    count = int(lines[0], 16)
    assert count == len(lines) - 1, path
    return [int(line, 16) for line in lines[1:]]


def samples(name):
    return [value for beat in read_hex(name, "res") for value in res_fields(beat)[0]]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--out", str(out)],
                   check=True, capture_output=True)
    return out


def test_committed_cases_match_the_generator(regenerated):
    names = sorted(os.listdir(regenerated))
    assert len(names) > 40
    match, mismatch, errors = filecmp.cmpfiles(regenerated, CASES, names, shallow=False)
    assert mismatch == [] and errors == []


def test_every_case_replays_through_the_stream_model():
    names = sorted({entry.split(".")[0] for entry in os.listdir(CASES) if entry.endswith(".hex")})
    assert "workload" in names and "illegal" in names
    for name in names:
        output, words, _ = run_stream(read_hex(name, "coef"))
        assert output == read_hex(name, "res"), name
        assert words == read_hex(name, "units"), name


def test_r3_h264_dc_file():
    assert set(samples("r3_h264_dc")) == {625}


def test_r3_vp9_flat_file():
    assert set(samples("r3_vp9_flat")) == {400}


def test_sat12_hevc_file():
    values = samples("sat12_hevc")
    assert max(values) == 2047 and values.count(2047) > 32


def test_trunc_out_file():
    output, words, errors = run_stream(read_hex("trunc_out", "coef"))
    assert errors == ERROR_TRUNCATED and len(words) == 2 and len(output) == 32
    assert [res_fields(beat)[3:] for beat in (output[0], output[15], output[16], output[31])] == [
        (True, False), (False, True), (True, False), (False, True)]


def test_workload_has_three_units_per_size():
    words = read_hex("workload", "units")
    sizes = [(word & 0x3F, word >> 6 & 3) for word in words]
    groups = len(words) // 3
    assert groups == 31
    for index in range(0, 3 * groups, 3):
        if (sizes[index][1], sizes[index + 1][1]) == (1, 1) and sizes[index] != sizes[index + 1]:
            continue
        assert sizes[index] == sizes[index + 1] == sizes[index + 2]
    assert all(word >> 15 & 1 for word in words)
