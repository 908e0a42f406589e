"""Compositor: box selection and blend per pixel."""

from dataclasses import dataclass

from .segment import box_lines, BOX_COUNT

CHANNEL_MASK = 0x3FF
NO_BOX = None


@dataclass(frozen=True)
class Box:
    x: int = 0
    y: int = 0
    enable: int = 0
    opaque: int = 0
    window: int = 0
    glyph: int = 0
    panel: int = 0

    @classmethod
    def from_registers(cls, position, control, glyph, panel):
        return cls(x=position & 0x1FFF, y=(position >> 16) & 0x1FFF,
                   enable=control & 1, opaque=(control >> 1) & 1,
                   window=(control >> 4) & 15,
                   glyph=glyph & 0x3FFFFFFF, panel=panel & 0x3FFFFFFF)

    def registers(self):
        return ((self.y << 16) | self.x,
                (self.window << 4) | (self.opaque << 1) | self.enable,
                self.glyph, self.panel)


def covers(box, index, px, py):
    left = box.x & ~3
    return (bool(box.enable) and left <= px < left + 512
            and box.y <= py < box.y + box_lines(index))


def select(boxes, px, py, tag):
    """Lowest-index enabled box covering the pixel with window equal to tag."""
    for index, box in enumerate(boxes):
        if covers(box, index, px, py) and box.window == tag:
            return index
    return NO_BOX


def blend_channel(base, glyph, c):
    return (base * (15 - c) + glyph * c + 7) // 15


def blend(base, glyph, c):
    if not 0 <= c <= 15:
        raise ValueError("coverage is 0..15")
    out = 0
    for shift in (0, 10, 20):
        out |= blend_channel((base >> shift) & CHANNEL_MASK,
                             (glyph >> shift) & CHANNEL_MASK, c) << shift
    return out


def compose_pixel(boxes, px, py, pixel, tag, coverage):
    """(selected box or None, output pixel); coverage(box, x, y) gives 0..15."""
    index = select(boxes, px, py, tag)
    if index is NO_BOX:
        return index, pixel
    box = boxes[index]
    c = coverage(index, px - (box.x & ~3), py - box.y)
    base = box.panel if box.opaque else pixel
    return index, blend(base, box.glyph, c)


class Compositor:
    """Frame-level view: programmed set, active set copied at vin_sof."""

    def __init__(self, overlay):
        self.overlay = overlay
        self.programmed = [Box() for _ in range(BOX_COUNT)]
        self.active = list(self.programmed)
        self.x = 0
        self.y = 0

    def write_box(self, index, box):
        self.programmed[index] = box

    def beat(self, data, tags, sof, eol):
        """One accepted vin beat; returns the vout data word."""
        if sof:
            self.active = list(self.programmed)
            self.x = 0
            self.y = 0
        out = 0
        for i in range(4):
            pixel = (data >> (30 * i)) & 0x3FFFFFFF
            tag = (tags >> (4 * i)) & 15
            _, value = compose_pixel(self.active, self.x + i, self.y, pixel, tag,
                                     self.overlay.coverage)
            out |= value << (30 * i)
        if eol:
            self.x = 0
            self.y += 1
        else:
            self.x += 4
        return out
