import pathlib
import subprocess
import sys

import pytest

from osd_model import cases, lane
from osd_model.segment import decode, box_lines

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
FILES = ("labels.hex", "labels_index.hex", "lines.hex", "images.hex", "images_index.hex",
         "compose_boxes.hex", "compose_vectors.hex", "edge_error.txt")


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(out)],
                   check=True, capture_output=True)
    return out


@pytest.mark.parametrize("name", FILES)
def test_committed_cases_are_current(fresh, name):
    assert (CASES / name).read_text() == (fresh / name).read_text(), f"rerun make_cases.py for {name}"


def read_hex(folder, name, digits):
    lines = (folder / name).read_text().split()
    assert all(len(line) == digits for line in lines)
    return [int(line, 16) for line in lines]


def test_files_decode_to_the_images(fresh):
    beats = read_hex(fresh, "labels.hex", 18)
    index = read_hex(fresh, "labels_index.hex", 32)
    images = read_hex(fresh, "images.hex", 16)
    starts = read_hex(fresh, "images_index.hex", 8)
    lines = read_hex(fresh, "lines.hex", 4)
    assert index[-1] == (1 << 128) - 1 and starts[-1] == 0xFFFFFFFF
    for entry, start in zip(index[:-1], starts[:-1]):
        first, count = entry >> 112, (entry >> 96) & 0xFFFF
        box, height = (entry >> 88) & 0xFF, (entry >> 80) & 0xFF
        bound, flags = (entry >> 48) & 0xFFFFFFFF, entry & 0xFFFF
        first_line = (entry >> 16) & 0xFFFF
        assert height == box_lines(box)
        label = beats[first:first + count]
        assert all((beat >> 64) & 31 == box for beat in label)
        assert (label[0] >> 70) & 1 == 1
        assert (label[-1] >> 69) & 1 == int(not flags & 4)
        if flags & 1:
            continue            # a beat is dropped by the intake
        segments = [decode(beat & ((1 << 64) - 1)) for beat in label]
        result = lane.render(segments, box)
        assert result.words == images[start:start + 32 * height]
        assert result.bound == bound
        assert [n >> 8 for n in lines[first_line:first_line + height]] == result.live


def check_short_edges(labels):
    for case, sign in zip(labels, (-1, 1)):
        result = lane.render(case.segments, case.box)
        assert len(case.segments) > 128 and result.max_live <= 32 and not result.dropped
        for engine in "AB":
            reached = {entry for found, held, entry in result.lone_carries
                       if found == engine and held == sign}
            assert reached == set(range(1, 128)), (case.name, engine)


def test_short_edges_reach_every_carry_entry():
    check_short_edges(cases.short_edge_cases())


def test_short_edges_check_catches_pieces_out_of_order():
    # lower pieces sent first: engine B then adds to empty entries
    labels = cases.short_edge_cases()
    for case in labels:
        case.segments = sorted(reversed(case.segments), key=lambda segment: segment.start_line)
    with pytest.raises(AssertionError):
        check_short_edges(labels)
