# ============================================================================
# mq_reference.py  Reference MQ encoder for the coder unit test
# ============================================================================

# Probability estimation table of ITU-T T.88 Table E.1 (also ISO/IEC 15444-1
# Table C.2): Qe, NMPS, NLPS, SWITCH for indices 0 to 46.
QE_TABLE = [
    (0x5601,  1,  1, 1), (0x3401,  2,  6, 0), (0x1801,  3,  9, 0),
    (0x0AC1,  4, 12, 0), (0x0521,  5, 29, 0), (0x0221, 38, 33, 0),
    (0x5601,  7,  6, 1), (0x5401,  8, 14, 0), (0x4801,  9, 14, 0),
    (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0), (0x5101, 17, 15, 0), (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0), (0x3401, 20, 18, 0), (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0), (0x1201, 29, 26, 0), (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0), (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0), (0x0049, 41, 38, 0), (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0), (0x0009, 44, 41, 0), (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
]

CONTEXTS = 1024


class MqEncoder:
    """MQ encoder exactly as the interface specification, section 6.2."""

    def __init__(self):
        self.index = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.b = 0
        self.first = True
        self.segment = []
        self.events = dict.fromkeys(
            ("lps", "carry", "carry_to_ff", "after_ff", "two_bytes",
             "two_bytes_stuffed", "two_bytes_carry", "max_shift"), 0)
        self._kinds = []

    # ---------------------------------------------------------------- output
    def _emit(self, value):
        assert 0 <= value <= 0xFF
        if self.first:
            self.first = False
        else:
            self.segment.append(value)

    def _byteout(self):
        if self.b == 0xFF:
            self._kinds.append("after_ff")
            self._emit(self.b)
            self.b = self.c >> 20
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            self._kinds.append("plain")
            self._emit(self.b)
            self.b = self.c >> 19
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            self.b += 1
            if self.b == 0xFF:
                self._kinds.append("carry_to_ff")
                self.c &= 0x7FFFFFF
                self._emit(self.b)
                self.b = self.c >> 20
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                # B is a byte, so the carry already added to it is dropped here
                self._kinds.append("carry")
                self._emit(self.b)
                self.b = (self.c >> 19) & 0xFF
                self.c &= 0x7FFFF
                self.ct = 8

    def _renorm(self):
        shifts = 0
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            assert self.c < (1 << 28), "C overflow"
            self.ct -= 1
            shifts += 1
            if self.ct == 0:
                self._byteout()
            if self.a & 0x8000:
                return shifts

    # -------------------------------------------------------------- decisions
    def code_interval(self, qe, lps):
        """Codes one decision of probability qe and returns (C add, shifts)."""
        self._kinds = []
        add = 0
        shifts = 0
        self.a -= qe
        if not lps:
            if self.a & 0x8000 == 0:
                if self.a < qe:
                    self.a = qe
                else:
                    self.c += qe
                    add = qe
                shifts = self._renorm()
            else:
                self.c += qe
                add = qe
        else:
            self.events["lps"] += 1
            if self.a < qe:
                self.c += qe
                add = qe
            else:
                self.a = qe
            shifts = self._renorm()
        assert self.c < (1 << 28), "C overflow"
        assert len(self._kinds) <= 2, "more than two bytes in one decision"
        for kind in self._kinds:
            if kind != "plain":
                self.events[kind] += 1
        if len(self._kinds) == 2:
            self.events["two_bytes"] += 1
            if "after_ff" in self._kinds or "carry_to_ff" in self._kinds:
                self.events["two_bytes_stuffed"] += 1
            if self._kinds[0].startswith("carry"):
                self.events["two_bytes_carry"] += 1
        self.events["max_shift"] = max(self.events["max_shift"], shifts)
        return add, shifts

    def encode(self, bit, context):
        qe, nmps, nlps, switch = QE_TABLE[self.index[context]]
        lps = bit != self.mps[context]
        if lps:
            if switch:
                self.mps[context] = 1 - self.mps[context]
            self.index[context] = nlps
        elif (self.a - qe) & 0x8000 == 0:
            self.index[context] = nmps
        return self.code_interval(qe, lps)

    def flush(self, operations=None):
        """Ends the segment. The steps are also listed in operations, if
        given, as code register operations (kind, value, value)."""
        record = operations.append if operations is not None else (lambda step: None)
        record(("T", self.a, 0))
        top = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= top:
            self.c -= 0x8000
        for _ in range(2):
            record(("S", 0, self.ct))
            self.c <<= self.ct
            assert self.c < (1 << 28), "C overflow in flush"
            self._byteout()
        record(("E", self.b, 0))
        self._emit(self.b)
        if self.b != 0xFF:
            record(("E", 0xFF, 0))
            self._emit(0xFF)
        record(("E", 0xAC, 1))
        self._emit(0xAC)
        return self.segment


def encode_page(decisions):
    """Return the segment bytes and event counts for a list of (context, bit)."""
    encoder = MqEncoder()
    for context, bit in decisions:
        encoder.encode(bit, context)
    return encoder.flush(), encoder.events
