# ============================================================================
# mq_decoder.py  MQ decoder and template 2 generic-region decoder
# ============================================================================

# Written from the decoder procedures of ITU-T T.88 Annex E, which keep the
# code register inverted. It shares nothing with the encoder but the table.

from model.mq_table import QE, NMPS, NLPS, SWITCH


class MqDecoder:

    def __init__(self, data, context_count=1024):
        self.data = bytes(data)
        self.state_index = [0] * context_count
        self.state_mps = [0] * context_count
        self.position = 0
        self.marker_seen = False
        self.init_dec()

    def byte_at(self, position):
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    # INITDEC
    def init_dec(self):
        self.c = (self.byte_at(0) ^ 0xFF) << 16
        self.byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    # BYTEIN
    def byte_in(self):
        current = self.byte_at(self.position)
        if current == 0xFF:
            following = self.byte_at(self.position + 1)
            if following > 0x8F:
                self.marker_seen = True
                self.ct = 8
            else:
                self.position += 1
                self.c = self.c + 0xFE00 - (self.byte_at(self.position) << 9)
                self.ct = 7
        else:
            self.position += 1
            self.c = self.c + 0xFF00 - (self.byte_at(self.position) << 8)
            self.ct = 8
        if self.c < 0:
            raise ValueError("code register underflow")
        self.c &= 0xFFFFFFFF

    # RENORMD
    def renorm_dec(self):
        while True:
            if self.ct == 0:
                self.byte_in()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    # DECODE
    def decode(self, context):
        index = self.state_index[context]
        qe = QE[index]
        self.a -= qe
        c_high = self.c >> 16
        if c_high < self.a:
            if self.a & 0x8000:
                return self.state_mps[context]
            decision = self.mps_exchange(context, index, qe)
        else:
            self.c -= self.a << 16
            decision = self.lps_exchange(context, index, qe)
        self.renorm_dec()
        return decision

    def mps_exchange(self, context, index, qe):
        mps = self.state_mps[context]
        if self.a < qe:
            if SWITCH[index]:
                self.state_mps[context] = 1 - mps
            self.state_index[context] = NLPS[index]
            return 1 - mps
        self.state_index[context] = NMPS[index]
        return mps

    def lps_exchange(self, context, index, qe):
        mps = self.state_mps[context]
        if self.a < qe:
            self.a = qe
            self.state_index[context] = NMPS[index]
            return mps
        self.a = qe
        if SWITCH[index]:
            self.state_mps[context] = 1 - mps
        self.state_index[context] = NLPS[index]
        return 1 - mps


def decode_generic_region(segment, width, height):
    """Decode a template 2 generic region (AT pixel at (2, -1), no TPGDON)."""
    decoder = MqDecoder(segment)
    rows = []
    above = [0] * width
    above_two = [0] * width
    for _ in range(height):
        row = [0] * width

        # rolling windows, leftmost pixel in the high bit
        window_two = (above_two[0] << 1) | (above_two[1] if width > 1 else 0)
        window_one = (above[0] << 2) | ((above[1] if width > 1 else 0) << 1) \
            | (above[2] if width > 2 else 0)
        window_row = 0
        for x in range(width):
            context = (window_two << 7) | (window_one << 2) | window_row
            pixel = decoder.decode(context)
            row[x] = pixel

            ahead_two = above_two[x + 2] if x + 2 < width else 0
            ahead_one = above[x + 3] if x + 3 < width else 0
            window_two = ((window_two << 1) | ahead_two) & 0x7
            window_one = ((window_one << 1) | ahead_one) & 0x1F
            window_row = ((window_row << 1) | pixel) & 0x3
        rows.append(row)
        above_two = above
        above = row
    return rows, decoder
