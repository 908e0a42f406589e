"""Labels used as test cases, each an outline or a list of segments."""

from dataclasses import dataclass

from . import glyphs
from .segment import EMPTY, from_edge

FLAG_LANE_ERROR = 1
FLAG_OVERFLOW = 2
FLAG_NO_LAST = 4


@dataclass
class Case:
    name: str
    box: int
    segments: list                  # beats in sending order
    contours: list = None           # outline, when the label has one
    sent: list = None               # indices of beats the intake forwards
    flags: int = 0
    last: bool = True               # the final beat carries tlast


def _rect(x0, y0, x1, y1):
    # outer orientation, winding +1 inside
    return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]


def _sorted(segments):
    return sorted(segments, key=lambda segment: segment.start_line)


def text_case(name, box, rows):
    contours = []
    for row in rows:
        contours += glyphs.layout(**row)
    return Case(name, box, glyphs.segments_of(contours), contours)


TEXTS = [
    dict(text="LIVE VIDEO", cap=20, baseline=24, left=12.3),
    dict(text="AUDIO MUTE", cap=20, baseline=24.4, left=8.6, stroke=7),
    dict(text="CH 14 HDMI", cap=22, baseline=25, left=30.1, stroke=17),
    dict(text="PICTURE MODE", cap=18, baseline=23, left=4.75, skew=0.18),
    dict(text="ZOOM 100", cap=24, baseline=26.2, left=100.4, stroke=12),
    dict(text="AUTO TUNE", cap=20, baseline=23.7, left=250.9, stroke=9),
    dict(text="WAVE FORM", cap=21, baseline=24.5, left=60.2, stroke=6),
    dict(text="NEXT TRACK", cap=20, baseline=24, left=2.1, stroke=18),
    dict(text="EXIT MENU", cap=16, baseline=22, left=300.45, skew=0.25),
    dict(text="ON AIR", cap=25, baseline=26.5, left=180.0, stroke=20),
    dict(text="POWER OFF", cap=20, baseline=24, left=140.33, stroke=10),
    dict(text="TIMER 47", cap=19.5, baseline=23.25, left=20.0, skew=-0.12),
    dict(text="VOLUME 71", cap=20, baseline=24, left=333.7, stroke=8),
    dict(text="INPUT 4", cap=23, baseline=25.6, left=8.8),
    dict(text="NO INPUT", cap=20, baseline=24, left=190.1, stroke=5),
    dict(text="RECORD", cap=22, baseline=25, left=420.3 - 120, stroke=14, skew=0.1),
    dict(text="CAPTION ON", cap=24, baseline=28, left=16.6, stroke=13),
]


def text_cases():
    cases = [text_case(f"text_{box:02d}", box, [row]) for box, row in enumerate(TEXTS)]
    cases.append(text_case("text_17", 17, [
        dict(text="ENTER PIN", cap=11, baseline=13.5, left=6.4, stroke=12),
        dict(text="7410 - 0147 - 4017", cap=11, baseline=28.75, left=6.4, stroke=9,
             spacing=10)]))
    return cases


def bars(count, top=2.0, bottom=26.0, kink_line=None):
    """count rectangles across the box; a kink in the first adds one edge on kink_line."""
    pitch = 512 / count
    contours = []
    for i in range(count):
        x = pitch * i + 0.5 + (i % 7) * 0.11
        width = min(pitch * 0.4, 6.0) + (i % 5) * 0.13
        y0 = top + (i % 4) * 0.25
        y1 = bottom - (i % 3) * 0.25
        if i == 0 and kink_line is not None:
            contours.append([(x, y0), (x - 1.5, kink_line + 0.25), (x, y1), (x + width, y1),
                             (x + width, y0)])
        else:
            contours.append(_rect(x, y0, x + width, y1))
    return contours


def outline_case(name, box, contours):
    return Case(name, box, glyphs.segments_of(contours), contours)


