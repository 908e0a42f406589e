import pytest

from osd_model import intake
from osd_model.segment import Segment, EMPTY, ONE, encode

Beat = intake.Beat


def bar(x, y0=8, y1=40, direction=1):
    return encode(Segment(x * ONE, 0, y0, y1, direction))


def label(box, count=2, start=8):
    beats = [Beat(bar(10 * i + 5, start + 4 * i, start + 20, i % 2), box) for i in range(count)]
    beats[0].user = 1
    beats[-1].last = 1
    return beats


def test_one_label_per_box():
    beats = label(0) + label(17) + label(3)
    outcome = intake.run(beats)
    assert [l.box for l in outcome.completed] == [0, 17, 3]
    assert [l.lane for l in outcome.completed] == [0, 0, 0]
    assert outcome.error_register == 0
    assert outcome.contents[17].lines == 32


def test_lanes_lazy_are_lowest_free():
    beats = label(0) + label(1) + label(2)
    outcome = intake.run(beats, finish="lazy")
    assert [l.lane for l in outcome.completed] == [0, 1, 2]


def test_ninth_open_label_dropped():
    beats = []
    for box in range(8):
        beats.append(Beat(bar(5), box, user=1))
    beats.append(Beat(bar(6), 8, user=1))
    beats.append(Beat(bar(7, 12), 8))
    beats.append(Beat(bar(8, 16), 8, last=1))
    beats.append(Beat(bar(9), 8))           # stray after the dropped label ended
    for box in range(8):
        beats.append(Beat(bar(10, 20), box, last=1))
    outcome = intake.run(beats)
    assert outcome.drop_no_lane == 1
    assert outcome.dropped_labels == [(8, 8)]
    assert outcome.drop_stray == 1
    assert sorted(outcome.contents) == list(range(8))


def test_ninth_label_waits_for_busy_lane():
    beats = []
    for box in range(7):
        beats.append(Beat(bar(5), box, user=1))
    beats += label(7)
    beats += label(8)
    outcome = intake.run(beats, finish="lazy")
    assert outcome.drop_no_lane == 0
    assert outcome.completed[-1].box == 8 and outcome.completed[-1].lane == 7


def test_stray_and_bad_box():
    outcome = intake.run([Beat(bar(5), 4), Beat(bar(5), 18, user=1, last=1)])
    assert outcome.drop_stray == 1 and outcome.drop_bad_box == 1
    assert outcome.error_register == (1 << 17) | (1 << 18)
    assert outcome.contents == {}


def test_restart_closes_old_label():
    first = label(6, count=3)
    first[-1].last = 0
    second = label(6, count=2)
    outcome = intake.run(first + second)
    assert outcome.lane_error == 1
    old, new = outcome.completed
    assert old.restarted and old.words[-1] == encode(EMPTY) and len(old.words) == 4
    assert outcome.contents[6].words == intake.lane_model.render(
        [intake.decode(word) for word in new.words], 6).words


def test_out_of_order_dropped():
    beats = [Beat(bar(5, 20), 2, user=1), Beat(bar(6, 8), 2), Beat(bar(7, 24), 2),
             Beat(bar(8, 12), 2, last=1)]
    outcome = intake.run(beats)
    assert outcome.lane_error == 1
    (only,) = outcome.completed
    assert only.words == [bar(5, 20), bar(7, 24), encode(EMPTY)]


def test_out_of_order_check_needs_the_flag():
    beats = [Beat(bar(5, 20), 2, user=1), Beat(bar(6, 8), 2, last=1)]
    with pytest.raises(AssertionError):
        assert intake.run(beats).lane_error == 0


def test_overflow_flag_on_lane():
    beats = [Beat(bar(i % 500, 8, 20), 1) for i in range(130)]
    beats[0].user = 1
    beats[-1].last = 1
    outcome = intake.run(beats)
    assert outcome.lane_overflow == 1
    assert outcome.contents[1].dropped == [128, 129]


def test_bad_finish_rule():
    with pytest.raises(ValueError):
        intake.run([], finish="sometimes")
