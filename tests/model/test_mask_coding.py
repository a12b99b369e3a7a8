# ============================================================================
# test_mask_coding.py  Mask buffer order and template contexts
# ============================================================================

import random

from model.mask_coding import code_mask, context, decisions, raster_lines
from model.mq_decoder import decode_generic_region


def test_raster_read_back():
    # word 1 of strip 0 has row 2, column 5 set, so line 2 has x = 13
    lines = raster_lines([[0, 1 << 21]], 16)
    assert len(lines) == 8 and all(len(line) == 16 for line in lines)
    assert [(x, y) for y in range(8) for x in range(16) if lines[y][x]] == [(13, 2)]


def test_raster_two_strips():
    lines = raster_lines([[0xFF], [1 << 56]], 8)
    assert lines[0] == [1] * 8
    assert lines[15] == [1, 0, 0, 0, 0, 0, 0, 0]
    assert sum(map(sum, lines)) == 9


def ones(width, height):
    return [[1] * width for _ in range(height)]


def test_context_at_left_edge():
    # x - 1 and x - 2 are outside the page in every row
    assert context(ones(16, 8), 0, 4, 16) == 0b0110011100


def test_context_at_right_edge():
    # x + 1 and x + 2 are outside the page
    assert context(ones(16, 8), 15, 4, 16) == 0b1101110011


def test_context_inside():
    assert context(ones(16, 8), 7, 4, 16) == 0x3FF


def test_context_first_line_of_page():
    assert context(ones(16, 8), 7, 0, 16) == 0b11
    assert context(ones(16, 8), 0, 0, 16) == 0
    assert context(ones(16, 8), 7, 1, 16) == 0b0001111111


def test_context_first_lines_of_strip():
    # strip 0 ends with line 6 at 1 and line 7 at 0, strip 1 is 0
    lines = [[0] * 16 for _ in range(16)]
    lines[6] = [1] * 16
    assert context(lines, 7, 8, 16) == 0b1110000000
    assert context(lines, 7, 9, 16) == 0
    lines[7][8] = 1
    assert context(lines, 7, 8, 16) == 0b1110000000 | (1 << 3)
    assert context(lines, 7, 9, 16) == 1 << 7


def test_context_of_single_pixels():
    # each neighbour alone gives its own bit
    neighbours = {(-1, 0): 0, (-2, 0): 1, (2, -1): 2, (1, -1): 3, (0, -1): 4,
                  (-1, -1): 5, (-2, -1): 6, (1, -2): 7, (0, -2): 8, (-1, -2): 9}
    for (dx, dy), bit in neighbours.items():
        lines = [[0] * 16 for _ in range(8)]
        lines[5 + dy][7 + dx] = 1
        assert context(lines, 7, 5, 16) == 1 << bit


def test_smallest_width_round_trip():
    lines = [[(x + y) % 3 == 0 for x in range(8)] for y in range(16)]
    lines = [[int(value) for value in line] for line in lines]
    decoded, _ = decode_generic_region(code_mask(lines, 8), 8, 16)
    assert decoded == lines


def test_fast_contexts_match_formula():
    generator = random.Random(3)
    width = 24
    lines = [[generator.randrange(2) for _ in range(width)] for _ in range(17)]
    expected = [(lines[y][x], context(lines, x, y, width)) for y in range(17) for x in range(width)]
    assert list(decisions(lines, width)) == expected
