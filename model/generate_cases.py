#!/usr/bin/env python3
# ============================================================================
# generate_cases.py  Writes the test cases and their expected output
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
if str(REPOSITORY) not in sys.path:
    sys.path.insert(0, str(REPOSITORY))

from model.case_files import write_case
from model.page_control import (
    OP_FLAT_THRESHOLD, OP_IRQ_ENABLE, OP_LINE_WIDTH, OP_PAGE_END, OP_PAGE_START,
    OP_STATUS_CLEAR, OP_STATUS_READ, OP_STRIP_COUNT, config_word, pixel_word, run)

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


@dataclass
class Case:
    name: str
    words: list
    description: str


# ============================================================================
# Deterministic pixel sources
# ============================================================================

def mix(*values):
    """32-bit integer hash, so every image is the same on every machine."""
    state = 0x9E3779B9
    for value in values:
        state = ((state ^ (value & 0xFFFFFFFF)) * 0x85EBCA6B) & 0xFFFFFFFF
        state ^= state >> 15
    state = (state * 0xC2B2AE35) & 0xFFFFFFFF
    return state ^ (state >> 16)


def clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def noisy(color, seed, x, y, amount):
    span = 2 * amount + 1
    draw = mix(seed, x, y)
    red, green, blue = color
    return (clamp(red + draw % span - amount),
            clamp(green + (draw >> 8) % span - amount),
            clamp(blue + (draw >> 16) % span - amount))


def screen_threshold(x, y, a, b, period):
    """Clustered-dot threshold 0 to 255 on a lattice turned by atan(b / a)."""
    u = (a * x + b * y) % period
    v = (a * y - b * x) % period
    distance = (2 * u - period + 1) ** 2 + (2 * v - period + 1) ** 2
    largest = 2 * (period - 1) ** 2
    return distance * 255 // largest


SCREENS = ((3, 1, 10), (1, -3, 10), (2, 2, 8))


def halftone(x, y, tones, seed, jitter=48):
    """Three screened inks over white, with scanner blur and noise."""
    span = 2 * jitter + 1
    draw = mix(seed + 1, x, y)
    color = []
    for tone, (a, b, period) in zip(tones, SCREENS):
        blur = draw % span - jitter
        draw //= span
        ink = tone + blur > screen_threshold(x, y, a, b, period)
        color.append(255 - 205 * ink)
    return noisy(tuple(color), seed, x, y, 6)


