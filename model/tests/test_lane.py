import pytest

from osd_model import lane
from osd_model.segment import Segment, EMPTY, ONE, from_edge


def px(value):
    return round(value * ONE)


def check_split(crossing):
    # x = 5.25: 16/64 of the subscanline goes to pixel 6
    assert crossing(px(5.25), 1) == [(5, 48), (6, 16)]
    assert crossing(px(5.25), -1) == [(5, -48), (6, -16)]
    # the 6-bit fraction is truncated, not rounded
    assert crossing(px(5 + 1 / 64) - 1, 1) == [(5, 64), (6, 0)]
    assert crossing(px(5 + 1 / 64), 1) == [(5, 63), (6, 1)]
    # left of the box, the whole crossing goes to pixel 0
    assert crossing(px(-0.5), 1) == [(0, 64)]
    assert crossing(px(-300.75), -1) == [(0, -64)]
    # last pixel keeps its own share, nothing right of the box
    assert crossing(px(511.5), 1) == [(511, 32)]
    assert crossing(px(512.0), 1) == []
    assert crossing(px(0.0), 1) == [(0, 64), (1, 0)]


def bad_crossing(x, weight):
    # fraction rounded instead of truncated
    pixel = x >> 14
    fraction = min(((x & (ONE - 1)) + 128) >> 8, 63)
    if pixel < 0:
        return [(0, 64 * weight)]
    if pixel > 511:
        return []
    updates = [(pixel, weight * (64 - fraction))]
    if pixel < 511:
        updates.append((pixel + 1, weight * fraction))
    return updates


def test_split_rule():
    check_split(lane.crossing)
    with pytest.raises(AssertionError):
        check_split(bad_crossing)


def check_coverage(level):
    assert level(0) == 0
    assert level(256) == 15
    assert level(-256) == 15
    assert level(1000) == 15
    assert level(128) == 8          # 7.5 rounds up
    assert level(8) == 0
    assert level(9) == 1
    assert level(0x10000 - 256) == 15   # wraps to -256
    assert level(0x8000) == 15          # -32768
    assert level(0x10000) == 0


def bad_level(total):
    # no saturation at 256
    total &= 0xFFFF
    if total & 0x8000:
        total -= 1 << 16
    return ((abs(total) * 15 + 128) >> 8) & 15


def test_coverage_saturation():
    check_coverage(lane.coverage_level)
    with pytest.raises(AssertionError):
        check_coverage(bad_level)


def test_prefix_sum_wraps():
    sums = [0] * 512
    sums[3] = 0xFF00        # -256 after wrap
    sums[7] = 256
    levels = lane.resolve(sums)
    assert levels[:3] == [0, 0, 0]
    assert levels[3:7] == [15] * 4
    assert levels[7:] == [0] * 505


def test_packing():
    levels = [i % 16 for i in range(512)]
    words = lane.pack_line(levels)
    assert len(words) == 32
    assert words[0] == 0xFEDCBA9876543210
    assert lane.unpack_word(words[5]) == levels[80:96]


def test_vertical_edge_pair():
    # box pixels 10.25 .. 20.75 on lines 1..2
    segments = [from_edge(10.25, 1.0, 10.25, 3.0), from_edge(20.75, 3.0, 20.75, 1.0)]
    result = lane.render(segments, 0)
    line = result.levels[1]
    assert line[9] == 0
    assert line[10] == (4 * 48 * 15 + 128) >> 8 == 11
    assert line[11:20] == [15] * 9
    assert line[20] == (4 * 48 * 15 + 128) >> 8
    assert line[21] == 0
    assert result.levels[0] == [0] * 512 and result.levels[3] == [0] * 512
    assert result.live[:4] == [0, 2, 2, 0]


def test_every_line_written_and_bound():
    result = lane.render([EMPTY], 0)
    assert len(result.words) == 28 * 32 and set(result.words) == {0}
    assert result.bound == 28 * 128
    result = lane.render([EMPTY], 17)
    assert len(result.words) == 32 * 32 and result.bound == 32 * 128


