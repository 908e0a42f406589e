#!/usr/bin/env python3
"""Write the expected data in tests/cases from the reference model."""

import argparse
import pathlib
import random

import numpy as np

from osd_model import cases as case_list
from osd_model import compositor, exact_area, glyphs, intake, lane
from osd_model.segment import encode, EMPTY, box_lines, BOX_COUNT

SENTINEL_INDEX = "F" * 32
SLOPES = (0.5, 4, 32, 500)
VECTOR_COUNT = 4096
BOX_SETS = 4


def beats_of(case):
    beats = []
    for number, segment in enumerate(case.segments):
        last = number == len(case.segments) - 1 and case.last
        beats.append(intake.Beat(data=encode(segment), dest=case.box, user=int(number == 0),
                                 last=int(last)))
    return beats


def expected(case):
    """Lane result of a case, checked against the intake model where it can run alone."""
    sent = case.sent if case.sent is not None else range(len(case.segments))
    forwarded = [case.segments[i] for i in sent]
    if not case.last:
        forwarded.append(EMPTY)
    result = lane.render(forwarded, case.box)

    beats = beats_of(case)
    if not case.last:
        beats.append(intake.Beat(data=encode(EMPTY), dest=case.box, user=1, last=1))
    outcome = intake.run(beats)
    flags = 0
    if outcome.lane_error:
        flags |= case_list.FLAG_LANE_ERROR
    if outcome.lane_overflow:
        flags |= case_list.FLAG_OVERFLOW
    if not case.last:
        # the tuser beat that ends the label is what sets lane_error here
        flags = flags & ~case_list.FLAG_LANE_ERROR | case_list.FLAG_NO_LAST
        first = outcome.completed[0]
        check = lane.render([intake.decode(word) for word in first.words], case.box)
    else:
        check = outcome.contents[case.box]
    if check.words != result.words or flags != case.flags:
        raise SystemExit(f"{case.name}: intake and lane models disagree")
    return result


def check_outline(case):
    if case.contours is None:
        return
    for contour in case.contours:
        for x, _ in contour:
            if case.name.startswith(("text", "relabel")) and not 0 <= x < 512:
                raise SystemExit(f"{case.name}: outline leaves the box ({x:.2f})")
    if glyphs.crossings(case.contours):
        raise SystemExit(f"{case.name}: contours touch or cross")
    area = exact_area.render(case.contours, box_lines(case.box))
    if area.min() < -1e-9 or area.max() > 1 + 1e-9:
        raise SystemExit(f"{case.name}: outline winding is not 0 or 1")


def write_labels(out, cases):
    beat_lines, index_lines, line_lines, image_lines, image_index = [], [], [], [], []
    summary = []
    for case in cases:
        check_outline(case)
        result = expected(case)
        first_beat = len(beat_lines)
        for beat in beats_of(case):
            control = (beat.user << 6) | (beat.last << 5) | beat.dest
            beat_lines.append(f"{control:02X}{beat.data:016X}")
        first_line = len(line_lines)
        for live, dropped in zip(result.live, result.dropped_per_line):
            line_lines.append(f"{live:02X}{dropped:02X}")
        image_index.append(f"{len(image_lines):08X}")
        image_lines += [f"{word:016X}" for word in result.words]
        fields = ((first_beat, 16), (len(case.segments), 16), (case.box, 8),
                  (result.lines, 8), (result.bound, 32), (result.max_live, 8),
                  (len(result.dropped), 8), (first_line, 16), (case.flags, 16))
        value = 0
        for field, bits in fields:
            if field >> bits:
                raise SystemExit(f"{case.name}: field {field} too wide")
            value = (value << bits) | field
        index_lines.append(f"{value:032X}")
        summary.append((case, result))
    index_lines.append(SENTINEL_INDEX)
    image_index.append("F" * 8)
    for name, lines in (("labels.hex", beat_lines), ("labels_index.hex", index_lines),
                        ("lines.hex", line_lines), ("images.hex", image_lines),
                        ("images_index.hex", image_index)):
        (out / name).write_text("\n".join(lines) + "\n")
    return summary


