from dataclasses import dataclass


@dataclass(frozen=True)
class Ctrl:
    enable: int = 1
    bist_sel: int = 0

    @property
    def value(self):
        return self.enable | self.bist_sel << 1


def ctrl_write(ctrl, data, enable_before, busy, mbist_busy):
    """CTRL after a write of data.

    ctrl holds CTRL in the cycle of the write, enable_before ENABLE in the two
    core cycles before it, busy is STATUS.BUSY and mbist_busy is
    STATUS.MBIST_BUSY.
    """
    enable = data & 1
    if mbist_busy:
        return Ctrl(enable, ctrl.bist_sel)
    opens = not enable and not ctrl.enable and not any(enable_before) and not busy
    return Ctrl(enable, data >> 1 & 1 if opens else 0)
