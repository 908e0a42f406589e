"""Overlay memory addressing."""

from .segment import box_lines, BOX_COUNT

WORDS = 16384
COLUMNS = 32


def base(box):
    box_lines(box)
    return 896 * box if box < 16 else 14336 + 1024 * (box - 16)


def word_address(box, line, column):
    if not 0 <= line < box_lines(box) or not 0 <= column < COLUMNS:
        raise ValueError(f"line {line} column {column} outside box {box}")
    return base(box) + COLUMNS * line + column


def split(address):
    """(slice, bank, row) of a global word address."""
    if not 0 <= address < WORDS:
        raise ValueError(f"address {address} out of range")
    return address & 7, (address >> 3) & 7, address >> 6


def local_address(address):
    """bank_wr_addr / bank_rd_addr of a global word address."""
    return address >> 3


def box_of(address):
    for box in range(BOX_COUNT):
        if base(box) <= address < base(box) + COLUMNS * box_lines(box):
            return box
    return None


class Overlay:
    """Overlay contents by box, as the compositor reads them."""

    def __init__(self):
        self.words = [0] * WORDS

    def write_label(self, box, words):
        if len(words) != COLUMNS * box_lines(box):
            raise ValueError("a label writes every line of its box")
        start = base(box)
        self.words[start:start + len(words)] = list(words)

    def coverage(self, box, x, y):
        word = self.words[word_address(box, y, x >> 4)]
        return (word >> (4 * (x & 15))) & 15
