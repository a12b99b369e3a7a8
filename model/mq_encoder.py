# ============================================================================
# mq_encoder.py  MQ arithmetic encoder of one mask segment
# ============================================================================

from model.mq_table import QE, NMPS, NLPS, SWITCH

CONTEXT_COUNT = 1024
A_LIMIT = 1 << 16
C_LIMIT = 1 << 28


class MqEncoder:

    def __init__(self, context_count=CONTEXT_COUNT):
        self.index = [0] * context_count
        self.mps = [0] * context_count
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.b = 0
        self.first_emit = True
        self.segment = bytearray()
        self.decisions = 0

    def emit(self, value):
        # The first emit carries the byte before the segment, which is dropped.
        if self.first_emit:
            self.first_emit = False
            return
        self.segment.append(value)

    def check_registers(self):
        if not (0 <= self.a < A_LIMIT and 0 <= self.c < C_LIMIT):
            raise OverflowError(f"register overflow A={self.a:#x} C={self.c:#x}")

    def encode(self, bit, context):
        self.decisions += 1
        state = self.index[context]
        q = QE[state]
        self.a -= q
        if bit == self.mps[context]:
            if self.a & 0x8000 == 0:
                if self.a < q:
                    self.a = q
                else:
                    self.c += q
                self.index[context] = NMPS[state]
                self.renorm()
            else:
                self.c += q
        else:
            if self.a < q:
                self.c += q
            else:
                self.a = q
            if SWITCH[state]:
                self.mps[context] = 1 - self.mps[context]
            self.index[context] = NLPS[state]
            self.renorm()
        self.check_registers()

    def renorm(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    def byte_out(self):
        if self.b == 0xFF:
            self.emit(self.b)
            self.b = self.c >> 20
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            self.emit(self.b)
            self.b = self.c >> 19
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            self.b += 1
            if self.b == 0xFF:
                self.c &= 0x7FFFFFF
                self.emit(self.b)
                self.b = self.c >> 20
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                # B is an 8-bit register. The carry in C bit 27 has just been
                # added to the previous byte and must not appear in this one.
                self.emit(self.b)
                self.b = (self.c >> 19) & 0xFF
                self.c &= 0x7FFFF
                self.ct = 8

    def flush(self):
        total = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= total:
            self.c -= 0x8000
        self.c <<= self.ct
        self.check_registers()
        self.byte_out()
        self.c <<= self.ct
        self.check_registers()
        self.byte_out()
        self.emit(self.b)
        if self.b != 0xFF:
            self.emit(0xFF)
        self.emit(0xAC)
        return bytes(self.segment)


def encode_decisions(decisions, context_count=CONTEXT_COUNT):
    encoder = MqEncoder(context_count)
    for bit, context in decisions:
        encoder.encode(bit, context)
    return encoder.flush()
