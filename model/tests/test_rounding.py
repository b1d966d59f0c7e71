import os

import pytest

from find_rounding_vectors import Search, STAGED_KERNELS, unit_params
from gen_cases import ROUNDING_UNITS, rounding_case_name
from itx_model import single_rounding
from itx_model.stream import run_stream_detail

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases")

PORT_CASES = ["r1_av1_dct8"] + [rounding_case_name(*unit[:3]) for unit in ROUNDING_UNITS]


def committed_unit(name):
    with open(os.path.join(CASES, f"{name}.coef.hex")) as stream:
        beats = [int(line, 16) for line in stream.read().split()[1:]]
    units, errors, still_open = run_stream_detail(beats)
    assert len(units) == 1 and errors == 0 and still_open is None
    return units[0]


def test_every_staged_kernel_has_a_case():
    assert sorted(unit[:3] for unit in ROUNDING_UNITS) == sorted(STAGED_KERNELS)


@pytest.mark.parametrize("name", PORT_CASES)
def test_staged_rounding_shows_at_the_port(name):
    unit = committed_unit(name)
    params = unit.params
    nonzero = [value for row in unit.coefficients for value in row if value]
    assert 1 <= len(nonzero) <= 2
    assert all(abs(value) < 1 << (params.bit_depth + 7) for value in nonzero)
    assert not unit.events.fired()
    assert unit.residual != single_rounding.transform_unit(params, unit.coefficients)


def test_single_rounding_stays_within_one():
    unit = committed_unit("r1_av1_dct64_port")
    single = single_rounding.transform_unit(unit.params, unit.coefficients)
    differences = [abs(a - b) for staged_row, single_row in zip(unit.residual, single)
                   for a, b in zip(staged_row, single_row)]
    assert max(differences) == 1


@pytest.mark.parametrize("unit", [unit for unit in ROUNDING_UNITS if unit[2] <= 8],
                         ids=lambda unit: rounding_case_name(*unit[:3]))
def test_search_finds_the_table_entry(unit):
    codec, kernel, length, place, value = unit
    assert Search(unit_params(codec, kernel, length)).first(abs(value)) == ((place, value),)
