# ============================================================================
# test_page_control.py  Pages, status and packets on small streams
# ============================================================================

import pytest

from model import packetizer
from model.mq_decoder import decode_generic_region
from model.page_control import (
    OP_FLAT_THRESHOLD, OP_IRQ_ENABLE, OP_LINE_WIDTH, OP_PAGE_END, OP_PAGE_START,
    OP_STATUS_CLEAR, OP_STATUS_READ, OP_STRIP_COUNT, TimingDependentError,
    config_word, pixel_word, run)

BLACK = pixel_word(0, 0, 0)
WHITE = pixel_word(255, 255, 255)
STEEL = pixel_word(100, 150, 200)


def setup(width, strips):
    return [config_word(OP_LINE_WIDTH, width), config_word(OP_STRIP_COUNT, strips),
            config_word(OP_PAGE_START)]


def half_black_block():
    return [BLACK if column < 4 else WHITE for row in range(8) for column in range(8)]


def packets(model, kind):
    return [packet.data for packet in model.packets if packet.kind == kind]


# ============================================================================
# A page of two blocks
# ============================================================================

def test_two_block_page():
    model = run(setup(16, 1) + half_black_block() + [STEEL] * 64)

    assert packets(model, "page") == [
        bytes.fromhex("250000100001"),
        bytes.fromhex("83000001"),
    ]
    assert packets(model, "color") == [
        bytes.fromhex("4700000000FFFFFF"),
        bytes.fromhex("47016496C86496C8"),
    ]

    page = model.pages[0]
    assert page.lines == [[1, 1, 1, 1] + [0] * 12] * 8
    assert not page.short and page.filler_blocks == 0

    # mask packets carry the segment, which decodes back to the lines
    segment = b"".join(data[1:1 + (data[0] & 0x1F)] for data in packets(model, "mask"))
    assert segment == page.segment and segment.endswith(b"\xff\xac")
    decoded, _ = decode_generic_region(segment, 16, 8)
    assert decoded == page.lines

    assert model.status == 0x1 and model.irq == 0
    assert model.page_end_counts() == [(16, len(model.stream("mask")), 0)]


def test_every_packet_is_even():
    model = run(setup(16, 1) + half_black_block() + [STEEL] * 64
                + [config_word(OP_STATUS_READ)])
    assert all(len(packet.data) % 2 == 0 for packet in model.packets)


# ============================================================================
# Mask packets
# ============================================================================

def test_mask_packet_odd_count():
    segment = bytes(range(1, 16))
    assert packetizer.mask_packets(segment) == [bytes((0x6F,)) + segment]


def test_mask_packet_even_count_gets_pad():
    segment = bytes(range(1, 18))
    assert packetizer.mask_packets(segment) == [
        bytes((0x6F,)) + segment[:15],
        bytes((0x62, 16, 17, 0)),
    ]


def test_mask_packets_of_whole_packets():
    segment = bytes(30)
    result = packetizer.mask_packets(segment)
    assert [len(data) for data in result] == [16, 16]
    assert packetizer.mask_packets(bytes(31))[-1] == bytes((0x61, 0))


def test_white_strip_ends_on_marker_byte():
    # 64 MPS on context 0 leave A 0xC9D7, C 0x9F649 and CT 7. C | 0xFFFF is
    # below C + A, so FLUSH keeps C = 0x9FFFF. The byte-outs give 0x9F, then
    # B = 0xFF, which is already the marker's first byte.
    model = run(setup(8, 1) + [WHITE] * 64)
    assert model.pages[0].segment == bytes.fromhex("9FFFAC")
    assert packets(model, "mask") == [bytes.fromhex("639FFFAC")]


# ============================================================================
# Early close and filler blocks
# ============================================================================

def test_filler_block_after_early_close():
    words = setup(24, 3) + half_black_block() + [STEEL] * 10 + [config_word(OP_PAGE_END)]
    model = run(words)
    page = model.pages[0]

    assert page.short and page.discarded_pixels == 10 and page.filler_blocks == 2
    assert packets(model, "color")[1:] == [bytes.fromhex("4703FFFFFFFFFFFF")] * 2
    assert packets(model, "page")[-1] == bytes.fromhex("83010001")
    assert page.lines == [[1, 1, 1, 1] + [0] * 20] * 8
    assert model.status == 0x3 and model.dropped == 0


def test_close_at_strip_boundary_has_no_filler():
    words = setup(8, 4) + [STEEL] * 64 + [config_word(OP_PAGE_END)]
    model = run(words)
    assert model.pages[0].filler_blocks == 0
    assert packets(model, "page")[-1] == bytes.fromhex("83010001")


def test_page_without_pixels():
    model = run(setup(64, 2) + [config_word(OP_PAGE_END)])
    assert packets(model, "page") == [bytes.fromhex("250000400002"), bytes.fromhex("83010000")]
    assert packets(model, "mask") == [] and packets(model, "color") == []
    assert model.status == 0x3


def test_setup_word_closes_open_page():
    words = setup(16, 5) + [STEEL] * 128 + setup(8, 1) + [WHITE] * 64
    model = run(words)
    assert [page.width for page in model.pages] == [16, 8]
    assert packets(model, "page") == [
        bytes.fromhex("250000100005"), bytes.fromhex("83010001"),
        bytes.fromhex("250000080001"), bytes.fromhex("83000001"),
    ]


