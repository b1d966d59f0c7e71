import pytest

from itx_model.registers import Ctrl, ctrl_write

DISABLED = Ctrl(enable=0, bist_sel=0)
SELECTED = Ctrl(enable=0, bist_sel=1)


def test_reset_value():
    assert Ctrl().value == 0x1


def test_write_2_while_enable_is_1():
    assert ctrl_write(Ctrl(), 0x2, (1, 1), busy=0, mbist_busy=0) == Ctrl(enable=0, bist_sel=0)


def test_write_2_after_two_disabled_cycles_while_idle():
    assert ctrl_write(DISABLED, 0x2, (0, 0), busy=0, mbist_busy=0) == SELECTED


@pytest.mark.parametrize("enable_before", [(0, 1), (1, 0)])
def test_write_2_after_one_disabled_cycle(enable_before):
    assert ctrl_write(DISABLED, 0x2, enable_before, busy=0, mbist_busy=0).bist_sel == 0


def test_write_2_with_enable_set_in_the_cycle_before():
    assert ctrl_write(Ctrl(enable=1), 0x2, (0, 0), busy=0, mbist_busy=0).bist_sel == 0


def test_write_2_while_busy():
    assert ctrl_write(DISABLED, 0x2, (0, 0), busy=1, mbist_busy=0).bist_sel == 0


def test_write_3_does_not_select():
    assert ctrl_write(DISABLED, 0x3, (0, 0), busy=0, mbist_busy=0) == Ctrl(enable=1, bist_sel=0)


@pytest.mark.parametrize("data", [0x0, 0x1])
def test_other_writes_clear(data):
    assert ctrl_write(SELECTED, data, (0, 0), busy=0, mbist_busy=0) == Ctrl(enable=data, bist_sel=0)


@pytest.mark.parametrize("bist_sel", [0, 1])
@pytest.mark.parametrize("data", [0x0, 0x1, 0x2, 0x3])
@pytest.mark.parametrize("enable_before", [(0, 0), (1, 1)])
def test_any_write_during_mbist_keeps_bist_sel(bist_sel, data, enable_before):
    after = ctrl_write(Ctrl(enable=0, bist_sel=bist_sel), data, enable_before, busy=0, mbist_busy=1)
    assert after == Ctrl(enable=data & 1, bist_sel=bist_sel)
