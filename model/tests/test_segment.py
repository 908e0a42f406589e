import random

import pytest

from osd_model.segment import Segment, EMPTY, encode, decode, from_edge, ONE


def check_round_trip(encoder, decoder, segment):
    assert decoder(encoder(segment)) == segment


def check_fields(encoder):
    # x0 = -1.5 px, slope = +0.25 px/sub, y0 = 9, y1 = 100, dir = 1
    segment = Segment(x0=-3 * ONE // 2, slope=ONE // 4, y0=9, y1=100, dir=1)
    word = encoder(segment)
    assert word >> 40 == 0xFFA000
    assert (word >> 18) & 0x3FFFFF == 0x001000
    assert (word >> 11) & 0x7F == 9
    assert (word >> 4) & 0x7F == 100
    assert word & 0xF == 0x8


def bad_encode(segment):
    # dir and reserved bits swapped
    return encode(segment) & ~0xF | (segment.dir << 2)


def random_segments(count=2000, seed=1):
    rng = random.Random(seed)
    extremes_x = (-(1 << 23), (1 << 23) - 1, 0, -1)
    extremes_slope = (-(1 << 21), (1 << 21) - 1, 0, -1)
    for number in range(count):
        yield Segment(x0=rng.choice(extremes_x) if number % 5 == 0 else rng.randrange(-(1 << 23), 1 << 23),
                      slope=rng.choice(extremes_slope) if number % 7 == 0 else rng.randrange(-(1 << 21), 1 << 21),
                      y0=rng.randrange(128), y1=rng.randrange(128), dir=rng.randrange(2))


def test_round_trip():
    for segment in random_segments():
        check_round_trip(encode, decode, segment)


def test_round_trip_catches_bad_encoder():
    with pytest.raises(AssertionError):
        for segment in random_segments(50):
            check_round_trip(bad_encode, decode, segment)


def test_field_positions():
    check_fields(encode)
    with pytest.raises(AssertionError):
        check_fields(bad_encode)


def test_reserved_bits_ignored():
    word = encode(Segment(5, -3, 4, 7, 0))
    assert decode(word | 0x7) == decode(word)


def test_out_of_range_fields():
    with pytest.raises(ValueError):
        encode(Segment(1 << 23, 0, 0, 1, 1))
    with pytest.raises(ValueError):
        encode(Segment(0, -(1 << 21) - 1, 0, 1, 1))


def test_empty_and_clipping():
    assert EMPTY.empty and decode(encode(EMPTY)).empty
    assert EMPTY.clipped(28) is None
    long = Segment(0, 0, 100, 127, 1)
    assert long.clipped(28).y1 == 111
    assert long.clipped(32).y1 == 127
    assert Segment(0, 0, 112, 120, 1).clipped(28) is None
    assert Segment(0, 0, 111, 120, 1).clipped(28) == Segment(0, 0, 111, 111, 1)
    assert Segment(0, 0, 8, 7, 1).start_line == 2


def test_from_edge():
    # vertical edge from y = 1.0 to 2.0 takes subscanlines 4..7, going down
    segment = from_edge(10.5, 1.0, 10.5, 2.0)
    assert segment == Segment(x0=10 * ONE + ONE // 2, slope=0, y0=4, y1=7, dir=1)
    # the same edge drawn upward
    assert from_edge(10.5, 2.0, 10.5, 1.0).dir == 0
    # 4 px a line = 1 px a subscanline, x sampled at y = 1.125
    segment = from_edge(0.0, 1.0, 8.0, 3.0)
    assert (segment.y0, segment.y1, segment.slope, segment.x0) == (4, 11, ONE, ONE // 2)
    # subscanline 4 has its middle at y = 1.125
    assert from_edge(3.0, 1.1, 3.0, 2.0).y0 == 4
    assert from_edge(3.0, 1.13, 3.0, 2.0).y0 == 5
    assert from_edge(3.0, 1.0, 3.0, 1.13).y1 == 4
    # too short to reach a subscanline middle
    assert from_edge(0.0, 1.0, 3.0, 1.1) is None
    assert from_edge(0.0, 1.0, 3.0, 1.0) is None