def test_page_start_closes_open_page():
    model = run(setup(8, 5) + [STEEL] * 64 + [config_word(OP_PAGE_START)] + [STEEL] * 64)
    assert [page.short for page in model.pages] == [True]
    assert model.page.strip_count == 5 and len(model.page.strips) == 1
    assert packets(model, "page") == [
        bytes.fromhex("250000080005"), bytes.fromhex("83010001"), bytes.fromhex("250000080005")]


# ============================================================================
# Words outside a page
# ============================================================================

def test_full_page_then_dropped_pixels():
    model = run(setup(8, 1) + [WHITE] * 64 + [WHITE] * 3 + [config_word(OP_PAGE_END)])
    assert len(model.pages) == 1
    assert model.dropped == 3 and model.status == 0x5


def test_dropped_count_saturates_and_clears():
    model = run([WHITE])
    model.dropped = 0xFFFFFE
    model.feed([WHITE, WHITE, config_word(OP_STATUS_READ)])
    assert packets(model, "status")[-1] == bytes.fromhex("A50400FFFFFF")
    model.feed([config_word(OP_STATUS_CLEAR, 0x4), config_word(OP_STATUS_READ)])
    assert packets(model, "status")[-1] == bytes.fromhex("A50000000000")


@pytest.mark.parametrize("word", [
    config_word(OP_LINE_WIDTH, 0), config_word(OP_LINE_WIDTH, 4),
    config_word(OP_LINE_WIDTH, 12), config_word(OP_LINE_WIDTH, 5128),
    config_word(OP_STRIP_COUNT, 0), config_word(OP_STRIP_COUNT, 0x1000),
])
def test_setting_errors(word):
    model = run([word])
    assert model.status == 0x8
    assert (model.line_width, model.strip_count) == (5120, 877)


def test_argument_bits_above_field_are_ignored():
    model = run([config_word(OP_LINE_WIDTH, 0xFE000 | 5120), config_word(OP_STRIP_COUNT, 0x7F001),
                 config_word(OP_FLAT_THRESHOLD, 0xFFF05), config_word(OP_IRQ_ENABLE, 0xFFFF3)])
    assert (model.line_width, model.strip_count, model.flat_threshold, model.irq_enable) == (5120, 1, 5, 3)
    assert model.status == 0


def test_unknown_codes_and_stray_page_end_are_ignored():
    words = [(1 << 24) | (code << 20) | 0xABCDE for code in (0, 9, 10, 15)]
    model = run(words + [config_word(OP_PAGE_END)])
    assert model.packets == [] and model.status == 0 and model.pages == []


# ============================================================================
# Status and interrupt
# ============================================================================

def test_status_read_inside_page_is_a_snapshot():
    words = [WHITE, config_word(OP_IRQ_ENABLE, 0x4)] + setup(8, 1) + [STEEL] * 10
    words += [config_word(OP_STATUS_READ), config_word(OP_IRQ_ENABLE, 0x1)] + [STEEL] * 54
    model = run(words)
    assert packets(model, "status") == [bytes.fromhex("A50404000001")]
    assert model.irq == 1 and model.status == 0x5


def test_status_clear_keeps_other_bits():
    words = [WHITE, config_word(OP_LINE_WIDTH, 1), config_word(OP_IRQ_ENABLE, 0x8)]
    model = run(words)
    assert model.irq == 1
    model.feed([config_word(OP_STATUS_CLEAR, 0x8)])
    assert model.status == 0x4 and model.irq == 0 and model.dropped == 1


def test_clear_of_page_done_after_close_is_refused():
    model = run(setup(8, 1) + [WHITE] * 64)
    with pytest.raises(TimingDependentError):
        model.feed([config_word(OP_STATUS_CLEAR, 0x1)])


def test_clear_of_page_done_after_held_word_is_accepted():
    model = run(setup(8, 1) + [WHITE] * 64 + [config_word(OP_STATUS_READ),
                                               config_word(OP_STATUS_CLEAR, 0x1)])
    assert packets(model, "status") == [bytes.fromhex("A50100000000")]
    assert model.status == 0


# ============================================================================
# Flat threshold latched per block
# ============================================================================

def ramp_block():
    # luma 100 to 115, a range of 15
    return [pixel_word(100 + index // 4, 100 + index // 4, 100 + index // 4) for index in range(64)]


def test_threshold_applies_from_next_block():
    words = setup(24, 1) + ramp_block()[:20] + [config_word(OP_FLAT_THRESHOLD, 8)]
    words += ramp_block()[20:] + ramp_block() + ramp_block()
    model = run(words)
    assert [block.flat for block in model.pages[0].blocks] == [True, False, False]


def test_threshold_word_before_first_pixel_applies_to_that_block():
    words = setup(16, 1) + ramp_block() + [config_word(OP_FLAT_THRESHOLD, 8)] + ramp_block()
    model = run(words)
    assert [block.flat for block in model.pages[0].blocks] == [True, False]
