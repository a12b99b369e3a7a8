# ============================================================================
# test_segmenter.py  Hand-computed blocks of the segmenter
# ============================================================================

import pytest

from model.page_control import pixel_word
from model.segmenter import average, filler_block, luma, segment_block


def uniform(color):
    return [pixel_word(*color)] * 64


def test_luma():
    assert luma(pixel_word(255, 255, 255)) == 255
    assert luma(pixel_word(0, 0, 0)) == 0
    # (77 * 100 + 150 * 150 + 29 * 200) >> 8 = 36000 >> 8
    assert luma(pixel_word(100, 150, 200)) == 140
    assert luma(pixel_word(255, 0, 0)) == 76
    assert luma(pixel_word(0, 0, 255)) == 28


def test_flat_block():
    block = segment_block(uniform((100, 150, 200)), 32)
    assert block.flat and not block.filler
    assert block.mask == 0
    assert block.foreground == block.background == (100, 150, 200)


def test_flat_edge_of_threshold():
    # luma 100 and 131 (range 31) is flat at 32, luma 100 and 132 is not
    low, high, higher = (100, 100, 100), (131, 131, 131), (132, 132, 132)
    assert segment_block([pixel_word(*low)] * 32 + [pixel_word(*high)] * 32, 32).flat
    block = segment_block([pixel_word(*low)] * 32 + [pixel_word(*higher)] * 32, 32)
    assert not block.flat
    assert block.mask == (1 << 32) - 1
    assert block.foreground == low and block.background == higher


def test_flat_block_averages_all_pixels():
    # red sums to 32 * 100 + 32 * 107 = 6624, 6624 / 64 = 103.5 rounds to 104
    pixels = [pixel_word(100, 0, 0)] * 32 + [pixel_word(107, 0, 0)] * 32
    block = segment_block(pixels, 32)
    assert block.flat
    assert block.foreground == block.background == (104, 0, 0)


def test_threshold_and_classes():
    # luma 10 and 200 gives T = (10 + 200 + 1) >> 1 = 105, and luma 105 is background
    dark, light, middle = (10, 10, 10), (200, 200, 200), (105, 105, 105)
    pixels = [pixel_word(*light)] * 64
    pixels[0] = pixel_word(*dark)
    pixels[9] = pixel_word(*dark)
    pixels[63] = pixel_word(*middle)
    block = segment_block(pixels, 32)
    assert not block.flat
    assert block.mask == (1 << 0) | (1 << 9)
    assert block.foreground == dark
    # background red: (62 * 200 + 105 + 31) // 63 = 198.49 -> 198
    assert block.background == (198, 198, 198)


def test_max_equals_min_with_threshold_zero():
    block = segment_block(uniform((40, 50, 60)), 0)
    assert not block.flat
    assert block.mask == 0
    assert block.foreground == block.background == (40, 50, 60)


@pytest.mark.parametrize("values, expected", [
    ((0, 1), 1),            # 0.5 rounds up
    ((0, 0, 1), 0),         # 0.33
    ((1, 1, 2), 1),         # 1.33
    ((1, 2, 2), 2),         # 1.67
    ((255,) * 7, 255),
    ((254, 255), 255),      # 254.5
])
def test_average_rounding(values, expected):
    assert average([pixel_word(value, 0, 0) for value in values])[0] == expected


def test_filler_block():
    block = filler_block()
    assert block.flat and block.filler and block.mask == 0
    assert block.foreground == block.background == (255, 255, 255)


def test_mask_bit_order():
    # bit 8 * r + c is row r, column c
    pixels = [pixel_word(250, 250, 250)] * 64
    pixels[8 * 2 + 5] = pixel_word(0, 0, 0)
    pixels[8 * 7 + 7] = pixel_word(0, 0, 0)
    assert segment_block(pixels, 32).mask == (1 << 21) | (1 << 63)
