"""Exact pixel area of polygon outlines, in floating point."""

import numpy as np

WIDTH = 512


def _ramp_integral(z):
    """Integral of clamp(t, 0, 1) from 0 to z."""
    return np.where(z <= 0, 0.0, np.where(z < 1, 0.5 * z * z, z - 0.5))


def render(contours, lines, width=WIDTH):
    """Signed area per pixel, shape (lines, width); contours are lists of (x, y).

    Each edge adds its winding times the part of every pixel of its rows that
    lies right of it. Over closed contours this is the winding area, which
    equals the nonzero area only where contours do not overlap.
    """
    area = np.zeros((lines, width))
    right = np.arange(1, width + 1, dtype=float)
    for contour in contours:
        for (xa, ya), (xb, yb) in zip(contour, contour[1:] + contour[:1]):
            if ya == yb:
                continue
            weight = 1.0 if yb > ya else -1.0
            if ya > yb:
                xa, ya, xb, yb = xb, yb, xa, ya
            dxdy = (xb - xa) / (yb - ya)
            for row in range(max(int(np.floor(ya)), 0), min(int(np.ceil(yb)), lines)):
                top = max(ya, row)
                bottom = min(yb, row + 1)
                if bottom <= top:
                    continue
                x_top = xa + (top - ya) * dxdy
                x_bottom = xa + (bottom - ya) * dxdy
                height = bottom - top
                if abs(x_bottom - x_top) < 1e-12:
                    share = np.clip(right - x_top, 0.0, 1.0)
                else:
                    share = ((_ramp_integral(right - x_top) - _ramp_integral(right - x_bottom))
                             / (x_bottom - x_top))
                area[row] += weight * height * share
    return area


def levels(area):
    """Exact coverage in levels, 0.0 to 15.0."""
    return 15.0 * np.clip(np.abs(area), 0.0, 1.0)
