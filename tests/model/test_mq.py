# ============================================================================
# test_mq.py  MQ encoder against a known vector and the decoder
# ============================================================================

import random

import pytest

from model.mask_coding import code_mask
from model.mq_decoder import MqDecoder, decode_generic_region
from model.mq_encoder import MqEncoder, encode_decisions
from model.mq_table import NLPS, NMPS, QE, STATES, SWITCH

# Test sequence of ITU-T T.88 Annex H.2, all in one context
H2_INPUT = bytes.fromhex(
    "00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF")
H2_OUTPUT = bytes.fromhex(
    "84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADFFFAC")


def bits_of(data):
    return [(byte >> (7 - position)) & 1 for byte in data for position in range(8)]


# ============================================================================
# Table
# ============================================================================

def test_table_shape():
    assert len(STATES) == 47
    assert QE[0] == 0x5601 and QE[45] == 0x0001 and QE[46] == 0x5601
    assert [index for index in range(47) if SWITCH[index]] == [0, 6, 14]
    assert all(0 <= NMPS[index] < 47 and 0 <= NLPS[index] < 47 for index in range(47))


# ============================================================================
# Known vector
# ============================================================================

def test_h2_vector_encodes():
    assert encode_decisions([(bit, 0) for bit in bits_of(H2_INPUT)]) == H2_OUTPUT


def test_h2_vector_decodes():
    decoder = MqDecoder(H2_OUTPUT)
    assert [decoder.decode(0) for _ in range(256)] == bits_of(H2_INPUT)


# ============================================================================
# Hand-traced single decision
# ============================================================================

def test_single_decision_encoder_trace():
    encoder = MqEncoder()

    # Qe 0x5601, A - Qe = 0x29FF < Qe, so the MPS takes Qe and one shift follows
    encoder.encode(0, 0)
    assert (encoder.a, encoder.c, encoder.ct, encoder.b) == (0xAC02, 0, 11, 0)
    assert encoder.index[0] == 1 and encoder.mps[0] == 0

    # FLUSH: C | 0xFFFF = 0xFFFF >= C + A = 0xAC02, so C = 0x7FFF.
    # 0x7FFF << 11 gives B = 0x7F (the dropped byte goes first), then
    # 0x7F800 << 8 gives B = 0xFF and C = 0. That B is the marker's first
    # byte, so only 0xAC follows.
    segment = encoder.flush()
    assert segment == bytes((0x7F, 0xFF, 0xAC))


def test_single_decision_decoder_trace():
    decoder = MqDecoder(bytes((0x7F, 0xFF, 0xAC)))

    # INITDEC: C = 0x80 << 16, BYTEIN adds 0xFF00 - 0xFF00, C << 7, CT = 1
    assert (decoder.a, decoder.c, decoder.ct, decoder.position) == (0x8000, 0x40000000, 1, 1)

    # A = 0x29FF, C high 0x4000 >= A: lower part, A < Qe so the MPS
    assert decoder.decode(0) == 0
    assert (decoder.a, decoder.c, decoder.ct) == (0xAC02, 0x2C020000, 0)
    assert decoder.state_index[0] == 1


def test_decoder_stops_at_marker():
    # past the end the decoder feeds the marker's fill bits and never moves on
    decoder = MqDecoder(bytes((0x7F, 0xFF, 0xAC)))
    for _ in range(200):
        decoder.decode(5)
    assert decoder.position <= 2 and decoder.marker_seen


# ============================================================================
# Round trips
# ============================================================================

def random_decisions(seed, count, contexts, skew):
    generator = random.Random(seed)
    bias = [generator.random() ** skew for _ in range(contexts)]
    result = []
    for _ in range(count):
        context = generator.randrange(contexts)
        result.append((1 if generator.random() < bias[context] else 0, context))
    return result


@pytest.mark.parametrize("seed", range(12))
def test_random_round_trip(seed):
    decisions = random_decisions(seed, 4000, 1 + seed * 80, 1 + seed % 4)
    segment = encode_decisions(decisions)
    assert segment[-2:] == b"\xff\xac"
    decoder = MqDecoder(segment)
    assert [decoder.decode(context) for _, context in decisions] == [bit for bit, _ in decisions]


class CountingEncoder(MqEncoder):

    def __init__(self):
        super().__init__()
        self.carries = 0

    def byte_out(self):
        if self.b != 0xFF and self.c >= 0x8000000:
            self.carries += 1
        super().byte_out()


def test_round_trips_cover_carry_and_stuffing():
    carries = stuffed = 0
    for seed in range(40):
        decisions = random_decisions(seed, 3000, 8, 3)
        encoder = CountingEncoder()
        for bit, context in decisions:
            encoder.encode(bit, context)
        segment = encoder.flush()
        carries += encoder.carries
        stuffed += segment[:-2].count(0xFF)

        decoder = MqDecoder(segment)
        assert [decoder.decode(context) for _, context in decisions] == [bit for bit, _ in decisions]
    assert carries > 0 and stuffed > 0


def test_generic_region_round_trip():
    generator = random.Random(7)
    width, height = 37, 19
    lines = [[1 if generator.random() < 0.3 else 0 for _ in range(width)] for _ in range(height)]

    decoded, _ = decode_generic_region(code_mask(lines, width), width, height)
    assert decoded == lines


def test_registers_stay_in_width():
    encoder = MqEncoder()
    for bit, context in random_decisions(99, 20000, 3, 6):
        encoder.encode(bit, context)
        assert encoder.a < 0x10000 and encoder.c < 0x10000000 and encoder.b <= 0xFF
    encoder.flush()
