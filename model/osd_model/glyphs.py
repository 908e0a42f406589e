"""Glyph outlines of our own, on a 100-unit cap height with y down."""

import math

from .segment import from_edge

CAP = 100.0


def _intersect(p1, p2, p3, p4):
    """Intersection of the lines p1-p2 and p3-p4."""
    (x1, y1), (x2, y2), (x3, y3), (x4, y4) = p1, p2, p3, p4
    det = (x1 - x2) * (y3 - y4) - (y1 - y2) * (x3 - x4)
    a = x1 * y2 - y1 * x2
    b = x3 * y4 - y3 * x4
    return ((a * (x3 - x4) - (x1 - x2) * b) / det, (a * (y3 - y4) - (y1 - y2) * b) / det)


def _arc(cx, cy, rx, ry, start, stop, steps):
    """Points on an ellipse from angle start to stop (degrees, 90 points down)."""
    points = []
    for i in range(steps + 1):
        angle = math.radians(start + (stop - start) * i / steps)
        points.append((cx + rx * math.cos(angle), cy + ry * math.sin(angle)))
    return points


def _rect(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


# glyph builders, each returns (contours, advance)

def _glyph_i(s):
    return [_rect(0, 0, s, CAP)], s


def _glyph_l(s):
    w = 58
    return [[(0, 0), (s, 0), (s, CAP - s), (w, CAP - s), (w, CAP), (0, CAP)]], w


def _glyph_t(s):
    w = 70
    m = w / 2
    return [[(0, 0), (w, 0), (w, s), (m + s / 2, s), (m + s / 2, CAP), (m - s / 2, CAP),
             (m - s / 2, s), (0, s)]], w


def _glyph_e(s):
    w = 60
    m = CAP / 2
    return [[(0, 0), (w, 0), (w, s), (s, s), (s, m - s / 2), (w - 6, m - s / 2),
             (w - 6, m + s / 2), (s, m + s / 2), (s, CAP - s), (w, CAP - s), (w, CAP),
             (0, CAP)]], w


def _glyph_f(s):
    w = 58
    m = CAP / 2
    return [[(0, 0), (w, 0), (w, s), (s, s), (s, m - s / 2), (w - 8, m - s / 2),
             (w - 8, m + s / 2), (s, m + s / 2), (s, CAP), (0, CAP)]], w


def _glyph_h(s):
    w = 72
    m = CAP / 2
    return [[(0, 0), (s, 0), (s, m - s / 2), (w - s, m - s / 2), (w - s, 0), (w, 0),
             (w, CAP), (w - s, CAP), (w - s, m + s / 2), (s, m + s / 2), (s, CAP),
             (0, CAP)]], w


def _glyph_v(s):
    w = 76
    t = 1.15 * s
    m = w / 2
    notch = _intersect((t, 0), (m + t / 2, CAP), (w - t, 0), (m - t / 2, CAP))
    return [[(0, 0), (t, 0), notch, (w - t, 0), (w, 0), (m + t / 2, CAP),
             (m - t / 2, CAP)]], w


def _glyph_a(s):
    # sharp apex at the top centre
    w = 76
    t = 1.15 * s
    m = w / 2
    slope = m / CAP
    bar_bottom = 72
    bar_top = bar_bottom - 0.9 * s

    def inner_left(y):
        return t + (CAP - y) * slope

    outer = [(0, CAP), (m, 0), (w, CAP), (w - t, CAP),
             (w - inner_left(bar_bottom), bar_bottom), (inner_left(bar_bottom), bar_bottom),
             (t, CAP)]
    hole_apex = CAP - (m - t) / slope
    contours = [outer]
    if hole_apex < bar_top - 1:
        contours.append([(inner_left(bar_top), bar_top), (m, hole_apex),
                         (w - inner_left(bar_top), bar_top)])
    return contours, w


def _glyph_w(s):
    w = 108
    t = 1.1 * s
    m = w / 2
    b1, b2 = w / 4, 3 * w / 4
    notch_left = _intersect((t, 0), (b1 + t / 2, CAP), (m - t / 2, 0), (b1 - t / 2, CAP))
    notch_right = _intersect((w - t, 0), (b2 - t / 2, CAP), (m + t / 2, 0), (b2 + t / 2, CAP))
    middle = _intersect((m + t / 2, 0), (b1 + t / 2, CAP), (m - t / 2, 0), (b2 - t / 2, CAP))
    return [[(0, 0), (t, 0), notch_left, (m - t / 2, 0), (m + t / 2, 0), notch_right,
             (w - t, 0), (w, 0), (b2 + t / 2, CAP), (b2 - t / 2, CAP), middle,
             (b1 + t / 2, CAP), (b1 - t / 2, CAP)]], w


def _glyph_m(s):
    w = 86
    m = w / 2
    e = 4
    valley = 62
    drop = 1.8 * s
    rise = valley / (m - s - e)
    side = drop - e * rise
    return [[(0, 0), (s + e, 0), (m, valley), (w - s - e, 0), (w, 0), (w, CAP), (w - s, CAP),
             (w - s, side), (m, valley + drop), (s, side), (s, CAP), (0, CAP)]], w


def _glyph_n(s):
    w = 72
    h = 1.25 * s
    reach = CAP - 0.8 * s
    return [[(0, 0), (s + h, 0), (w - s, reach), (w - s, 0), (w, 0), (w, CAP),
             (w - s - h, CAP), (s, CAP - reach), (s, CAP), (0, CAP)]], w


def _glyph_k(s):
    w = 70
    t = 1.2 * s
    joint = (2.2 * s + 4, 50)
    inner = (1.5 * s + 2, 50 + 0.7 * s)
    return [[(0, 0), (s, 0), (s, 50 - 0.6 * s), (w - t, 0), (w, 0), joint, (w, CAP),
             (w - t, CAP), inner, (s, 50 + 1.2 * s), (s, CAP), (0, CAP)]], w


def _glyph_x(s):
    w = 72
    t = 1.2 * s
    a = ((0, 0), (w - t, CAP))
    b = ((t, 0), (w, CAP))
    c = ((w, 0), (t, CAP))
    d = ((w - t, 0), (0, CAP))
    return [[(0, 0), (t, 0), _intersect(*b, *d), (w - t, 0), (w, 0), _intersect(*c, *b),
             (w, CAP), (w - t, CAP), _intersect(*a, *c), (t, CAP), (0, CAP),
             _intersect(*d, *a)]], w


def _glyph_y(s):
    w = 74
    t = 1.2 * s
    m = w / 2
    joint = 55
    notch = _intersect((t, 0), (m + s / 2, joint), (w - t, 0), (m - s / 2, joint))
    return [[(0, 0), (t, 0), notch, (w - t, 0), (w, 0), (m + s / 2, joint),
             (m + s / 2, CAP), (m - s / 2, CAP), (m - s / 2, joint)]], w


def _glyph_z(s):
    w = 64
    t = 1.3 * s
    return [[(0, 0), (w, 0), (w, s), (t, CAP - s), (w, CAP - s), (w, CAP), (0, CAP),
             (0, CAP - s), (w - t, s), (0, s)]], w


def _ring(w, s, steps=40):
    outer = _arc(w / 2, CAP / 2, w / 2, CAP / 2, 0, 360, steps)[:-1]
    inner = _arc(w / 2, CAP / 2, w / 2 - 1.1 * s, CAP / 2 - 0.9 * s, 360, 0, steps)[:-1]
    return [outer, inner], w


def _glyph_o(s):
    return _ring(80, s)


def _glyph_zero(s):
    return _ring(58, s, 32)


def _glyph_c(s):
    w = 74
    outer = _arc(w / 2, CAP / 2, w / 2, CAP / 2, 40, 320, 28)
    inner = _arc(w / 2, CAP / 2, w / 2 - 1.1 * s, CAP / 2 - 0.9 * s, 320, 40, 28)
    return [outer + inner], w


def _glyph_d(s):
    w = 72
    xs = 0.4 * w
    outer = [(0, 0)] + _arc(xs, CAP / 2, w - xs, CAP / 2, -90, 90, 24) + [(0, CAP)]
    hole = ([(s, s)] + _arc(xs, CAP / 2, w - xs - 1.1 * s, CAP / 2 - s, -90, 90, 24)
            + [(s, CAP - s)])
    return [outer, hole], w


def _glyph_u(s):
    w = 70
    yc = 58
    inner = _arc(w / 2, yc, w / 2 - s, CAP - yc - 0.9 * s, 180, 0, 16)
    outer = _arc(w / 2, yc, w / 2, CAP - yc, 0, 180, 16)
    return [[(0, 0), (s, 0)] + inner + [(w - s, 0), (w, 0)] + outer], w


def _bowl(w, s, xs, depth, stop):
    radius = depth / 2
    outer = [(0, 0)] + _arc(xs, radius, w - xs, radius, -90, stop, 14)
    hole = ([(s, s)] + _arc(xs, radius, w - xs - 1.1 * s, radius - s, -90, 90, 14)
            + [(s, depth - s)])
    return outer, hole


def _glyph_p(s):
    w = 64
    depth = 58
    outer, hole = _bowl(w, s, 0.55 * w, depth, 90)
    return [outer + [(s, depth), (s, CAP), (0, CAP)], hole], w


def _glyph_r(s):
    w = 66
    depth = 58
    xs = 0.5 * w
    outer, hole = _bowl(w, s, xs, depth, 60)
    leg = [(w, CAP), (w - 1.25 * s, CAP), (xs - 4, depth), (s, depth), (s, CAP), (0, CAP)]
    return [outer + leg, hole], w


def _glyph_one(s):
    w = 42
    return [[(w - s, 0), (w, 0), (w, CAP), (w - s, CAP), (w - s, 22), (2, 34), (0, 20)]], w


def _glyph_four(s):
    w = 68
    stem = 44
    bar = 66
    t = 1.3 * s
    outer = [(stem - 6, 0), (stem + s, 0), (stem + s, bar), (w, bar), (w, bar + s),
             (stem + s, bar + s), (stem + s, CAP), (stem, CAP), (stem, bar + s),
             (0, bar + s), (0, bar)]
    slope = (stem - 6) / bar
    corner = bar - (stem - t) / slope
    return [outer, [(t, bar), (stem, bar), (stem, corner)]], w


def _glyph_seven(s):
    w = 60
    t = 1.2 * s
    return [[(0, 0), (w, 0), (w, s), (28, CAP), (28 - t, CAP), (w - t, s), (0, s)]], w


def _glyph_dash(s):
    return [_rect(0, 50 - s / 2, 36, 50 + s / 2)], 36


GLYPHS = {
    "A": _glyph_a, "C": _glyph_c, "D": _glyph_d, "E": _glyph_e, "F": _glyph_f,
    "H": _glyph_h, "I": _glyph_i, "K": _glyph_k, "L": _glyph_l, "M": _glyph_m,
    "N": _glyph_n, "O": _glyph_o, "P": _glyph_p, "R": _glyph_r, "T": _glyph_t,
    "U": _glyph_u, "V": _glyph_v, "W": _glyph_w, "X": _glyph_x, "Y": _glyph_y,
    "Z": _glyph_z, "0": _glyph_zero, "1": _glyph_one, "4": _glyph_four,
    "7": _glyph_seven, "-": _glyph_dash,
}
SPACE = 34


def signed_area(contour):
    total = 0.0
    for (xa, ya), (xb, yb) in zip(contour, contour[1:] + contour[:1]):
        total += xa * yb - xb * ya
    return total / 2


def _orient(contours):
    # the outer contour comes first and gets winding +1 inside, holes the other way
    oriented = []
    for number, contour in enumerate(contours):
        area = signed_area(contour)
        if (number == 0 and area > 0) or (number > 0 and area < 0):
            contour = contour[::-1]
        oriented.append(contour)
    return oriented


def layout(text, cap, baseline, left, stroke=15.0, skew=0.0, spacing=12.0):
    """Contours in box pixels for one line of text.

    cap is the cap height in pixels, baseline the y of the baseline, left the x
    of the first glyph, skew the x shift per pixel of height (italic).
    """
    scale = cap / CAP
    top = baseline - cap
    pen = 0.0
    contours = []
    for character in text:
        if character == " ":
            pen += SPACE
            continue
        shapes, advance = GLYPHS[character](stroke)
        for contour in _orient(shapes):
            contours.append([(left + (pen + x) * scale + skew * (CAP - y) * scale,
                              top + y * scale) for x, y in contour])
        pen += advance + spacing
    return contours


def segments_of(contours):
    """Segments of all edges, sorted by start line (stable)."""
    segments = []
    for contour in contours:
        for (xa, ya), (xb, yb) in zip(contour, contour[1:] + contour[:1]):
            segment = from_edge(xa, ya, xb, yb)
            if segment is not None:
                segments.append(segment)
    segments.sort(key=lambda segment: segment.start_line)
    return segments


def crossings(contours):
    """Pairs of edges that cross or touch, other than neighbours in a contour."""
    edges = []
    for c, contour in enumerate(contours):
        n = len(contour)
        for i in range(n):
            edges.append((c, i, n, contour[i], contour[(i + 1) % n]))
    found = []
    for a in range(len(edges)):
        ca, ia, na, p1, p2 = edges[a]
        for b in range(a + 1, len(edges)):
            cb, ib, nb, p3, p4 = edges[b]
            if ca == cb and (ib - ia) % na in (1, na - 1):
                continue
            if max(p1[0], p2[0]) < min(p3[0], p4[0]) or max(p3[0], p4[0]) < min(p1[0], p2[0]):
                continue
            if max(p1[1], p2[1]) < min(p3[1], p4[1]) or max(p3[1], p4[1]) < min(p1[1], p2[1]):
                continue
            if _segments_meet(p1, p2, p3, p4):
                found.append((edges[a][:2], edges[b][:2]))
    return found


def _segments_meet(p1, p2, p3, p4):
    def side(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])

    def within(a, b, c):
        return (min(a[0], b[0]) - 1e-9 <= c[0] <= max(a[0], b[0]) + 1e-9
                and min(a[1], b[1]) - 1e-9 <= c[1] <= max(a[1], b[1]) + 1e-9)

    d1, d2 = side(p3, p4, p1), side(p3, p4, p2)
    d3, d4 = side(p1, p2, p3), side(p1, p2, p4)
    if d1 * d2 < 0 and d3 * d4 < 0:
        return True
    return any(abs(d) < 1e-9 and within(a, b, c)
               for d, a, b, c in ((d1, p3, p4, p1), (d2, p3, p4, p2),
                                  (d3, p1, p2, p3), (d4, p1, p2, p4)))
