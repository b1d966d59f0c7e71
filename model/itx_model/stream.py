"""Coefficient and residual streams of the block, and the unit rules between them."""

from dataclasses import dataclass, field

from .arith import Events, to_signed, to_unsigned
from .transform import Params, transform_unit

COEF_BITS = 18
SIDEBAND_SHIFT = 72
RESIDUAL_BITS = 12
POSITION_SHIFT = 48

FIRST_BIT = 15
LAST_BIT = 16

ERROR_STRAY = 1
ERROR_TRUNCATED = 2
ERROR_ILLEGAL = 4

POSITION_FIRST = 1 << 12
POSITION_LAST = 1 << 13


# sideband and beat packing

def sideband(params, first=False, last=False, reserved=0):
    return (params.size_w
            | params.size_h << 3
            | params.codec << 6
            | params.kernel_row << 8
            | params.kernel_col << 11
            | params.depth10 << 14
            | int(first) << FIRST_BIT
            | int(last) << LAST_BIT
            | (reserved & 0x7F) << 17)


def params_of(sideband_word):
    return Params(codec=sideband_word >> 6 & 3,
                  size_w=sideband_word & 7,
                  size_h=sideband_word >> 3 & 7,
                  kernel_row=sideband_word >> 8 & 7,
                  kernel_col=sideband_word >> 11 & 7,
                  depth10=sideband_word >> 14 & 1)


def coef_beat(coefficients, sideband_word):
    value = sideband_word << SIDEBAND_SHIFT
    for lane, coefficient in enumerate(coefficients):
        value |= to_unsigned(coefficient, COEF_BITS) << (COEF_BITS * lane)
    return value


def beat_sideband(beat):
    return beat >> SIDEBAND_SHIFT & 0xFFFFFF


def beat_coefficients(beat):
    return [to_signed(beat >> (COEF_BITS * lane), COEF_BITS) for lane in range(4)]


def res_beat(samples, row, col, first, last):
    value = 0
    for lane, sample in enumerate(samples):
        value |= to_unsigned(sample, RESIDUAL_BITS) << (RESIDUAL_BITS * lane)
    position = row | col << 6
    if first:
        position |= POSITION_FIRST
    if last:
        position |= POSITION_LAST
    return value | position << POSITION_SHIFT


def res_fields(beat):
    """(samples, row, col, first, last) of one residual beat."""
    samples = [to_signed(beat >> (RESIDUAL_BITS * lane), RESIDUAL_BITS) for lane in range(4)]
    position = beat >> POSITION_SHIFT
    return (samples, position & 63, position >> 6 & 63,
            bool(position & POSITION_FIRST), bool(position & POSITION_LAST))


def full_beats(params):
    return params.coded_width * params.coded_height // 4


def unit_beats(params, coeffs2d, beat_count=None, last_flag=True, reserved=0,
               later_sideband=None):
    """Beats of one unit in raster order over its coded region.

    beat_count shortens the unit; last_flag puts the last flag on its final
    beat.  later_sideband, when given, replaces the parameter fields of every
    beat after the first (only the first beat's parameters count).
    """
    total = full_beats(params)
    count = total if beat_count is None else beat_count
    cw = params.coded_width
    beats = []
    for index in range(count):
        row, col = divmod(4 * index, cw)
        lanes = [coeffs2d[row][col + lane] if row < len(coeffs2d) else 0 for lane in range(4)]
        first = index == 0
        last = last_flag and index == count - 1
        base = params if first or later_sideband is None else later_sideband
        beats.append(coef_beat(lanes, sideband(base, first, last, reserved)))
    return beats


def residual_beats(params, residual):
    width, height = params.width, params.height
    total = width * height // 4
    beats = []
    for index in range(total):
        row, col = divmod(4 * index, width)
        beats.append(res_beat(residual[row][col:col + 4], row, col, index == 0, index == total - 1))
    return beats


# unit rules

@dataclass
class Unit:
    sideband: int
    params: Params
    coefficients: list
    beats: int = 0
    truncated: bool = False
    ended_by_last: bool = False
    residual: list = None
    events: Events = field(default_factory=Events)

    @property
    def word(self):
        return self.sideband & 0xFFFFFF


def _open_unit(sideband_word):
    params = params_of(sideband_word)
    rows = [[0] * params.width for _ in range(params.height)]
    return Unit(sideband_word, params, rows)


def _close_unit(unit):
    if unit.params.legal:
        unit.residual = transform_unit(unit.params, unit.coefficients, unit.events)
    else:
        unit.residual = [[0] * unit.params.width for _ in range(unit.params.height)]


def run_stream_detail(beats):
    """(closed units in start order, error flags, unit still open at the end or None)."""
    units = []
    errors = 0
    current = None

    for beat in beats:
        word = beat_sideband(beat)
        first = word >> FIRST_BIT & 1
        last = word >> LAST_BIT & 1

        if first:
            if current is not None:
                current.truncated = True
                errors |= ERROR_TRUNCATED
                _close_unit(current)
                units.append(current)
            current = _open_unit(word)
            if not current.params.legal:
                errors |= ERROR_ILLEGAL
        elif current is None:
            errors |= ERROR_STRAY
            continue

        row, col = divmod(4 * current.beats, current.params.coded_width)
        current.coefficients[row][col:col + 4] = beat_coefficients(beat)
        current.beats += 1

        if last or current.beats == full_beats(current.params):
            current.ended_by_last = bool(last)
            _close_unit(current)
            units.append(current)
            current = None

    return units, errors, current


def run_stream(beats):
    """(expected residual beats, unit words, ERROR register bits) of a coefficient stream."""
    units, errors, _ = run_stream_detail(beats)
    output = []
    for unit in units:
        output.extend(residual_beats(unit.params, unit.residual))
    return output, [unit.word for unit in units], errors