def random_box_set(rng, style):
    boxes = []
    for index in range(BOX_COUNT):
        if style == 0:
            x = 16 + (index % 3) * 560 + rng.randrange(4)
            y = 8 + (index // 3) * 40
        elif style == 1:
            x = rng.randrange(0, 400)
            y = rng.randrange(0, 60)
        else:
            x = rng.randrange(0, 3000)
            y = rng.randrange(0, 1600)
        boxes.append(compositor.Box(
            x=x, y=y, enable=int(style < 2 or rng.random() < 0.7),
            opaque=int(rng.random() < (0.3 if style != 3 else 0.6)),
            window=rng.randrange(4) if style else rng.randrange(16),
            glyph=rng.getrandbits(30), panel=rng.getrandbits(30)))
    return boxes


def write_compose(out, seed=7):
    rng = random.Random(seed)
    sets = [random_box_set(rng, style) for style in range(BOX_SETS)]
    box_lines_out = []
    for boxes in sets:
        for box in boxes:
            box_lines_out.append("".join(f"{value:08X}" for value in box.registers()))
    (out / "compose_boxes.hex").write_text("\n".join(box_lines_out) + "\n")

    vectors = []
    for _ in range(VECTOR_COUNT):
        number = rng.randrange(BOX_SETS)
        boxes = sets[number]
        if rng.random() < 0.85:
            anchor = rng.randrange(BOX_COUNT)
            px = (boxes[anchor].x & ~3) + rng.randrange(-8, 520)
            py = boxes[anchor].y + rng.randrange(-2, box_lines(anchor) + 2)
            tag = boxes[anchor].window if rng.random() < 0.7 else rng.randrange(16)
        else:
            px, py, tag = rng.randrange(4096), rng.randrange(2160), rng.randrange(16)
        px, py = max(px, 0), max(py, 0)
        choice = rng.random()
        if choice < 0.2:
            pixel = rng.choice((0, 0x3FFFFFFF, 0x3FF00000, 0x000FFC00, 0x000003FF))
        else:
            pixel = rng.getrandbits(30)
        levels = [rng.choice((0, 15, rng.randrange(16))) for _ in range(BOX_COUNT)]
        selected, result = compositor.compose_pixel(
            boxes, px, py, pixel, tag, lambda box, x, y: levels[box])
        coverage = 0
        for box, level in enumerate(levels):
            coverage |= level << (4 * box)
        chosen = 0xFF if selected is None else selected
        vectors.append(f"{number:02X}{px:04X}{py:04X}{tag:02X}{pixel:08X}{coverage:018X}"
                       f"{chosen:02X}{result:08X}")
    (out / "compose_vectors.hex").write_text("\n".join(vectors) + "\n")


def compare(contours, lines):
    """Absolute error in levels on pixels that either renderer covers in part."""
    segments = glyphs.segments_of(contours)
    levels = np.array(lane.render(segments, 0 if lines == 28 else 16).levels, dtype=float)
    exact = exact_area.levels(exact_area.render(contours, lines))
    partial = ((exact > 1e-9) & (exact < 15 - 1e-9)) | ((levels > 0) & (levels < 15))
    return np.abs(levels - exact)[partial]


def shifted(contours, dx):
    return [[(x + dx, y) for x, y in contour] for contour in contours]


def edge_error_rows(offsets=16):
    rows = []
    for slope in (0,) + SLOPES:
        errors = []
        for step in range(offsets):
            dx = step / offsets + 0.03
            contours = ([[(100.0, 2.0), (100.0, 26.0), (300.0, 26.0), (300.0, 2.0)]]
                        if slope == 0 else case_list.slope_contours(slope))
            errors.append(compare(shifted(contours, dx), 28))
        errors = np.concatenate(errors)
        rows.append((slope, errors.max(), errors.mean(), errors.size))
    return rows


def write_edge_error(out, command):
    lines = [f"# {command}",
             "# slope (pixels a line), max error, mean error (levels 0..15), pixels compared"]
    for slope, worst, mean, count in edge_error_rows():
        lines.append(f"{slope:g} {worst:.3f} {mean:.3f} {count}")
    (out / "edge_error.txt").write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    parser.add_argument("--summary", action="store_true", help="print one line a label")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    cases = case_list.all_cases()
    summary = write_labels(args.out, cases)
    write_compose(args.out)
    table = write_edge_error(args.out, "python3 model/make_cases.py --out tests/cases")

    beats = sum(len(case.segments) for case in cases)
    words = sum(len(result.words) for _, result in summary)
    print(f"{len(cases)} labels, {beats} beats, {words} image words")
    if args.summary:
        for number, (case, result) in enumerate(summary):
            print(f"{number:2d} {case.name:13s} box {case.box:2d} beats {len(case.segments):4d} "
                  f"maxN {result.max_live:3d} bound {result.bound:6d} dropped "
                  f"{len(result.dropped)} carries {result.double_carries} lone {len(result.lone_carries)}")
        print("\n".join(table))


if __name__ == "__main__":
    main()
