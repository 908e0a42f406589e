"""Segment words of the label stream."""

from dataclasses import dataclass
import math

FRACTION_BITS = 14
ONE = 1 << FRACTION_BITS
X0_BITS = 24
SLOPE_BITS = 22
BOX_COUNT = 18


def box_lines(box):
    if not 0 <= box < BOX_COUNT:
        raise ValueError(f"box {box} out of range")
    return 28 if box < 16 else 32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Segment:
    x0: int        # Q10.14 pixels at the middle of subscanline y0
    slope: int     # Q8.14 pixels per subscanline
    y0: int
    y1: int
    dir: int       # 1 adds +1, 0 adds -1

    @property
    def empty(self):
        return self.y1 < self.y0

    @property
    def start_line(self):
        return self.y0 >> 2

    @property
    def weight(self):
        return 1 if self.dir else -1

    def x_at(self, subscanline):
        return self.x0 + (subscanline - self.y0) * self.slope

    def clipped(self, lines):
        """The segment as the lane sees it in a box of the given height."""
        last = 4 * lines - 1
        if self.y0 > last:
            return None
        segment = Segment(self.x0, self.slope, self.y0, min(self.y1, last), self.dir)
        return None if segment.empty else segment


EMPTY = Segment(0, 0, 1, 0, 0)


def encode(segment):
    for name, value, bits in (("x0", segment.x0, X0_BITS), ("slope", segment.slope, SLOPE_BITS)):
        if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
            raise ValueError(f"{name} {value} does not fit {bits} bits")
    if not (0 <= segment.y0 < 128 and 0 <= segment.y1 < 128 and segment.dir in (0, 1)):
        raise ValueError(f"bad segment {segment}")
    return ((segment.x0 & 0xFFFFFF) << 40
            | (segment.slope & 0x3FFFFF) << 18
            | segment.y0 << 11
            | segment.y1 << 4
            | segment.dir << 3)


def decode(word):
    if not 0 <= word < (1 << 64):
        raise ValueError("segment word is 64 bits")
    return Segment(x0=signed(word >> 40, X0_BITS),
                   slope=signed(word >> 18, SLOPE_BITS),
                   y0=(word >> 11) & 0x7F,
                   y1=(word >> 4) & 0x7F,
                   dir=(word >> 3) & 1)


def from_edge(xa, ya, xb, yb):
    """Segment for the edge (xa, ya) to (xb, yb) in box pixels, or None.

    The edge takes every subscanline whose middle lies in [top, bottom) of the
    edge. x0 and slope are rounded to the nearest step, so a long edge may drift
    by up to 127 half steps (0.004 pixel) at its far end.
    """
    if ya == yb:
        return None
    direction = 1 if yb > ya else 0
    if ya > yb:
        xa, ya, xb, yb = xb, yb, xa, ya
    y0 = math.ceil(4 * ya - 0.5)
    y1 = math.ceil(4 * yb - 0.5) - 1
    y0 = max(y0, 0)
    if y1 < y0:
        return None
    if y1 > 127:
        raise ValueError(f"edge below subscanline 127 ({yb})")
    dxdy = (xb - xa) / (yb - ya)
    x_first = xa + ((y0 + 0.5) / 4 - ya) * dxdy
    return Segment(x0=round(x_first * ONE), slope=round(dxdy / 4 * ONE),
                   y0=y0, y1=y1, dir=direction)
