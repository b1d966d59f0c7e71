from collections import Counter


class Events(Counter):
    """Counts every clamp or saturation that changed a value, by name."""

    def fired(self):
        return sorted(name for name, count in self.items() if count)


def round2(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def saturate(value, bits, events=None, name=None):
    """Saturate to a signed two's complement range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    if value > high:
        result = high
    elif value < low:
        result = low
    else:
        return value
    if events is not None:
        events[name or f"sat{bits}"] += 1
    return result


def saturate_all(values, bits, events=None, name=None):
    return [saturate(value, bits, events, name) for value in values]


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
