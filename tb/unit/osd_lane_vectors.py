#!/usr/bin/env python3
"""Stimulus and expected writes for tb/unit/osd_lane_tb.sv.

    osd_lane_vectors.py TEST OUTDIR [--seed N]

TEST is directed, timing, random or reset. OUTDIR receives stim.hex and
expect.hex, one 84-bit word a line, read by the testbench with $readmemh.
"""

import argparse
import math
import os
import random

from osd_lane_golden import box_height, encode, render

# stimulus words
STIM_BEAT = 1
STIM_IDLE = 2
STIM_RESET = 3
# expected words
EXPECT_WRITE = 1
EXPECT_LABEL_END = 2
EXPECT_LINE = 3
EXPECT_SKIP = 4
END = 15

ONE = 1 << 14
EMPTY = encode(0, 0, 1, 0, 0)


def word(op, value):
    return f"{(op << 80) | value:021x}"


class Vectors:
    def __init__(self):
        self.stim = []
        self.expect = []

    def label(self, box, beats, idle_gap=0, pauses=None):
        """A whole label; beats are segment words, the last one carries TLAST.

        pauses maps a beat position to a wait of 64 clocks a unit before that beat.
        """
        pauses = pauses or {}
        if not beats:
            beats = [EMPTY]
        for position, data in enumerate(beats):
            last = position == len(beats) - 1
            pause = pauses.get(position, 0) << 73
            self.stim.append(word(STIM_BEAT, pause | (int(last) << 72) | (box << 64) | data))
        self.stim.append(word(STIM_IDLE, idle_gap))
        result = render(box, beats)
        for line in range(box_height(box)):
            self.expect.append(word(EXPECT_LINE, (line << 64) | result.live[line]))
            for address, data in result.writes[32 * line:32 * line + 32]:
                self.expect.append(word(EXPECT_WRITE, (address << 64) | data))
        self.expect.append(word(EXPECT_LABEL_END, result.dropped))
        return result

    def interrupted(self, box, beats, delay, length, wait_idle):
        """Part of a label followed by a core reset; its writes are not checked."""
        for data in beats:
            self.stim.append(word(STIM_BEAT, (box << 64) | data))
        self.stim.append(word(STIM_RESET, (int(wait_idle) << 48) | (length << 32) | delay))
        self.expect.append(word(EXPECT_SKIP, 0))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            handle.write("\n".join(self.stim + [word(END, 0)]) + "\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.write("\n".join(self.expect + [word(END, 0)]) + "\n")


# segment helpers
def seg(x_px, slope_px, y0, y1, direction=1):
    """x in pixels at subscanline y0, slope in pixels per subscanline."""
    x0 = max(-(1 << 23), min((1 << 23) - 1, round(x_px * ONE)))
    slope = max(-(1 << 21), min((1 << 21) - 1, round(slope_px * ONE)))
    return encode(x0, slope, y0, y1, direction)


def by_start_line(segments):
    return sorted(segments, key=lambda data: (data >> 13) & 0x1F)


def polygon(points):
    """Segments of a closed polygon; points in pixels, y in lines."""
    segments = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if ya == yb:
            continue
        direction = 1 if yb > ya else 0
        if ya > yb:
            xa, ya, xb, yb = xb, yb, xa, ya
        first = math.ceil(4 * ya - 0.5)
        last = math.ceil(4 * yb - 0.5) - 1
        first = max(first, 0)
        if last < first or first > 127:
            continue
        last = min(last, 127)
        dxdy = (xb - xa) / (yb - ya)
        x_first = xa + ((first + 0.5) / 4 - ya) * dxdy
        segments.append(seg(x_first, dxdy / 4, first, last, direction))
    return segments


def random_polygon(rng, height):
    count = rng.randint(3, 9)
    centre_x = rng.uniform(-40, 550)
    centre_y = rng.uniform(0, height)
    radius = rng.uniform(2, 200)
    points = []
    for i in range(count):
        angle = 2 * math.pi * i / count + rng.uniform(-0.3, 0.3)
        scale = rng.uniform(0.3, 1.0) * radius
        points.append((centre_x + scale * math.cos(angle),
                       max(0.0, min(height, centre_y + 0.25 * scale * math.sin(angle)))))
    return polygon(points)


def random_segment(rng, height):
    last = 4 * height - 1
    y0 = rng.randint(0, last + 6)
    span = rng.choice([0, 1, 2, 3, rng.randint(0, 20), rng.randint(0, 127), -1])
    y1 = max(0, min(127, y0 + span))
    kind = rng.random()
    if kind < 0.1:
        x_px = rng.uniform(-512, 511.9)
        slope_px = rng.uniform(-127.9, 127.9)
    elif kind < 0.3:
        x_px = rng.choice([rng.uniform(-8, 8), rng.uniform(500, 520), 4 * rng.randint(0, 127) - 1 + rng.random()])
        slope_px = rng.uniform(-2, 2)
    else:
        x_px = rng.uniform(-20, 530)
        slope_px = rng.uniform(-6, 6)
    return seg(x_px, slope_px, y0, y1, rng.randint(0, 1))


def random_label(rng, box, size):
    height = box_height(box)
    segments = []
    while len(segments) < size:
        if rng.random() < 0.6:
            segments += random_polygon(rng, height)
        else:
            segments.append(random_segment(rng, height))
    segments = by_start_line(segments[:size])
    if rng.random() < 0.2:
        segments.append(EMPTY)
    return segments


# tests
def directed(vectors, rng):
    # no edges at all
    vectors.label(0, [])
    # one edge on a line, through several lines
    vectors.label(3, [seg(100.3, 0.0, 9, 30)])
    # apex: both engines carry into one entry, vertical edges on the last pixel of a word
    apex = [seg(4 * k + 3 + 0.7, 0.0, 4, 60, k & 1) for k in range(0, 127, 9)]
    apex += [seg(511.5, 0.0, 4, 20), seg(507.9, 0.0, 8, 12, 0)]
    apex += polygon([(200, 2), (230, 20), (170, 20)])
    vectors.label(5, by_start_line(apex))
    # flat and short edges, every start phase, single subscanlines
    flat = []
    for phase in range(4):
        flat.append(seg(40 + 60 * phase, 100.0, 8 + phase, 8 + phase, 1))
        flat.append(seg(300 + 30 * phase, -90.0, 12 + phase, 14 + phase, 0))
        flat.append(seg(10 * phase + 0.5, 0.25, 16 + phase, 17 + phase, phase & 1))
    flat.append(seg(0.0, 127.99, 20, 22))
    flat.append(seg(511.0, -128.0, 24, 27, 0))
    vectors.label(1, by_start_line(flat))
    # edges leaving the box on both sides, starting outside it
    sides = [seg(3.0, -1.5, 0, 40), seg(508.0, 1.5, 0, 40, 0), seg(-50.0, 0.5, 4, 90),
             seg(600.0, -0.7, 4, 90, 0), seg(-511.0, 0.0, 40, 50), seg(511.99, 0.0, 40, 50, 0),
             seg(-0.01, 0.0, 44, 48), seg(512.0, 0.0, 44, 48, 0)]
    vectors.label(17, by_start_line(sides))
    # overflow: 130 edges start on line 2, more on line 3, then old and new mixed
    flood = [seg(2 * i + 0.25, 0.0, 8, 23, i & 1) for i in range(130)]
    flood += [seg(300.0 + i, 0.0, 12, 14) for i in range(5)]
    flood += [seg(1.5 * i, 0.1, 28, 28 + (i % 9), 1) for i in range(140)]
    vectors.label(7, by_start_line(flood))
    # overflow on the last line, the late segments dropped after the line is resolved
    last_line = [seg(3.0 * i + 1.0, 0.0, 108 + (i & 3), 111, i & 1) for i in range(133)]
    vectors.label(0, last_line, pauses={129: 20, 132: 3})
    vectors.label(2, last_line + [EMPTY], pauses={130: 20, 133: 3})
    # clipping at the last line of both box heights, empty segments in between
    clip = [seg(50.0, 0.5, 100, 127), seg(60.0, -0.5, 108, 120), seg(70.0, 0.0, 111, 111),
            seg(80.0, 0.0, 112, 127), EMPTY, seg(90.0, 0.0, 110, 105), seg(95.0, 0.0, 124, 127)]
    vectors.label(15, by_start_line(clip[:4]) + clip[4:6] + [clip[6]])
    vectors.label(16, by_start_line(clip[:4] + [clip[6]]) + [EMPTY])
    # glyph-like shapes
    vectors.label(9, by_start_line(polygon([(20, 3), (60, 3), (60, 25), (20, 25)]) +
                                   polygon([(30, 8), (30, 20), (50, 20), (50, 8)]) +
                                   polygon([(100, 1.3), (140.5, 26.9), (80.2, 20.1)])))
    for _ in range(6):
        box = rng.randint(0, 17)
        vectors.label(box, random_label(rng, box, rng.randint(10, 60)))


def timing(vectors, rng):
    # lines 1.. carry N = 1, 2, 3, 63, 64, 127, 128, 0, then old and new mixed
    plan = [1, 2, 3, 63, 64, 127, 128, 0, 3, 2, 1]
    segments = []
    line = 1
    for count in plan:
        for i in range(count):
            phase = i % 4
            segments.append(seg(3.9 * i + 0.3, 0.02 * (i % 5 - 2), 4 * line + phase,
                                4 * line + 3, i & 1))
        line += 1
    # 128 edges through lines 13 and 14, 64 of them on to 15 and 16, 63 new on 16
    segments += [seg(4 * i + 1.0, 0.0, 52, 59 if i < 64 else 67, i & 1) for i in range(128)]
    segments += [seg(4 * i + 2.0, 0.0, 64, 67, 1) for i in range(63)]
    # one edge through many lines, then 127 new ones beside it
    segments += [seg(256.5, 0.0, 72, 99)]
    segments += [seg(2 * i + 3.0, 0.0, 80, 83, 0) for i in range(127)]
    vectors.label(16, by_start_line(segments))
    vectors.label(4, by_start_line([seg(10.0 + i, 0.0, 4, 111) for i in range(64)]))
    vectors.label(17, by_start_line([seg(10.0 + 3 * i, 0.01, 0, 127) for i in range(128)]))


def random_labels(vectors, rng, count):
    for _ in range(count):
        box = rng.randint(0, 17)
        size = rng.choice([0, 1, 2, rng.randint(1, 40), rng.randint(20, 120), rng.randint(100, 300)])
        vectors.label(box, random_label(rng, box, size), idle_gap=rng.randint(0, 20))


def resets(vectors, rng, count):
    for i in range(count):
        box = rng.randint(0, 17)
        beats = random_label(rng, box, rng.randint(5, 150))
        cut = rng.randint(1, len(beats))
        vectors.interrupted(box, beats[:cut], delay=rng.randint(0, 3000),
                            length=rng.randint(1, 12), wait_idle=bool(i & 1))
        box = rng.randint(0, 17)
        vectors.label(box, random_label(rng, box, rng.randint(0, 80)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("test", choices=["directed", "timing", "random", "reset"])
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--labels", type=int, default=30)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = Vectors()
    if args.test == "directed":
        directed(vectors, rng)
    elif args.test == "timing":
        timing(vectors, rng)
    elif args.test == "random":
        random_labels(vectors, rng, args.labels)
    else:
        resets(vectors, rng, args.labels)
    vectors.write(args.outdir)
    print(f"{args.test}: {len(vectors.stim)} stimulus words, {len(vectors.expect)} expected words")


if __name__ == "__main__":
    main()
