# ============================================================================
# page_control.py  Configuration words, pages, status and packet stream
# ============================================================================

from dataclasses import dataclass, field

from model import packetizer
from model.mask_coding import code_mask, raster_lines
from model.segmenter import BLOCK_PIXELS, filler_block, segment_block

TAG = 1 << 24

OP_LINE_WIDTH     = 1
OP_STRIP_COUNT    = 2
OP_FLAT_THRESHOLD = 3
OP_PAGE_START     = 4
OP_PAGE_END       = 5
OP_IRQ_ENABLE     = 6
OP_STATUS_CLEAR   = 7
OP_STATUS_READ    = 8

STATUS_PAGE_DONE     = 0x1
STATUS_SHORT_PAGE    = 0x2
STATUS_DROPPED       = 0x4
STATUS_SETTING_ERROR = 0x8

DROPPED_LIMIT = (1 << 24) - 1

RESET_LINE_WIDTH     = 5120
RESET_STRIP_COUNT    = 877
RESET_FLAT_THRESHOLD = 32


class TimingDependentError(Exception):
    """The outcome of this word depends on the chip's timing, not on the stream."""


def pixel_word(red, green, blue):
    return (red << 16) | (green << 8) | blue


def config_word(operation, argument=0):
    return TAG | (operation << 20) | (argument & 0xFFFFF)


@dataclass
class Page:
    width: int
    strip_count: int
    strips: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    current_strip: list = field(default_factory=list)
    block_pixels: list = field(default_factory=list)
    block_threshold: int = 0
    short: bool = False
    discarded_pixels: int = 0
    filler_blocks: int = 0
    lines: list = None
    segment: bytes = b""

    @property
    def blocks_per_strip(self):
        return self.width // 8


@dataclass
class Packet:
    kind: str
    data: bytes


class CottonwoodModel:

    def __init__(self):
        self.line_width = RESET_LINE_WIDTH
        self.strip_count = RESET_STRIP_COUNT
        self.flat_threshold = RESET_FLAT_THRESHOLD
        self.irq_enable = 0
        self.status = 0
        self.dropped = 0
        self.page = None
        self.pages = []
        self.packets = []

        # True from a page close until the next held word, while the chip may
        # still be coding that page and page_done is not yet set.
        self.end_pending = False

    # ------------------------------------------------------------------------
    # Stream input
    # ------------------------------------------------------------------------
    def feed(self, words):
        for word in words:
            self.word(word)
        return self

    def word(self, word):
        if word >> 25:
            raise ValueError(f"input word wider than 25 bits: {word:#x}")
        if word & TAG:
            self.config(word)
        else:
            self.pixel(word & 0xFFFFFF)

    @property
    def irq(self):
        return 1 if self.status & self.irq_enable else 0

    # ------------------------------------------------------------------------
    # Pixel words
    # ------------------------------------------------------------------------
    def pixel(self, value):
        page = self.page
        if page is None:
            self.dropped = min(self.dropped + 1, DROPPED_LIMIT)
            self.status |= STATUS_DROPPED
            return

        # threshold latched at the first pixel of a block
        if not page.block_pixels:
            page.block_threshold = self.flat_threshold
        page.block_pixels.append(value)
        if len(page.block_pixels) < BLOCK_PIXELS:
            return

        block = segment_block(page.block_pixels, page.block_threshold)
        page.block_pixels = []
        self.add_block(page, block)
        if len(page.current_strip) == page.blocks_per_strip:
            self.end_strip(page)
            if len(page.strips) == page.strip_count:
                self.close(short=False)

    def add_block(self, page, block):
        page.current_strip.append(block)
        page.blocks.append(block)
        self.packets.append(Packet("color", packetizer.color_packet(block)))

    def end_strip(self, page):
        page.strips.append([block.mask for block in page.current_strip])
        page.current_strip = []

    # ------------------------------------------------------------------------
    # Configuration words
    # ------------------------------------------------------------------------
    def config(self, word):
        operation = (word >> 20) & 0xF
        argument = word & 0xFFFFF

        if operation in (OP_LINE_WIDTH, OP_STRIP_COUNT, OP_PAGE_START):
            self.close_open_page()
            self.end_pending = False

        if operation == OP_LINE_WIDTH:
            width = argument & 0x1FFF
            if 8 <= width <= 5120 and width % 8 == 0:
                self.line_width = width
            else:
                self.status |= STATUS_SETTING_ERROR
        elif operation == OP_STRIP_COUNT:
            strips = argument & 0xFFF
            if strips:
                self.strip_count = strips
            else:
                self.status |= STATUS_SETTING_ERROR
        elif operation == OP_FLAT_THRESHOLD:
            self.flat_threshold = argument & 0xFF
        elif operation == OP_PAGE_START:
            self.open_page()
        elif operation == OP_PAGE_END:
            self.close_open_page()
        elif operation == OP_IRQ_ENABLE:
            self.irq_enable = argument & 0xF
        elif operation == OP_STATUS_CLEAR:
            self.status_clear(argument & 0xF)
        elif operation == OP_STATUS_READ:
            if self.page is None:
                self.end_pending = False
            self.packets.append(Packet("status", packetizer.status_packet(
                self.status, self.irq_enable, self.dropped)))

    def status_clear(self, bits):
        if self.end_pending and bits & (STATUS_PAGE_DONE | STATUS_SHORT_PAGE):
            raise TimingDependentError(
                "STATUS_CLEAR of page_done or short_page while a page end packet may be pending")
        self.status &= ~bits
        if bits & STATUS_DROPPED:
            self.dropped = 0

    # ------------------------------------------------------------------------
    # Page open and close
    # ------------------------------------------------------------------------
    def open_page(self):
        self.page = Page(self.line_width, self.strip_count)
        self.packets.append(Packet("page", packetizer.page_start_packet(
            self.line_width, self.strip_count)))

    def close_open_page(self):
        if self.page is not None:
            self.close(short=True)

    def close(self, short):
        page = self.page
        page.short = short

        # incomplete block and filler blocks
        started = bool(page.current_strip or page.block_pixels)
        page.discarded_pixels = len(page.block_pixels)
        page.block_pixels = []
        if started:
            while len(page.current_strip) < page.blocks_per_strip:
                self.add_block(page, filler_block())
                page.filler_blocks += 1
            self.end_strip(page)

        # mask segment
        if page.strips:
            page.lines = raster_lines(page.strips, page.width)
            page.segment = code_mask(page.lines, page.width)
            for data in packetizer.mask_packets(page.segment):
                self.packets.append(Packet("mask", data))
        else:
            page.lines = []

        self.packets.append(Packet("page", packetizer.page_end_packet(short, len(page.strips))))
        self.status |= STATUS_PAGE_DONE
        if short:
            self.status |= STATUS_SHORT_PAGE
        self.pages.append(page)
        self.page = None
        self.end_pending = True

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    def stream(self, kind):
        return b"".join(packet.data for packet in self.packets if packet.kind == kind)

    def page_end_counts(self):
        """Color, mask and status bytes seen when each page end packet arrives."""
        counts = {"color": 0, "mask": 0, "status": 0, "page": 0}
        result = []
        for packet in self.packets:
            if packet.kind == "page" and packet.data[0] >> 5 == packetizer.TYPE_PAGE_END:
                result.append((counts["color"], counts["mask"], counts["status"]))
            counts[packet.kind] += len(packet.data)
        return result


def run(words):
    return CottonwoodModel().feed(words)
