import pytest

from osd_model import compositor
from osd_model.compositor import Box, blend, blend_channel, select, compose_pixel
from osd_model.overlay import Overlay


def rgb(r, g, b):
    return (r << 20) | (g << 10) | b


def check_blend(channel):
    assert channel(1023, 0, 0) == 1023
    assert channel(1023, 0, 15) == 0
    assert channel(1023, 0, 8) == 477        # (7161 + 7) / 15 = 477.9
    assert channel(100, 1000, 5) == 400      # (1000 + 5000 + 7) / 15 = 400.5
    assert channel(0, 1, 8) == 1             # (8 + 7) / 15
    assert channel(0, 1, 7) == 0             # (7 + 7) / 15
    assert channel(1023, 1023, 9) == 1023


def bad_channel(base, glyph, c):
    return (base * (15 - c) + glyph * c) // 15


def test_blend():
    check_blend(blend_channel)
    with pytest.raises(AssertionError):
        check_blend(bad_channel)
    assert blend(rgb(1023, 0, 100), rgb(0, 1023, 1000), 5) == rgb(682, 341, 400)


def boxes_for_selection():
    boxes = [Box() for _ in range(18)]
    boxes[2] = Box(x=101, y=10, enable=1, window=3, glyph=rgb(1023, 1023, 1023))
    boxes[5] = Box(x=100, y=10, enable=1, window=3, glyph=rgb(0, 0, 1023))
    boxes[6] = Box(x=0, y=0, enable=1, window=1, opaque=1, panel=rgb(5, 6, 7))
    boxes[16] = Box(x=600, y=0, enable=1, window=3)
    boxes[1] = Box(x=100, y=10, enable=0, window=3)
    return boxes


def check_selection(chooser):
    boxes = boxes_for_selection()
    # box 2 at x = 100 (bits 1:0 ignored) wins over box 5, box 1 is off
    assert chooser(boxes, 100, 10, 3) == 2
    assert chooser(boxes, 611, 37, 3) == 2
    assert chooser(boxes, 612, 10, 3) == 16
    assert chooser(boxes, 99, 10, 3) is None
    assert chooser(boxes, 100, 38, 3) is None
    # window mismatch falls through to a box whose window matches
    assert chooser(boxes, 120, 12, 1) == 6
    assert chooser(boxes, 120, 12, 2) is None
    # box 16 is 32 lines high
    assert chooser(boxes, 700, 31, 3) == 16
    assert chooser(boxes, 700, 32, 3) is None


def highest_index(boxes, px, py, tag):
    found = None
    for index, box in enumerate(boxes):
        if compositor.covers(box, index, px, py) and box.window == tag:
            found = index
    return found


def test_selection():
    check_selection(select)
    with pytest.raises(AssertionError):
        check_selection(highest_index)


def test_compose_pixel():
    boxes = boxes_for_selection()
    pixel = rgb(300, 600, 900)
    levels = {2: 15, 5: 15, 6: 8, 16: 0}
    lookup = lambda box, x, y: levels[box]
    assert compose_pixel(boxes, 104, 12, pixel, 3, lookup) == (2, rgb(1023, 1023, 1023))
    assert compose_pixel(boxes, 104, 12, pixel, 7, lookup) == (None, pixel)
    # opaque panel blends with the glyph colour (0) instead of the input
    assert compose_pixel(boxes, 20, 5, pixel, 1, lookup) == (6, rgb(2, 3, 3))
    assert compose_pixel(boxes, 700, 5, pixel, 3, lookup) == (16, pixel)


def test_coverage_offset_uses_aligned_x():
    boxes = [Box() for _ in range(18)]
    boxes[0] = Box(x=7, y=3, enable=1, window=0, glyph=rgb(1023, 1023, 1023))
    seen = []
    compose_pixel(boxes, 9, 4, 0, 0, lambda box, x, y: seen.append((box, x, y)) or 15)
    assert seen == [(0, 5, 1)]


def test_active_set_changes_at_sof():
    memory = Overlay()
    words = [0] * (28 * 32)
    words[0] = 0xFFFFFFFF
    memory.write_label(0, words)
    unit = compositor.Compositor(memory)
    white = rgb(1023, 1023, 1023)
    unit.write_box(0, Box(x=0, y=0, enable=1, window=0, glyph=0))
    first = unit.beat(white * (1 | 1 << 30 | 1 << 60 | 1 << 90), 0, sof=1, eol=0)
    assert first == 0
    # a change mid-frame waits for the next vin_sof
    unit.write_box(0, Box())
    assert unit.beat(white | white << 30, 0, sof=0, eol=1) == 0
    assert unit.beat(white, 0, sof=1, eol=1) == white


def test_register_round_trip():
    box = Box(x=4093, y=8191, enable=1, opaque=1, window=9, glyph=0x3FFFFFFF, panel=0x155)
    assert Box.from_registers(*box.registers()) == box
    assert Box.from_registers(0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF).window == 15
