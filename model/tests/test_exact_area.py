import numpy as np
import pytest

from osd_model import exact_area, glyphs, lane
from osd_model.cases import slope_contours


def test_square_and_triangle():
    square = [[(2.0, 1.0), (2.0, 3.0), (5.0, 3.0), (5.0, 1.0)]]
    area = exact_area.render(square, 4, width=8)
    assert np.allclose(area[1], [0, 0, 1, 1, 1, 0, 0, 0])
    assert np.allclose(area[0], 0) and np.allclose(area[3], 0)
    # right triangle over one pixel covers half of it
    triangle = [[(3.0, 1.0), (3.0, 2.0), (4.0, 2.0)]]
    area = exact_area.render(triangle, 4, width=8)
    assert area[1][3] == pytest.approx(0.5)
    assert area.sum() == pytest.approx(0.5)


def test_flat_edge_spread():
    # an edge of 8 px a line: row 0 gets a ramp 1/16, 3/16, ... 15/16
    wedge = [[(0.0, 0.0), (0.0, 1.0), (8.0, 1.0)]]
    area = exact_area.render(wedge, 1, width=10)
    assert np.allclose(area[0][:8], [(2 * i + 1) / 16 for i in range(8)][::-1])
    assert area[0][8:].tolist() == [0.0, 0.0]


def lane_error(contours, lines=28):
    segments = glyphs.segments_of(contours)
    levels = np.array(lane.render(segments, 0).levels, dtype=float)
    exact = exact_area.levels(exact_area.render(contours, lines))
    return np.abs(levels - exact).max()


STEEP_LIMIT = 1.0


def steep_shapes(seed=3, count=40):
    rng = np.random.default_rng(seed)
    for _ in range(count):
        top = int(rng.integers(0, 10))
        bottom = int(rng.integers(top + 2, 28))
        left = rng.uniform(1, 200)
        right = left + rng.uniform(4, 200)
        lean = rng.uniform(-0.5, 0.5) * (bottom - top)
        yield [[(left, top), (left + lean, bottom), (right + lean, bottom), (right, top)]]


def test_steep_edges_agree():
    worst = max(lane_error(shape) for shape in steep_shapes())
    assert worst <= STEEP_LIMIT


def test_agreement_check_fails_on_flat_edges():
    with pytest.raises(AssertionError):
        assert lane_error(slope_contours(32)) <= STEEP_LIMIT
