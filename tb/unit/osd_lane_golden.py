"""Reference of the raster lane for the unit testbench: overlay words of one label."""

MASK16 = 0xFFFF
EDGE_LIMIT = 128


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def box_height(box):
    return 28 if box < 16 else 32


def box_base(box):
    return 896 * box if box < 16 else 14336 + 1024 * (box - 16)


def encode(x0, slope, y0, y1, direction):
    return ((x0 & 0xFFFFFF) << 40) | ((slope & 0x3FFFFF) << 18) | \
        ((y0 & 0x7F) << 11) | ((y1 & 0x7F) << 4) | ((direction & 1) << 3)


def decode(word):
    return (signed(word >> 40, 24), signed(word >> 18, 22),
            (word >> 11) & 0x7F, (word >> 4) & 0x7F, (word >> 3) & 1)


def crossing(sums, x, weight):
    pixel = x >> 14
    fraction = (x >> 8) & 63
    if pixel < 0:
        sums[0] += 64 * weight
    elif pixel <= 511:
        sums[pixel] += weight * (64 - fraction)
        if pixel < 511:
            sums[pixel + 1] += weight * fraction


def level(total):
    total = signed(total, 16)
    clipped = min(abs(total), 256)
    return (clipped * 15 + 128) >> 8


class LabelResult:
    def __init__(self):
        self.writes = []       # (address, data) in write order
        self.live = []         # N per line
        self.dropped = 0


def render(box, beats):
    """beats: segment words of one label in arrival order."""
    height = box_height(box)
    last_sub = 4 * height - 1
    by_line = [[] for _ in range(height)]
    for word in beats:
        x0, slope, y0, y1, direction = decode(word)
        y1 = min(y1, last_sub)
        if y1 < y0:
            continue
        by_line[y0 >> 2].append((x0, slope, y0, y1, 1 if direction else -1))

    result = LabelResult()
    live = []
    for line in range(height):
        live = [edge for edge in live if edge[3] >= 4 * line]
        for edge in by_line[line]:
            if len(live) == EDGE_LIMIT:
                result.dropped += 1
            else:
                live.append(edge)
        result.live.append(len(live))

        sums = [0] * 512
        for x0, slope, y0, y1, weight in live:
            for sub in range(4 * line, 4 * line + 4):
                if y0 <= sub <= y1:
                    crossing(sums, x0 + (sub - y0) * slope, weight)

        levels = []
        running = 0
        for amount in sums:
            running = (running + amount) & MASK16
            levels.append(level(running))

        for column in range(32):
            data = 0
            for i in range(16):
                data |= levels[16 * column + i] << (4 * i)
            result.writes.append((box_base(box) + 32 * line + column, data))
    return result