def test_edge_limit_and_retirement():
    segments = [Segment(px(2 * i + 0.5), 0, 8, 23, 1) for i in range(128)]
    extra = Segment(px(300.5), 0, 9, 20, 0)
    late = Segment(px(301.5), 0, 24, 30, 0)
    result = lane.render(segments + [extra, late], 0)
    assert result.dropped == [128]
    assert result.dropped_per_line[2] == 1
    # all 128 end on subscanline 23 (line 5), so line 6 has room again
    assert result.live[:8] == [0, 0, 128, 128, 128, 128, 1, 1]
    assert result.bound == 2 * (4 * 128 + 2) + 28 * 128


def test_edge_limit_catches_unlimited_lane(monkeypatch):
    segments = [Segment(px(2 * i + 0.5), 0, 8, 23, 1) for i in range(129)]
    monkeypatch.setattr(lane, "EDGE_LIMIT", 1000)
    with pytest.raises(AssertionError):
        assert lane.render(segments, 0).dropped == [128]


def test_live_counts_mid_line():
    # edge ending on subscanline 4L+1 and edge starting on 4L+2 are both live on L
    first = Segment(px(50.5), 0, 4, 9, 1)
    second = Segment(px(40.5), 0, 10, 15, 1)
    # an edge whose last subscanline is 4L is still live on L
    third = Segment(px(60.5), 0, 10, 12, 0)
    result = lane.render([first, second, third], 0)
    assert result.live[:5] == [0, 1, 3, 2, 0]
    assert result.levels[3][60:62] == [(224 * 15 + 128) >> 8, (192 * 15 + 128) >> 8]


def test_order_checked():
    with pytest.raises(ValueError):
        lane.render([Segment(0, 0, 20, 30, 1), Segment(0, 0, 4, 30, 1)], 0)


def test_double_carry():
    # x = 7.5 on both subscanlines of pass 0: pixel 7 opens word 2 twice in one clock
    edge = lane.Edge(px(7.5), 0, 4, 7, 1, 0)
    assert lane.count_double_carries(edge, 1) == 2
    edge = lane.Edge(px(6.5), 0, 4, 7, 1, 0)
    assert lane.count_double_carries(edge, 1) == 0
    edge = lane.Edge(px(7.0), 0, 4, 7, 1, 0)
    assert lane.count_double_carries(edge, 1) == 0


def check_lone_carries(find):
    # x = 7.5: pixel 7 carries 32 into entry 2, here with winding -1
    upper = lane.Edge(px(7.5), 0, 4, 4, -1, 0)
    lower = lane.Edge(px(7.5), 0, 5, 6, -1, 1)
    # B alone on 4L+1 behind the upper piece, A alone on 4L+2
    assert find([upper, lower], 1) == {("B", -1, 2), ("A", -1, 2)}
    # the other order: B adds first, to an empty entry
    assert find([lower, upper], 1) == {("A", -1, 2)}
    # both engines of one edge in one clock are added before the entry
    whole = lane.Edge(px(7.5), 0, 4, 7, 1, 0)
    assert find([whole], 1) == set()
    assert find([whole, lane.Edge(px(7.5), 0, 5, 5, -1, 1)], 1) == {("B", 1, 2)}
    # pixel 6 shares within its word
    assert find([lane.Edge(px(6.5), 0, 4, 4, 1, 0), lane.Edge(px(6.5), 0, 5, 6, 1, 1)], 1) == set()


def test_lone_carries():
    check_lone_carries(lane.find_lone_carries)


def test_lone_carry_check_catches_wrong_engine(monkeypatch):
    # engines swapped: A on the odd subscanlines
    original = lane.carry_of
    monkeypatch.setattr(lane, "carry_of", lambda edge, subscanline: original(edge, subscanline ^ 1))
    with pytest.raises(AssertionError):
        check_lone_carries(lane.find_lone_carries)


def check_packing(pack):
    levels = [(3 * i) % 16 for i in range(512)]
    words = pack(levels)
    for column in (0, 7, 31):
        for i in range(16):
            assert (words[column] >> (4 * i)) & 15 == levels[16 * column + i]


def test_packing_check_catches_reversed_nibbles():
    check_packing(lane.pack_line)
    with pytest.raises(AssertionError):
        check_packing(lambda levels: lane.pack_line(
            [levels[16 * (i // 16) + 15 - i % 16] for i in range(512)]))
