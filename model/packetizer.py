# ============================================================================
# packetizer.py  Output packet formats
# ============================================================================

TYPE_PAGE_START = 1
TYPE_COLOR      = 2
TYPE_MASK       = 3
TYPE_PAGE_END   = 4
TYPE_STATUS     = 5

MASK_PACKET_BYTES = 15

FLAG_FLAT   = 0x01
FLAG_FILLER = 0x02
FLAG_SHORT  = 0x01


def header(packet_type, length):
    return (packet_type << 5) | length


def page_start_packet(width, strip_count):
    return bytes((header(TYPE_PAGE_START, 5), 0,
                  (width >> 8) & 0x1F, width & 0xFF,
                  (strip_count >> 8) & 0x0F, strip_count & 0xFF))


def color_packet(block):
    flags = (FLAG_FLAT if block.flat else 0) | (FLAG_FILLER if block.filler else 0)
    return bytes((header(TYPE_COLOR, 7), flags, *block.foreground, *block.background))


def mask_packets(segment):
    packets = []
    for start in range(0, len(segment), MASK_PACKET_BYTES):
        chunk = segment[start:start + MASK_PACKET_BYTES]
        pad = b"\x00" if len(chunk) % 2 == 0 else b""
        packets.append(bytes((header(TYPE_MASK, len(chunk)),)) + chunk + pad)
    return packets


def page_end_packet(short, strips):
    return bytes((header(TYPE_PAGE_END, 3), FLAG_SHORT if short else 0,
                  (strips >> 8) & 0x0F, strips & 0xFF))


def status_packet(status, irq_enable, dropped):
    return bytes((header(TYPE_STATUS, 5), status & 0x0F, irq_enable & 0x0F,
                  (dropped >> 16) & 0xFF, (dropped >> 8) & 0xFF, dropped & 0xFF))