def live_cases():
    cases = []
    one = [[(200.37, 3.0), (200.37, 14.0)], [(320.9, 24.3), (300.2, 15.6)]]
    segments = _sorted([from_edge(*a, *b) for a, b in one])
    cases.append(Case("live_1", 1, segments))
    cases.append(outline_case("live_2", 2, [[(256.4, 3.2), (210.9, 22.7), (300.1, 22.7)]]))
    cases.append(outline_case("live_3", 4, bars(1, kink_line=12)))
    cases.append(outline_case("live_63", 5, bars(31, kink_line=12)))
    cases.append(outline_case("live_64", 6, bars(32)))
    cases.append(outline_case("live_127", 7, bars(63, kink_line=12)))
    cases.append(outline_case("live_128", 16, bars(64, bottom=30.0)))
    return cases


def apex_case():
    contours = []
    # narrow spikes with the apex in the last pixel of a word
    for number, word in enumerate(range(0, 128, 9)):
        apex = 4 * word + 3 + 0.2 + 0.05 * (number % 12)
        top = 1.0 + 0.25 * (number % 4) + 0.13
        contours.append([(apex, top), (apex - 2.0, top + 10), (apex + 2.0, top + 10)])
    contours.append([(511.5, 1.3), (509.5, 11.3), (513.5 - 2.0, 11.3)])
    # sharp-apex glyphs placed so that the apex lands at 4k+3.5
    scale = 12 / glyphs.CAP
    for number, word in enumerate(range(4, 124, 10)):
        apex = 4 * word + 3.5
        left = apex - 38 * scale
        contours += glyphs.layout("A", cap=12, baseline=26.0, left=left, stroke=8)
    # thin strokes inside one pixel of a word's last column
    for word in range(2, 128, 11):
        x = 4 * word + 3.2
        contours.append(_rect(x, 12.1, x + 0.35, 13.9))
    return outline_case("apex", 8, contours)


def overflow_case():
    contours = bars(64, top=2.0, bottom=26.0)
    for i in range(0, 64, 16):
        contours[i] = _rect(contours[i][0][0], contours[i][0][1], contours[i][3][0], 15.0)
    segments = glyphs.segments_of(contours)
    late = glyphs.segments_of([_rect(260.1, 16.5, 262.7, 22.0)])
    extra_first = from_edge(260.6, 2.1, 260.6, 20.0)
    extra_later = from_edge(130.2, 10.2, 130.2, 20.0)
    ordered = _sorted(segments + [extra_first, extra_later] + late)
    # the stable sort keeps the extra edge behind the 128 bar edges of line 2
    return Case("live_129", 9, ordered, flags=FLAG_OVERFLOW)


def slope_contours(slope):
    if slope == 0.5:
        return [[(120.3, 2.0), (132.3, 26.0), (368.6, 26.0), (380.6, 2.0)]]
    if slope == 4:
        return [[(40.2, 2.0), (136.2, 26.0), (374.7, 26.0), (470.7, 2.0)]]
    if slope == 32:
        return [[(60.4, 4.0), (60.4, 16.0), (444.4, 16.0)],
                [(400.7, 17.0), (112.7, 26.0), (400.7, 26.0)]]
    if slope == 500:
        return [[(6.2, 10.0), (6.2, 20.0), (506.2, 20.0), (506.2, 11.0)],
                [(505.9, 22.0), (5.9, 23.0), (5.9, 26.0), (505.9, 26.0)]]
    raise ValueError(slope)


def slope_cases():
    names = {0.5: "slope_0p5", 4: "slope_4", 32: "slope_32", 500: "slope_500"}
    return [outline_case(names[slope], box, slope_contours(slope))
            for slope, box in ((0.5, 10), (4, 11), (32, 12), (500, 13))]


def overlap_case():
    contours = [
        _rect(50.3, 3.0, 150.6, 24.0), _rect(100.2, 6.0, 200.7, 20.0),
        _rect(250.4, 3.0, 350.1, 24.0), _rect(300.3, 8.0, 400.9, 18.0)[::-1],
        _rect(420.2, 3.0, 480.2, 24.0), _rect(430.6, 5.0, 490.6, 22.0),
        _rect(440.3, 7.0, 500.3, 20.0),
    ]
    return Case("overlap", 14, glyphs.segments_of(contours), None)


def clipped_case():
    contours = [
        _rect(40.3, 20.3, 120.8, 31.7),
        [(300.0, 10.0), (260.0, 31.9), (340.0, 31.9)],
        _rect(-6.3, 2.0, 4.7, 8.0),
        _rect(505.3, 2.0, 511.7, 8.0),
        [(470.4, 10.0), (520.4, 18.0), (540.4, 18.0), (490.4, 10.0)],
    ]
    below = glyphs.segments_of([_rect(200.5, 29.2, 230.5, 31.5)])
    segments = glyphs.segments_of(contours) + below
    return Case("clipped", 15, segments, contours)


