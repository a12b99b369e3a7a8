# ============================================================================
# mask_coding.py  Mask buffer read-back and template 2 contexts
# ============================================================================

from model.mq_encoder import MqEncoder


def raster_lines(strips, width):
    """Read the block mask words of each strip back in raster order."""
    blocks_per_line = width // 8
    lines = []
    for words in strips:
        if len(words) != blocks_per_line:
            raise ValueError(f"strip of {len(words)} mask words, expected {blocks_per_line}")
        for row in range(8):
            line = []
            for word in words:
                byte = (word >> (8 * row)) & 0xFF
                line.extend((byte >> column) & 1 for column in range(8))
            lines.append(line)
    return lines


def context(lines, x, y, width):
    def pixel(px, py):
        if px < 0 or px >= width or py < 0:
            return 0
        return lines[py][px]

    return (pixel(x - 1, y) << 0
            | pixel(x - 2, y) << 1
            | pixel(x + 2, y - 1) << 2
            | pixel(x + 1, y - 1) << 3
            | pixel(x, y - 1) << 4
            | pixel(x - 1, y - 1) << 5
            | pixel(x - 2, y - 1) << 6
            | pixel(x + 1, y - 2) << 7
            | pixel(x, y - 2) << 8
            | pixel(x - 1, y - 2) << 9)


def decisions(lines, width):
    """Decisions in raster order, the same contexts as context() but faster."""
    blank = [0] * (width + 4)
    padded = [blank, blank] + [[0, 0] + line + [0, 0] for line in lines]
    for y in range(len(lines)):
        above_two, above, current = padded[y], padded[y + 1], padded[y + 2]
        for i in range(2, width + 2):
            cx = (current[i - 1]
                  | current[i - 2] << 1
                  | above[i + 2] << 2
                  | above[i + 1] << 3
                  | above[i] << 4
                  | above[i - 1] << 5
                  | above[i - 2] << 6
                  | above_two[i + 1] << 7
                  | above_two[i] << 8
                  | above_two[i - 1] << 9)
            yield current[i], cx


def code_mask(lines, width):
    encoder = MqEncoder()
    for bit, cx in decisions(lines, width):
        encoder.encode(bit, cx)
    return encoder.flush()
