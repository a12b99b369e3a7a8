#!/usr/bin/env python3
# ============================================================================
# run.py  Build and run the MQ coder unit tests
# ============================================================================
"""Compares the MQ coder RTL with the reference encoder, byte for byte."""

import argparse
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[2]
sys.path.insert(0, str(HERE))

from mq_reference import MqEncoder, encode_page  # noqa: E402

# ITU-T T.88 Annex H.2 test sequence: 256 decisions on one context and the
# segment it codes to.
H2_DATA = bytes.fromhex("00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF")
H2_SEGMENT = bytes.fromhex("84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADFFFAC")

# Pages whose last B is 0xFF, with segments traced by hand through T.88
# FLUSH. That B is the marker's first byte, so no second 0xFF may follow.
# One MPS from reset leaves C 0 and CT 11. FLUSH sets C to 0x7FFF, and the
# two byte-outs give 0x7F, then B 0xFF with C 0.
# An all-zero 8x8 mask (64 MPS on context 0) leaves A 0xC9D7, C 0x9F649 and
# CT 7. C | 0xFFFF is below C + A, so C is 0x9FFFF, and the byte-outs give
# 0x9F, then B 0xFF.
T88_ENDINGS = {
    "flush_on_ff": bytes.fromhex("7FFFAC"),
    "white_strip": bytes.fromhex("9FFFAC"),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Decision streams
# ============================================================================
def bits_of(data):
    return [(value >> (7 - i)) & 1 for value in data for i in range(8)]


def stream_h2():
    return [(0, bit) for bit in bits_of(H2_DATA)]


def stream_uniform(rng, count=4000, one=0.5):
    return [(rng.randrange(1024), int(rng.random() < one)) for _ in range(count)]


def stream_one_context(rng, context, count, one):
    return [(context, int(rng.random() < one)) for _ in range(count)]


def stream_cycle(rng, contexts, count, one):
    return [(contexts[i % len(contexts)], int(rng.random() < one)) for i in range(count)]


def stream_small_set(rng, contexts, count, one):
    return [(rng.choice(contexts), int(rng.random() < one)) for _ in range(count)]


def stream_all_contexts(rng, passes=3):
    order = list(range(1024)) * passes + list(reversed(range(1024)))
    return [(context, rng.randrange(2)) for context in order]


def stream_lps_heavy(rng, contexts, count, lps_share):
    """Codes the less probable symbol of the context's state by choice."""
    shadow = MqEncoder()
    decisions = []
    for _ in range(count):
        context = rng.choice(contexts)
        mps = shadow.mps[context]
        bit = 1 - mps if rng.random() < lps_share else mps
        shadow.encode(bit, context)
        decisions.append((context, bit))
    return decisions


def stream_deep_lps(rng, contexts, count, depth):
    """Runs a context up to a deep state, then codes a burst of LPS on it, so
    that renormalization shifts reach 15 and decisions emit two bytes."""
    shadow = MqEncoder()
    decisions = []

    def code(context, bit):
        decisions.append((context, bit))
        shadow.encode(bit, context)

    while len(decisions) < count:
        context = rng.choice(contexts)
        while shadow.index[context] < depth and len(decisions) < count:
            code(context, shadow.mps[context])
        for _ in range(rng.randrange(1, 5)):
            code(context, 1 - shadow.mps[context])
    return decisions


def template_context(page, x, y, width):
    def pixel(px, py):
        if px < 0 or px >= width or py < 0:
            return 0
        return page[py][px]
    return (pixel(x - 1, y) | pixel(x - 2, y) << 1 | pixel(x + 2, y - 1) << 2
            | pixel(x + 1, y - 1) << 3 | pixel(x, y - 1) << 4 | pixel(x - 1, y - 1) << 5
            | pixel(x - 2, y - 1) << 6 | pixel(x + 1, y - 2) << 7 | pixel(x, y - 2) << 8
            | pixel(x - 1, y - 2) << 9)


def stream_image(rng, width=256, height=48):
    """Mask page of filled shapes, a halftone band and a noise band, coded in
    raster order with the generic-region template contexts."""
    page = [[0] * width for _ in range(height)]
    for _ in range(40):
        x0, y0 = rng.randrange(width), rng.randrange(height)
        w, h = rng.randrange(1, 12), rng.randrange(1, 10)
        for y in range(y0, min(height, y0 + h)):
            for x in range(x0, min(width, x0 + w)):
                page[y][x] = 1
    bayer = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]
    for y in range(height):
        for x in range(width // 2, 3 * width // 4):
            level = (x - width // 2) * 16 // (width // 4)
            page[y][x] = int(bayer[y % 4][x % 4] < level)
        for x in range(7 * width // 8, width):
            page[y][x] = int(rng.random() < 0.3)
    return [(template_context(page, x, y, width), page[y][x])
            for y in range(height) for x in range(width)]


def coder_pages(rng):
    """Returns (name, decisions, valid %, ready %, full rate, abort, reset)."""
    pages = []

    def page(name, decisions, valid=100, ready=100, full_rate=0, abort=-1, reset=-1):
        pages.append((name, decisions, valid, ready, full_rate, abort, reset))

    pair = [0x100, 0x101]
    page("t88_h2", stream_h2(), full_rate=1)
    page("one_decision", [(5, 1)])
    page("two_decisions", [(5, 0), (5, 1)])
    page("three_decisions", [(1023, 1), (1022, 1), (1023, 0)])
    page("flush_on_ff", [(0, 0)])
    page("white_strip", [(0, 0)] * 64, full_rate=1)
    page("run_mps_zero", stream_one_context(rng, 0x155, 6000, 0.0), full_rate=1)
    page("run_mps_one", stream_one_context(rng, 0x2AA, 6000, 1.0), full_rate=1)
    page("run_skewed", stream_one_context(rng, 7, 4000, 0.03), full_rate=1)
    page("run_even", stream_one_context(rng, 9, 3000, 0.5))
    page("pair_alternating", stream_cycle(rng, pair, 4000, 0.3), full_rate=1)
    page("words_alternating", stream_cycle(rng, [10, 500], 4000, 0.2), full_rate=1)
    for period in range(2, 8):
        contexts = [0x40 + (i // 2) * 0x22 + (i % 2) for i in range(period)]
        page(f"period_{period}", stream_cycle(rng, contexts, 3000, 0.35), full_rate=1)
    page("small_set", stream_small_set(rng, [2, 3, 40, 41, 700], 6000, 0.4))
    page("small_set_gaps", stream_small_set(rng, [2, 3, 40, 41, 700], 6000, 0.4), valid=55)
    page("all_contexts", stream_all_contexts(rng))
    page("uniform", stream_uniform(rng))
    page("uniform_full_rate", stream_uniform(rng), full_rate=1)
    page("lps_heavy", stream_lps_heavy(rng, [0, 1, 2, 3, 64], 6000, 0.75), full_rate=1)
    page("lps_heavy_wide", stream_lps_heavy(rng, list(range(1024)), 6000, 0.6))
    page("lps_heavy_pair", stream_lps_heavy(rng, pair, 6000, 0.9))
    page("deep_lps", stream_deep_lps(rng, [3, 4, 77, 78], 60000, 40), full_rate=1)
    page("deep_lps_pair", stream_deep_lps(rng, pair, 60000, 43), valid=90, ready=80)
    page("deepest_lps", stream_deep_lps(rng, [600, 601, 900], 120000, 45), full_rate=1)
    page("image", stream_image(rng), full_rate=1)
    page("image_backpressure", stream_image(rng), ready=12)
    page("uniform_backpressure", stream_uniform(rng), valid=60, ready=25)
    page("lps_backpressure", stream_lps_heavy(rng, [4, 5, 6], 5000, 0.8), valid=80, ready=30)
    page("pair_gaps", stream_cycle(rng, pair, 3000, 0.3), valid=40, ready=70)
    page("abort_by_page_start", stream_uniform(rng, 2000), abort=700)
    page("after_abort", stream_small_set(rng, [2, 3, 40], 3000, 0.4), full_rate=1)
    page("reset_mid_page", stream_uniform(rng, 2000), ready=50, reset=900)
    page("after_reset", stream_image(rng, 128, 16), full_rate=1)
    page("last_page", stream_lps_heavy(rng, [0, 1], 800, 0.5), valid=90, ready=90)
    return pages


# ============================================================================
# Code register operations
# ============================================================================
def code_register_page(rng, count, regimes):
    """Decisions with arbitrary probabilities drawn from regimes of
    (LPS share, lowest log2 Qe, highest log2 Qe), switched every few
    decisions, then the flush. Returns the operations and the segment."""
    encoder = MqEncoder()
    operations = []
    while len(operations) < count:
        lps_share, low, high = rng.choice(regimes)
        for _ in range(rng.randrange(1, 40)):
            qe = int(2 ** (low + rng.random() * (high - low)))
            add, shifts = encoder.code_interval(qe, rng.random() < lps_share)
            operations.append(("S", add, shifts))
    segment = encoder.flush(operations)
    return operations, segment, encoder.events


def code_register_cases(rng):
    """Returns (name, operations, gap %, segment, events)."""
    carry_heavy = (0.02, 12, 14.4)
    shift_heavy = (0.3, 0, 14.4)
    even = (0.5, 10, 14.4)
    cases = []
    for name, count, gap, regimes in (
            ("short", 5, 0, [even]),
            ("carry_heavy", 100000, 0, [carry_heavy]),
            ("shift_heavy", 100000, 0, [shift_heavy]),
            ("mixed", 300000, 0, [carry_heavy, shift_heavy]),
            ("mixed_gaps", 50000, 30, [carry_heavy, shift_heavy, even])):
        operations, segment, events = code_register_page(rng, count, regimes)
        cases.append((name, operations, gap, segment, events))
    return cases


# ============================================================================
# Tools
# ============================================================================
def state_memory_sources(choice):
    """The wrapper with the kit models, or a model that returns garbage for a
    read that meets a write on one address, which the macro allows."""
    strict = HERE / "strict_memory" / "sram_2p_512x16.sv"
    if choice == "strict":
        return [strict], []
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    sources = [REPO / "rtl" / "sram_2p_512x16.sv", REPO / "rtl" / "clock_gate.sv",
               kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
               kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    for source in sources:
        if not source.exists():
            fail(f"missing {source}")
    return sources, ["+define+FUNCTIONAL"]


def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s: {' '.join(map(str, command))}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        fail(f"{command[0]} returned {result.returncode}, log in {log}")
    return result.stdout


def build_and_run(top, sources, defines, build, stimulus, seed):
    build.mkdir(parents=True, exist_ok=True)
    objects = build / "obj"
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--timescale", "1ns/1ps",
         "--x-assign", "unique", "--x-initial", "unique", *defines,
         "--top-module", top, "-Mdir", str(objects), *map(str, sources)],
        900, build / "build.log")
    result = build / "result.txt"
    if result.exists():
        result.unlink()
    output = run([str(objects / f"V{top}"), f"+stimulus={stimulus}", f"+result={result}",
                  f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
                 900, build / "sim.log")
    for line in output.strip().splitlines():
        if line.startswith(("pages ", "bypass:")):
            print(line)
    if not result.exists():
        fail(f"no result from {top}")
    return result.read_text().splitlines()


def compare(name, received, segment):
    if received[-3:] == [0xFF, 0xFF, 0xAC]:
        return "ENDS ff ff ac, which T.88 FLUSH never writes"
    if received == segment:
        return "match"
    first = next((i for i, (a, b) in enumerate(zip(received, segment)) if a != b),
                 min(len(received), len(segment)))
    return (f"MISMATCH at byte {first}: got {[f'{v:02x}' for v in received[first:first + 4]]}, "
            f"expected {[f'{v:02x}' for v in segment[first:first + 4]]}, "
            f"{len(received)} bytes for {len(segment)}")


def add_events(total, events):
    for key, value in events.items():
        total[key] = max(total.get(key, 0), value) if key == "max_shift" else total.get(key, 0) + value


# ============================================================================
# Benches
# ============================================================================
def coder_test(rtl, args):
    pages = coder_pages(random.Random(args.seed))
    build = args.build / "coder"
    build.mkdir(parents=True, exist_ok=True)
    stimulus = build / "stimulus.txt"
    expected = []
    events = {}
    with stimulus.open("w") as out:
        for name, decisions, valid, ready, full_rate, abort, reset in pages:
            out.write(f"P {len(decisions)} {valid} {ready} {full_rate} {abort} {reset}\n")
            out.write("".join(f"D {context} {bit}\n" for context, bit in decisions))
            if abort >= 0 or reset >= 0:
                expected.append(None)
                continue
            segment, page_events = encode_page(decisions)
            expected.append(list(T88_ENDINGS.get(name, segment)))
            add_events(events, page_events)
    print("coder reference events: " + ", ".join(f"{k} {v}" for k, v in events.items()))

    failures = []
    choices = ("wrapper", "strict") if args.memory == "both" else (args.memory,)
    for choice in choices:
        print(f"== mq_coder, state memory: {choice}")
        memory, defines = state_memory_sources(choice)
        lines = build_and_run("tb_mq_coder", [HERE / "tb_mq_coder.sv", *rtl, *memory], defines,
                              build / choice, stimulus, args.seed)
        if len(lines) != len(pages):
            fail(f"{len(lines)} result lines for {len(pages)} pages")
        print(f"{'page':<22} {'decisions':>9} {'bytes':>6} {'stalls':>6}  result")
        for (name, decisions, *_), segment, line in zip(pages, expected, lines):
            fields = line.split()
            if segment is None:
                status = "cut" if fields[2:] == ["cut"] else f"BAD LINE {line}"
                print(f"{name:<22} {len(decisions):>9} {'-':>6} {'-':>6}  {status}")
            else:
                status = compare(name, [int(v, 16) for v in fields[5:]], segment)
                print(f"{name:<22} {len(decisions):>9} {len(segment):>6} {fields[3]:>6}  {status}")
            if status not in ("match", "cut"):
                failures.append(f"mq_coder ({choice}) {name}")
    return failures


def code_register_test(rtl, args):
    cases = code_register_cases(random.Random(args.seed + 1000))
    build = args.build / "code_register"
    build.mkdir(parents=True, exist_ok=True)
    stimulus = build / "stimulus.txt"
    events = {}
    with stimulus.open("w") as out:
        for name, operations, gap, segment, page_events in cases:
            out.write(f"P {len(operations)} {gap}\n")
            out.write("".join(f"{kind} {first} {second}\n" for kind, first, second in operations))
            add_events(events, page_events)
    print("code register reference events: " + ", ".join(f"{k} {v}" for k, v in events.items()))

    print("== mq_code_register")
    lines = build_and_run("tb_mq_code_register", [HERE / "tb_mq_code_register.sv", *rtl], [],
                          build, stimulus, args.seed)
    if len(lines) != len(cases):
        fail(f"{len(lines)} result lines for {len(cases)} cases")
    failures = []
    print(f"{'case':<22} {'steps':>9} {'bytes':>6}  result")
    for (name, operations, gap, segment, _), line in zip(cases, lines):
        status = compare(name, [int(v, 16) for v in line.split()[3:]], segment)
        print(f"{name:<22} {len(operations):>9} {len(segment):>6}  {status}")
        if status != "match":
            failures.append(f"mq_code_register {name}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=REPO / "build" / "mq" / "unit")
    parser.add_argument("--memory", choices=("both", "wrapper", "strict"), default="both")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")

    segment, _ = encode_page(stream_h2())
    if bytes(segment) != H2_SEGMENT:
        fail("reference encoder does not reproduce the T.88 H.2 test sequence")

    rtl = sorted((REPO / "rtl").glob("mq_*.sv"))
    if not rtl:
        fail("no rtl/mq_*.sv")

    # Lint of the unit, against the port list of the strict memory model.
    args.build.mkdir(parents=True, exist_ok=True)
    run(["verilator", "--lint-only", "-Wall", "-Wno-PINCONNECTEMPTY", "-Wno-UNUSEDSIGNAL",
         "--top-module", "mq_coder", *map(str, rtl),
         str(HERE / "strict_memory" / "sram_2p_512x16.sv")],
        120, args.build / "lint.log")

    failures = code_register_test(rtl, args) + coder_test(rtl, args)
    if failures:
        fail(f"{len(failures)} differ: " + ", ".join(failures))
    print("PASS")


if __name__ == "__main__":
    main()