def relabel_cases():
    busy = text_case("relabel_a", 3, [
        dict(text="MIXER WAVE NOW 1470 ZONE AIR", cap=11, baseline=12.5, left=3.3, stroke=11,
             spacing=9),
        dict(text="WAVE FORM TIMER 4701 ON AIR", cap=11, baseline=26.5, left=3.3, stroke=11,
             spacing=9)])
    other = text_case("relabel_b", 3, [dict(text="NEW TEXT", cap=20, baseline=24, left=150.6)])
    return [busy, other]


def out_of_order_case():
    contours = glyphs.layout("ORDER", cap=20, baseline=24, left=30.2)
    segments = glyphs.segments_of(contours)
    bar = glyphs.segments_of([_rect(400.3, 3.0, 420.8, 24.0)])
    left_edge = next(segment for segment in bar if segment.dir == 1)
    right_edge = next(segment for segment in bar if segment.dir == 0)
    ordered = _sorted(segments + [right_edge])
    position = next(i for i, segment in enumerate(ordered) if segment.start_line >= 10) + 1
    beats = ordered[:position] + [left_edge] + ordered[position:]
    sent = [i for i in range(len(beats)) if i != position]
    return Case("out_of_order", 2, beats, sent=sent, flags=FLAG_LANE_ERROR)


def restart_case():
    full = text_case("restart_cut", 5, [dict(text="CUT HERE", cap=20, baseline=24, left=64.4)])
    keep = len(full.segments) * 3 // 5
    return Case("restart_cut", 5, full.segments[:keep], flags=FLAG_NO_LAST, last=False)


def _tick(entry, late):
    """Bar over one or two lines whose right edge lies in the last pixel of word entry - 1.

    The right edge breaks after its first subscanline, so the lower piece
    starts on an odd subscanline. The bar starts on 4L, or on 4L+2 when late
    is set, and ends on 4L+6.
    """
    right = 4 * entry - 1 + ((37 * entry) % 63 + 1) / 64 + 1 / 256
    line = 1 + (5 * entry) % 26
    top = line + 0.5 * late
    return [(right - 1.75, top), (right - 1.75, line + 1.75), (right, line + 1.75),
            (right, top + 0.25), (right, top)]


def _pieces_in_order(contours):
    # upper piece ahead of the lower one, then all by start line
    segments = []
    for contour in contours:
        segments += sorted(glyphs.segments_of([contour]), key=lambda segment: segment.y0)
    return _sorted(segments)


def short_edge_cases():
    """Short bars over every carry entry, wound +1 in short_edges and cut as holes in short_holes.

    A bar's right edge carries a negative share in short_edges and a positive
    one in short_holes. Each label has more than 380 edges and at most 28
    live on a line, so edges retire and their entries are reused all along.
    """
    bars = [_tick(entry, entry % 2) for entry in range(1, 128)]
    # last columns: right edges in pixels 510 and 511
    for left, right, line in ((509.3, 510.8, 3), (510.2, 511.55, 9), (510.6, 511.98, 15),
                              (511.1, 511.9, 21)):
        bars.append([(left, line), (left, line + 1.75), (right, line + 1.75),
                     (right, line + 0.25), (right, line)])
    edges = Case("short_edges", 12, _pieces_in_order(bars), bars)

    holes = [_tick(entry, 1 - entry % 2)[::-1] for entry in range(1, 128)]
    panel = [_rect(0.6, 0.25, 511.6, 27.9)] + holes
    return [edges, Case("short_holes", 13, _pieces_in_order(panel), panel)]


def all_cases():
    cases = text_cases()
    cases.append(Case("empty", 0, [EMPTY]))
    cases += live_cases()
    cases.append(apex_case())
    cases.append(overflow_case())
    cases += slope_cases()
    cases.append(overlap_case())
    cases.append(clipped_case())
    cases += relabel_cases()
    cases.append(out_of_order_case())
    cases.append(restart_case())
    cases += short_edge_cases()
    return cases