def glyph_ink(x, y, seed):
    """Text-like strokes: cells of 6 x 10 pixels holding a 5 x 7 glyph."""
    column, row = x % 6, y % 10
    if column == 5 or row < 2 or row > 8:
        return False
    glyph = mix(seed, x // 6, y // 10)
    if glyph % 7 == 0:
        return False
    strokes = mix(glyph, column, row)
    if column in (0, 4) and glyph & 0x10:
        return True
    if row in (2, 5, 8) and (glyph >> (row % 3 + 5)) & 1:
        return True
    return strokes % 5 == 0


def mixed_pixel(x, y, seed):
    """Blocks of text, halftone, flat color, gradient and plain paper."""
    region = mix(seed, x // 24, y // 16) % 6
    if region == 0 or region == 5:
        if glyph_ink(x, y, seed):
            return noisy((30, 30, 40), seed, x, y, 3)
        return noisy(WHITE, seed, x, y, 1)
    if region == 1:
        tones = (60 + (x * 3 + y) % 150, 80 + (x + 5 * y) % 120, 40 + (x * 2) % 180)
        return halftone(x, y, tones, seed)
    if region == 2:
        palette = mix(seed, x // 24, y // 16, 7)
        return (palette & 0xFF, (palette >> 8) & 0xFF, (palette >> 16) & 0xFF)
    if region == 3:
        level = (x * 5 + y * 3) % 256
        return (level, 255 - level // 2, 128)
    return noisy(WHITE, seed, x, y, 2)


# ============================================================================
# Word streams
# ============================================================================

def image(width, lines, source):
    return [[source(x, y) for x in range(width)] for y in range(lines)]


def block_order(rows, width):
    """Pixel words of an image, strip by strip, block by block, row by row."""
    words = []
    for strip in range(0, len(rows), 8):
        for left in range(0, width, 8):
            for row in rows[strip:strip + 8]:
                words.extend(pixel_word(*color) for color in row[left:left + 8])
    return words


def page_setup(width, strips):
    return [config_word(OP_LINE_WIDTH, width),
            config_word(OP_STRIP_COUNT, strips),
            config_word(OP_PAGE_START)]


def pixel_index(width, strip, block, position):
    return strip * width * 8 + block * 64 + position


# ============================================================================
# Cases
# ============================================================================

def case_halftone():
    width, strips = 5120, 3

    def source(x, y):
        tones = (40 + x * 180 // width,
                 40 + (width - x) * 150 // width + 2 * y,
                 60 + (x // 37 + 5 * y) % 140)
        return halftone(x, y, tones, 1)

    words = page_setup(width, strips)
    words += block_order(image(width, 8 * strips, source), width)
    words.append(config_word(OP_STATUS_READ))
    description = """
Dense color halftone page, the heavy workload for power and throughput.
LINE_WIDTH 5120, STRIP_COUNT 3, PAGE_START, then 5120 x 24 pixels of three
screened inks over smooth gradients, so nearly every block is not flat. The
page closes at its strip count. A STATUS_READ follows outside the page.
"""
    return Case("halftone", words, description)


TEXT_WIDTH = 1024
TEXT_STRIPS = 4
TEXT_GRADIENT_LEFT = 704
TEXT_THRESHOLD_LOW = (2, 90, 30)    # strip, block, pixels of the block before the word
TEXT_THRESHOLD_HIGH = (3, 100, 17)


def text_source(x, y):
    # solid boxes on block edges, so their blocks are flat
    if 512 <= x < 576 and y < 16:
        return (200, 40, 40)
    if 600 <= x < 648 and 8 <= y < 24:
        return (40, 90, 190)

    # gradient with a luma range of about 14 per block
    if x >= TEXT_GRADIENT_LEFT and y >= 16:
        level = 40 + ((x - TEXT_GRADIENT_LEFT) % 64) * 5 // 2
        return (level, level, 200 - level // 2)

    # one speck on plain paper sets the parity of the non-flat blocks
    if (x, y) == (491, 3):
        return (20, 20, 20)
    if x < 480 and glyph_ink(x, y, 2):
        return noisy((25, 25, 30), 2, x, y, 2)
    return noisy(WHITE, 2, x, y, 1)


def case_text():
    width = TEXT_WIDTH
    words = block_order(image(width, 8 * TEXT_STRIPS, text_source), width)

    # later insertion first, so the earlier index stays valid
    high = pixel_index(width, *TEXT_THRESHOLD_HIGH)
    words.insert(high, config_word(OP_FLAT_THRESHOLD, 32))
    low = pixel_index(width, *TEXT_THRESHOLD_LOW)
    words.insert(low, config_word(OP_FLAT_THRESHOLD, 8))
    words = page_setup(width, TEXT_STRIPS) + words

    page = run(words).pages[0]
    if sum(not block.flat for block in page.blocks) % 2 == 0:
        raise RuntimeError("text: the page must hold an odd number of blocks that are not flat")
    description = """
Text page, W 1024, S 4. White paper with dark text-like strokes, two solid
colored boxes on block boundaries (flat blocks) and a gradient region whose
blocks have a luma range of about 14. FLAT_THRESHOLD goes from 32 to 8 after
pixel 30 of block 90 of strip 2, and back to 32 after pixel 17 of block 100 of
strip 3, so each change applies from the next block. The page holds an odd
number of blocks that are not flat.
"""
    return Case("text", words, description)


def case_pages():
    words = []
    words += page_setup(1280, 3)
    words += block_order(image(1280, 24, lambda x, y: mixed_pixel(x, y, 3)), 1280)
    words += page_setup(8, 2)
    words += block_order(image(8, 16, lambda x, y: mixed_pixel(x * 7 + 3, y, 4)), 8)
    words.append(config_word(OP_PAGE_END))
    words += page_setup(648, 1)
    words += block_order(image(648, 8, lambda x, y: mixed_pixel(x, y, 5)), 648)
    description = """
Three pages back to back with different widths and heights: W 1280 S 3, W 8
S 2 (the smallest width) and W 648 S 1, each preceded by LINE_WIDTH,
STRIP_COUNT and PAGE_START. Every page closes at its strip count. A PAGE_END
after the second page's last strip arrives outside a page and is ignored.
"""
    return Case("pages", words, description)


def case_short_tall():
    words = []

    # page A, early close inside strip 2
    words += page_setup(512, 5)
    rows = image(512, 24, lambda x, y: mixed_pixel(x, y, 6))
    page_a = block_order(rows, 512)
    words += page_a[:pixel_index(512, 2, 20, 30)]
    words.append(config_word(OP_PAGE_END))

    # page B, closed by the next setup sequence
    words += page_setup(256, 6)
    words += block_order(image(256, 24, lambda x, y: mixed_pixel(x, y, 7)), 256)

    # page C, one strip more than its count
    words += page_setup(256, 2)
    words += block_order(image(256, 24, lambda x, y: mixed_pixel(x, y, 8)), 256)
    words.append(config_word(OP_STATUS_READ))

    # page D
    words += page_setup(64, 1)
    words += block_order(image(64, 8, lambda x, y: mixed_pixel(x, y, 9)), 64)
    description = """
Short and tall pages. Page A (W 512, S 5) gets two strips, 20 blocks and 30
pixels and is closed by PAGE_END: the incomplete block is discarded and the
strip is completed with 44 filler blocks, so 3 strips are coded. Page B (W 256,
S 6) gets three strips and is closed by the LINE_WIDTH word of the next setup
sequence (LINE_WIDTH 256, STRIP_COUNT 2, PAGE_START). Page C (S 2) is sent three
strips, so the third strip's 2048 pixel words are dropped and counted. A
STATUS_READ outside a page follows, then page D (W 64, S 1).
"""
    return Case("short_tall", words, description)


def case_status():
    words = []
    words += [pixel_word(10 * index, 20, 30) for index in range(5)]
    words.append(config_word(OP_IRQ_ENABLE, 0xF))
    words.append(config_word(OP_LINE_WIDTH, 12))
    words.append(config_word(OP_LINE_WIDTH, 5128))
    words.append(config_word(OP_LINE_WIDTH, 0))
    words.append(config_word(OP_STRIP_COUNT, 0))
    words.append((1 << 24) | (0x0 << 20) | 0x12345)
    words.append((1 << 24) | (0x9 << 20) | 0x00040)
    words.append((1 << 24) | (0xF << 20) | 0xFFFFF)
    words.append(config_word(OP_PAGE_END))
    words.append(config_word(OP_STATUS_READ))

    # bits above each argument are set and must be ignored
    words.append(config_word(OP_LINE_WIDTH, 0xFE000 | 64))
    words.append(config_word(OP_STRIP_COUNT, 0xFF000 | 2))
    words.append(config_word(OP_PAGE_START))
    pixels = block_order(image(64, 16, lambda x, y: mixed_pixel(x, y, 10)), 64)
    words += pixels[:100]
    words.append(config_word(OP_STATUS_READ))
    words += pixels[100:700]
    words.append(config_word(OP_IRQ_ENABLE, 0xFFF9))
    words += pixels[700:]

    words.append(config_word(OP_STATUS_CLEAR, 0xC))
    words.append(config_word(OP_STATUS_READ))
    description = """
Status, interrupt and setting errors. Five pixel words before any page are
dropped. IRQ_ENABLE 0xF, then LINE_WIDTH 12, 5128 and 0 and STRIP_COUNT 0 are
ignored and set the setting error. Unknown operation codes 0x0, 0x9 and 0xF
are ignored, and so is a PAGE_END outside a page. A STATUS_READ outside a
page follows. A page W 64 S 2 (its LINE_WIDTH and STRIP_COUNT words carry set
bits above the argument) holds a STATUS_READ and an IRQ_ENABLE 0x9. After the
page, STATUS_CLEAR 0xC clears the dropped and setting error bits and the
dropped count, and a final STATUS_READ shows page_done alone. irq ends at 1.
"""
    return Case("status", words, description)


def case_contexts():
    width = 256
    words = []
    words += page_setup(width, 2)
    words += block_order(image(width, 16, lambda x, y: WHITE), width)

    # threshold 0 makes the black blocks not flat with max == min
    words.append(config_word(OP_FLAT_THRESHOLD, 0))
    words += page_setup(width, 2)
    words += block_order(image(width, 16, lambda x, y: BLACK), width)
    words.append(config_word(OP_FLAT_THRESHOLD, 32))

    words += page_setup(width, 2)
    words += block_order(image(width, 16, lambda x, y: BLACK if (x + y) & 1 else WHITE), width)

    stripe_widths = (1, 1, 2, 1, 3, 2, 4, 1, 5, 2, 7, 3)
    stripes = []
    while len(stripes) < width:
        for index, stripe in enumerate(stripe_widths):
            stripes.extend([index & 1] * stripe)
    words += page_setup(width, 1)
    words += block_order(image(width, 8, lambda x, y: BLACK if stripes[x] else WHITE), width)
    description = """
Context coverage, four pages of W 256. An all-white page (S 2). An all-black
page (S 2), sent with FLAT_THRESHOLD 0 so its blocks are not flat although
max == min, and every mask bit is background. The threshold returns to 32.
A one-pixel checkerboard page (S 2). A page of vertical stripes of 1 to 7
pixels (S 1). Every page closes at its strip count.
"""
    return Case("contexts", words, description)


def case_small():
    width = 64

    def source(x, y):
        if 24 <= x < 48 and 4 <= y < 14:
            return halftone(x, y, (90 + 3 * x, 160 - 2 * y, 120), 11)
        if glyph_ink(x, y, 11):
            return noisy((20, 30, 60), 11, x, y, 2)
        return noisy(WHITE, 11, x, y, 1)

    words = page_setup(width, 2)
    words += block_order(image(width, 16, source), width)
    description = """
Small page, W 64, S 2, with text strokes and a halftone patch. It changes no
setting but line width and strip count and reads no status, so it gives the
same output when it is sent again without a reset.
"""
    return Case("small", words, description)


LUMA_WIDTH = 256
LUMA_STRIPS = 1


def color_with_sum(total, seed, index):
    """A color whose luma sum 77 R + 150 G + 29 B is exactly total."""
    for attempt in range(10000):
        draw = mix(seed, index, attempt)
        red = draw % (min(255, total // 77) + 1)
        rest = total - 77 * red
        low = max(0, -(-(rest - 29 * 255) // 150))
        high = min(255, rest // 150)
        if low > high:
            continue
        green = low + (draw >> 8) % (high - low + 1)
        blue, remainder = divmod(rest - 150 * green, 29)
        if remainder == 0 and 0 <= blue <= 255:
            return red, green, blue
    raise RuntimeError(f"luma: no color has the luma sum {total}")


def extreme_channel(draw):
    choice = draw % 8
    return 0 if choice == 0 else 255 if choice == 1 else (draw >> 3) & 0xFF


def random_block(seed):
    pixels = []
    for position in range(64):
        draw = mix(seed, position)
        pixels.append((extreme_channel(draw), extreme_channel(draw >> 11), extreme_channel(mix(draw))))
    return pixels


def edge_block(seed, low_byte):
    """Pixels one luma step either side of the block threshold T."""
    draw = mix(seed, low_byte)
    low = 8 + draw % 100
    high = 150 + (draw >> 8) % 90

    # Minimum and maximum sums with a low byte of 0 move T down when either
    # loses a step, and with a low byte of 255 move T up when either gains
    # one. The pixels at T - 1 and T then change class. Sums up to 63 below a
    # multiple of 256 reach the carries that errors of 2 to 64 need.
    if (low + high) % 2 != (1 if low_byte == 0 else 0):
        high -= 1
    threshold = (low + high + 1) >> 1
    below_low = (1 << (draw >> 24) % 7) - 1 if low_byte else 0
    below_high = (1 << (draw >> 27) % 7) - 1 if low_byte else 0
    low_place = draw % 64
    high_place = (draw >> 16) % 64
    if high_place == low_place:
        high_place = (low_place + 32) % 64

    pixels = []
    for position in range(64):
        if position == low_place:
            total = 256 * low + low_byte - below_low
        elif position == high_place:
            total = 256 * high + low_byte - below_high
        elif mix(seed, position, 3) & 1:
            total = 256 * threshold
        elif mix(seed, position, 4) & 1:
            total = 256 * threshold - 1
        else:
            total = 256 * threshold - 1 - mix(seed, position, 5) % 32
        pixels.append(color_with_sum(total, seed, position))
    return pixels


def case_luma():
    words = page_setup(LUMA_WIDTH, LUMA_STRIPS)
    for block in range(LUMA_STRIPS * LUMA_WIDTH // 8):
        if block % 4 == 0:
            pixels = random_block(mix(12, block))
        else:
            pixels = edge_block(mix(13, block), 0 if (block + block // 4) % 2 else 255)
        words.extend(pixel_word(*color) for color in pixels)
    description = """
Luma corner cases, W 256, S 1. A quarter of the blocks hold random pixels
over the full range, with each channel at 0 or 255 one time in four. The
other blocks hold pixels one luma step either side of the block threshold,
with luma sums (77 R + 150 G + 29 B) at or up to 63 below a multiple of 256,
and a minimum and maximum placed so that a luma error of one step in either
of them moves the threshold. Any error in the luma sum that changes a luma
value then changes a mask bit.
"""
    return Case("luma", words, description)


def case_narrow():
    width, strips = 16, 32
    words = page_setup(width, strips)
    words += block_order(image(width, 8 * strips, lambda x, y: mixed_pixel(x * 5 + 1, y, 12)), width)
    description = """
Narrow page, W 16, S 32, of mixed content. Every strip holds two blocks, so
every second block ends a strip. Sent while the host stalls the output for
long spells, the stream backs up to the pixel port with the blocks on both
sides of a strip boundary waiting to be segmented.
"""
    return Case("narrow", words, description)


def case_dots():
    width, strips = 2048, 2

    def source(x, y):
        if y < 8:
            return WHITE
        if y == 8:
            return BLACK
        if y == 9:
            return BLACK if mix(47, x, y) % 4 < 3 else WHITE
        return BLACK if mix(32, x, y) % 700 == 0 else WHITE

    words = page_setup(width, strips)
    words += block_order(image(width, 8 * strips, source), width)
    description = """
Sparse dots, W 2048, S 2. The first strip is white paper. The second holds a
black line, a line of random dots with three pixels in four black, and white
paper with isolated black pixels, about one in 700. The white paper takes the
all-white context to its most skewed states, so an isolated pixel is coded
with a renormalization long enough to emit two bytes in one decision.
"""
    return Case("dots", words, description)


CASES = (case_halftone, case_text, case_pages, case_short_tall, case_status,
         case_contexts, case_small, case_luma, case_narrow, case_dots)


def build_cases(names=None):
    return [build() for build in CASES if names is None or build.__name__[5:] in names]


# ============================================================================
# Main
# ============================================================================

def summary_line(case, model):
    sizes = {kind: len(model.stream(kind)) for kind in ("page", "color", "mask", "status")}
    pages = len(model.pages)
    return (f"{case.name:<11} {len(case.words):>7} {pages:>5} {sizes['page']:>6} "
            f"{sizes['color']:>7} {sizes['mask']:>7} {sizes['status']:>6} {model.irq:>3}")


def main():
    parser = argparse.ArgumentParser(description="Write the Cottonwood-MRC test cases.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help="case names, all when omitted")
    arguments = parser.parse_args()

    known = {build.__name__[5:] for build in CASES}
    unknown = set(arguments.cases) - known
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    print(f"{'case':<11} {'words':>7} {'pages':>5} {'page':>6} {'color':>7} {'mask':>7} {'status':>6} {'irq':>3}")
    for case in build_cases(arguments.cases or None):
        model = run(case.words)
        if model.page is not None:
            raise RuntimeError(f"{case.name}: a page is still open at the end of the case")
        write_case(arguments.out / case.name, case.words, model, case.description)
        print(summary_line(case, model))


if __name__ == "__main__":
    main()
