import pytest

from osd_model import overlay


def check_addressing(base, split):
    assert [base(b) for b in (0, 1, 15, 16, 17)] == [0, 896, 13440, 14336, 15360]
    assert split(896) == (0, 0, 14)
    assert split(overlay.word_address(17, 31, 31)) == (7, 7, 255)
    assert split(overlay.word_address(3, 2, 9)) == (1, 1, 43)      # 2688 + 64 + 9 = 2761
    assert overlay.local_address(2761) == 345


def bad_base(box):
    return 896 * box


def test_addressing():
    check_addressing(overlay.base, overlay.split)
    with pytest.raises(AssertionError):
        check_addressing(bad_base, overlay.split)
    with pytest.raises(AssertionError):
        check_addressing(overlay.base, lambda w: (w & 7, (w >> 3) & 7, w >> 7))


def test_boxes_tile_the_memory():
    owners = [overlay.box_of(address) for address in range(overlay.WORDS)]
    assert None not in owners
    assert owners[895] == 0 and owners[896] == 1 and owners[14335] == 15 and owners[16383] == 17


def test_bounds():
    with pytest.raises(ValueError):
        overlay.word_address(0, 28, 0)
    with pytest.raises(ValueError):
        overlay.word_address(16, 0, 32)
    with pytest.raises(ValueError):
        overlay.base(18)


def test_coverage_lookup():
    memory = overlay.Overlay()
    words = [0] * (28 * 32)
    words[32 * 5 + 2] = 0xF << (4 * 3)
    memory.write_label(4, words)
    assert memory.coverage(4, 35, 5) == 15
    assert memory.coverage(4, 34, 5) == 0
    with pytest.raises(ValueError):
        memory.write_label(4, words[:-1])
