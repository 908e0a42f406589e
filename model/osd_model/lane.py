"""Bit-exact lane: edge list, crossings, resolve and overlay words."""

from dataclasses import dataclass, field

from .segment import FRACTION_BITS, box_lines

WIDTH = 512
COLUMNS = 32
EDGE_LIMIT = 128
FULL = 256
MASK16 = 0xFFFF


def crossing(x, weight):
    """Accumulator updates of one crossing as a list of (pixel, amount)."""
    pixel = x >> FRACTION_BITS
    fraction = (x >> 8) & 63
    if pixel < 0:
        return [(0, 64 * weight)]
    if pixel > WIDTH - 1:
        return []
    updates = [(pixel, weight * (64 - fraction))]
    if pixel < WIDTH - 1:
        updates.append((pixel + 1, weight * fraction))
    return updates


def coverage_level(total):
    """Coverage 0..15 of a 16-bit prefix sum."""
    total &= MASK16
    if total & 0x8000:
        total -= 1 << 16
    clipped = min(abs(total), FULL)
    return (clipped * 15 + 128) >> 8


def resolve(sums):
    """Prefix sum of one scanline, returns 512 coverage levels."""
    levels = []
    running = 0
    for amount in sums:
        running = (running + amount) & MASK16
        levels.append(coverage_level(running))
    return levels


def pack_line(levels):
    words = []
    for column in range(COLUMNS):
        word = 0
        for i in range(16):
            word |= levels[16 * column + i] << (4 * i)
        words.append(word)
    return words


def unpack_word(word):
    return [(word >> (4 * i)) & 15 for i in range(16)]


@dataclass
class Edge:
    x0: int
    slope: int
    y0: int
    y1: int
    weight: int
    index: int     # position of the segment in the label

    def x_at(self, subscanline):
        return self.x0 + (subscanline - self.y0) * self.slope


@dataclass
class LaneResult:
    box: int
    lines: int
    words: list = field(default_factory=list)       # H x 32 overlay words
    levels: list = field(default_factory=list)      # H x 512 coverage levels
    live: list = field(default_factory=list)        # N per line
    dropped_per_line: list = field(default_factory=list)
    dropped: list = field(default_factory=list)     # indices of dropped segments
    double_carries: int = 0
    lone_carries: set = field(default_factory=set)  # (engine, sign, entry), see below

    @property
    def bound(self):
        return sum(2 * n + 128 for n in self.live)

    @property
    def max_live(self):
        return max(self.live) if self.live else 0


def render(segments, box):
    """Render one label's segments (in arrival order) into box."""
    lines = box_lines(box)
    result = LaneResult(box=box, lines=lines)
    pending = []
    for index, segment in enumerate(segments):
        clipped = segment.clipped(lines)
        if clipped is not None:
            pending.append(Edge(clipped.x0, clipped.slope, clipped.y0, clipped.y1,
                                clipped.weight, index))
    for earlier, later in zip(pending, pending[1:]):
        if later.y0 >> 2 < earlier.y0 >> 2:
            raise ValueError("segments out of start-line order reached the lane")

    active = []
    cursor = 0
    for line in range(lines):
        first, last = 4 * line, 4 * line + 3
        active = [edge for edge in active if edge.y1 >= first]

        dropped_here = 0
        while cursor < len(pending) and pending[cursor].y0 >> 2 == line:
            edge = pending[cursor]
            cursor += 1
            if len(active) >= EDGE_LIMIT:
                result.dropped.append(edge.index)
                dropped_here += 1
            else:
                active.append(edge)
        result.live.append(len(active))
        result.dropped_per_line.append(dropped_here)

        sums = [0] * WIDTH
        for edge in active:
            for subscanline in range(max(first, edge.y0), min(last, edge.y1) + 1):
                for pixel, amount in crossing(edge.x_at(subscanline), edge.weight):
                    sums[pixel] = (sums[pixel] + amount) & MASK16
            result.double_carries += count_double_carries(edge, line)
        result.lone_carries |= find_lone_carries(active, line)

        levels = resolve(sums)
        result.levels.append(levels)
        result.words.extend(pack_line(levels))
    return result


def count_double_carries(edge, line):
    """Clocks in which both engines carry one edge into the same carry entry.

    In pass j engine A takes subscanline 4L+2j and engine B 4L+2j+1. A carry
    is a share for pixel p+1 with p % 4 == 3 and a nonzero fraction.
    """
    count = 0
    for step in range(2):
        entries = []
        for subscanline in (4 * line + 2 * step, 4 * line + 2 * step + 1):
            if not edge.y0 <= subscanline <= edge.y1:
                continue
            x = edge.x_at(subscanline)
            pixel = x >> FRACTION_BITS
            if 0 <= pixel < WIDTH - 1 and pixel % 4 == 3 and (x >> 8) & 63:
                entries.append((pixel + 1) // 4)
        if len(entries) == 2 and entries[0] == entries[1]:
            count += 1
    return count


def carry_of(edge, subscanline):
    """Carry entry and share of one crossing, or None when it carries nothing."""
    if not edge.y0 <= subscanline <= edge.y1:
        return None
    x = edge.x_at(subscanline)
    pixel = x >> FRACTION_BITS
    fraction = (x >> 8) & 63
    if 0 <= pixel < WIDTH - 1 and pixel % 4 == 3 and fraction:
        return (pixel + 1) // 4, edge.weight * fraction
    return None


def find_lone_carries(active, line):
    """(engine, sign, entry) for each add of one engine alone to a carry entry that holds a share.

    Both passes read the live edges in list order, engine A taking 4L+2j and
    B 4L+2j+1 in pass j. The sign is that of the share held before the add.
    When both engines hit one entry in a clock, their shares go in as one.
    """
    held = {}
    found = set()
    for step in range(2):
        for edge in active:
            carries = [(engine, carry_of(edge, 4 * line + 2 * step + number))
                       for number, engine in enumerate("AB")]
            carries = [(engine, carry) for engine, carry in carries if carry is not None]
            if len(carries) == 2 and carries[0][1][0] == carries[1][1][0]:
                entry = carries[0][1][0]
                held[entry] = held.get(entry, 0) + carries[0][1][1] + carries[1][1][1]
                continue
            for engine, (entry, share) in carries:
                before = held.get(entry, 0)
                if before:
                    found.add((engine, 1 if before > 0 else -1, entry))
                held[entry] = before + share
    return found
