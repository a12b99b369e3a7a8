# ============================================================================
# segmenter.py  Block luma, threshold, classes and color averages
# ============================================================================

from dataclasses import dataclass

BLOCK_PIXELS = 64
WHITE = (255, 255, 255)


@dataclass(frozen=True)
class Block:
    mask: int
    flat: bool
    filler: bool
    foreground: tuple
    background: tuple
    luma_min: int = 0
    luma_max: int = 0


def channels(pixel):
    return (pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF


def luma(pixel):
    red, green, blue = channels(pixel)
    return (77 * red + 150 * green + 29 * blue) >> 8


def average(pixels):
    count = len(pixels)
    sums = [0, 0, 0]
    for pixel in pixels:
        for channel, value in enumerate(channels(pixel)):
            sums[channel] += value
    return tuple((total + (count >> 1)) // count for total in sums)


def segment_block(pixels, flat_threshold):
    if len(pixels) != BLOCK_PIXELS:
        raise ValueError(f"a block holds {BLOCK_PIXELS} pixels, got {len(pixels)}")

    lumas = [luma(pixel) for pixel in pixels]
    low = min(lumas)
    high = max(lumas)

    # flat block
    if high - low < flat_threshold:
        color = average(pixels)
        return Block(0, True, False, color, color, low, high)

    # classes
    threshold = (low + high + 1) >> 1
    mask = 0
    foreground = []
    background = []
    for position, (pixel, value) in enumerate(zip(pixels, lumas)):
        if value < threshold:
            mask |= 1 << position
            foreground.append(pixel)
        else:
            background.append(pixel)

    # Only max == min with a threshold of 0 leaves a class empty.
    if not foreground:
        color = average(background)
        return Block(mask, False, False, color, color, low, high)
    if not background:
        color = average(foreground)
        return Block(mask, False, False, color, color, low, high)
    return Block(mask, False, False, average(foreground), average(background), low, high)


def filler_block():
    return Block(0, True, True, WHITE, WHITE)
