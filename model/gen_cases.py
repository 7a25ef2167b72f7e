#!/usr/bin/env python3
"""Writes the testbench's case files, tests/cases/NAME.hex, from the reference model."""

import argparse
import math
import pathlib
import random
import sys
from types import SimpleNamespace

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from brg_model import (BAND_LINES, CASET, COLUMNS, DROP, EXACT, PASET, TE_BOTH_BIT, TE_POLARITY_BIT,  # noqa: E402
                       TILE_PIXELS, WINDOW_SLOTS, Bridge, Burst, Expectation, Picture, burst, config_word, coordinates,
                       crc32, long_packet, signature_flip, tile_signature, window_pixels, windows)

PIX_NS = 13.468
DSI_NS = 8.0
COMMAND = "python3 model/gen_cases.py"

# step flags
FRAME, WAIT, CHECKPOINT, LOOSE, CHECK_IRQ, START_NOW, TE_PULSE, SHORT_WAIT = 1, 2, 4, 8, 16, 32, 64, 128

# actions
(NONE, TE_SET, HOLD, DSI_CUT, CORE_RESET_BURST, PIXEL_RESET, RANDOM_RESET, CORE_RESET_IDLE, DSI_RESET_IDLE, ABANDON,
 LONG_LINES, SHORT_LINES, MEET, GRANT, TE_DECODE, REPORT_MEET, SLOW_CORE) = range(17)

# TE_DECODE: the TE edge is detected in the decode cycle of the word under test, or in the cycle after
DECODE_CYCLE, AFTER_DECODE = 0, 1

# meeting kinds
MEET_DONE, MEET_START, MEET_BUILD, MEET_START_AHEAD, MEET_WINDOW, MEET_WINDOW_AHEAD = range(6)

# case options
TRACK_IRQ, DRAIN_FIGURE = 1, 2

# ready patterns
READY_HIGH, READY_RANDOM = 0, 1


def line_total(width, duty=1.0):
    """Pixel clocks per line that let the worst band drain in a band time at the given ready duty."""
    worst_words = -(-(12 * width + 29 * WINDOW_SLOTS) // 8)
    drain_ns = worst_words * DSI_NS / duty + 600
    return max(width // 4 + 8, math.ceil(1.1 * drain_ns / (BAND_LINES * PIX_NS)))


def words_of(length):
    return -(-length // 8)


class Case:
    def __init__(self, name, te_initial=0, options=0):
        self.name = name
        self.options = options
        self.bridge = Bridge()
        self.te = te_initial
        self.te_initial = te_initial
        self.steps = []
        self.pixel_clocks = 0

    def step(self, picture=None, configs=(), action=NONE, params=(), disturbance=None, loose=None, injects=(),
             midframe=(), line=None, vblank=8, gap=8, ready=(READY_HIGH, 256), wait=True, checkpoint=None,
             check_irq=True, start_now=False, te_pulse=False, short_wait=False):
        bridge = self.bridge

        if te_pulse:
            self.te_to(1)
            self.te_to(0)
        if action == TE_SET:
            self.te_to(params[0])
        if action == CORE_RESET_IDLE:
            # Edges of te_in inside the reset are lost. One that comes with the release is detected in the first
            # cycle out of reset, because both pins pass synchronisers of the same depth.
            bridge.core_reset()
            toggles, at_release = (params[0], params[2]) if params else (0, 0)
            self.te ^= toggles & 1
            if at_release:
                self.te_to(1 - self.te)
            for word in injects:
                bridge.config(word)
        if action == TE_DECODE:
            # A rejected word to find the decode cycle, then the word under test. The bench times both from
            # irq_cause[2], so it must start clear, and the word under test clears it again.
            assert len(configs) == 2 and not bridge.cause & 5 and configs[1] >> 32 & 1
            assert not bridge.config(configs[0])
            if params[0] == DECODE_CYCLE:
                self.te_to(params[1])
            bridge.config(configs[1])
            if params[0] == AFTER_DECODE:
                self.te_to(params[1])
        else:
            for word in configs:
                bridge.config(word)

        expected = []
        if picture is not None and action == SLOW_CORE:
            bridge.lost_frame(picture)
        elif picture is not None and loose is not None:
            bridge.loose_frame(picture, loose)
        elif picture is not None:
            expected = bridge.frame(picture, disturbance)
        for _, word in midframe:
            bridge.config(word, in_frame=True)
        if action == CORE_RESET_BURST:
            for word in injects:
                bridge.config(word)

        if action == SLOW_CORE:
            loose = 0
        flags = (FRAME if picture else 0) | (WAIT if wait else 0) | (LOOSE if loose is not None else 0)
        flags |= CHECK_IRQ if check_irq and wait else 0
        flags |= START_NOW if start_now else 0
        flags |= TE_PULSE if te_pulse else 0
        flags |= SHORT_WAIT if short_wait else 0
        if checkpoint is None:
            checkpoint = wait and picture is not None and loose is None and not disturbance
        flags |= CHECKPOINT if checkpoint else 0
        width, height = (picture.width, picture.height) if picture else (0, 0)
        total = line or (line_total(width) if picture else 0)
        self.steps.append(dict(flags=flags, width=width, height=height, line=total, vblank=vblank, gap=gap,
                               ready=ready, action=action, params=list(params) + [0] * (4 - len(params)),
                               configs=list(configs), injects=list(injects), midframe=list(midframe),
                               picture=picture, expected=expected, cause=bridge.cause, irq=bridge.irq,
                               enable=bridge.enable))
        self.pixel_clocks += vblank + gap + len(configs) + height * total
        return expected

    def te_to(self, level):
        if level != self.te:
            self.bridge.te_edge(level == 1)
        self.te = level

    def bursts(self, picture, band):
        """The one burst that band brings in the next frame, where the model knows it exactly."""
        choices = self.bridge.band_bursts(picture, band)
        assert len(choices) == 1, choices
        return choices[0]

    def write(self, folder):
        lines = [f"// Generated by {COMMAND} from the reference model; do not edit",
                 f"// case {self.name}: {len(self.steps)} steps",
                 "42524743", "00000001", f"{len(self.steps):08x}", f"{self.watchdog_us():08x}", f"{self.te_initial:08x}",
                 f"{self.options:08x}"]
        for index, step in enumerate(self.steps):
            lines += self.step_words(index, step)
        lines.append("454e4400")
        path = folder / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")
        return path

    def watchdog_us(self):
        return int(2 * self.pixel_clocks * PIX_NS / 1000 + 60 * len(self.steps) + 200)

    @staticmethod
    def step_words(index, step):
        out = [f"// step {index}", f"{0x53540000 | index:08x}"]

        def put(*values):
            out.extend(f"{value & 0xFFFFFFFF:08x}" for value in values)

        def put_word(word):
            put(word, word >> 32, word >> 64)

        put(step["flags"], step["width"], step["height"], step["line"], step["vblank"], step["gap"])
        put(*step["ready"], step["action"], *step["params"])
        put(len(step["configs"]))
        for word in step["configs"]:
            put_word(word)
        put(len(step["injects"]))
        for word in step["injects"]:
            put_word(word)
        put(len(step["midframe"]))
        for line, word in step["midframe"]:
            put(line)
            put_word(word)
        picture = step["picture"]
        seeds = picture.seeds[:picture.bands * COLUMNS] if picture else []
        put(len(seeds), *seeds)
        pokes = sorted(picture.pokes.items()) if picture else []
        put(len(pokes))
        for (x, y, channel), mask in pokes:
            put(x | y << 16, channel | mask << 8)
        put(len(step["expected"]))
        for entry in step["expected"]:
            out.append(f"// band {entry.band} kind {entry.kind}")
            put(entry.kind, entry.band, len(entry.alternatives))
            for burst in entry.alternatives:
                put(burst.length, burst.crc, len(burst.windows))
                put(*(x0 << 16 | x1 for x0, x1 in burst.windows))
        put(step["cause"], step["irq"], step["enable"])
        return out


def seeds_for(rng, bands):
    return [rng.getrandbits(32) for _ in range(bands * COLUMNS)]


def changed(picture, tiles=(), pokes=None, rng=None, seeds=None):
    """A copy of picture with new seeds on the given (band, column) tiles and extra single-byte changes."""
    rng = rng or random.Random(len(picture.seeds) + sum(picture.seeds))
    new = list(seeds if seeds is not None else picture.seeds)
    for band, column in tiles:
        new[band * COLUMNS + column] = rng.getrandbits(32)
    all_pokes = dict(picture.pokes)
    for key, mask in (pokes or {}).items():
        all_pokes[key] = all_pokes.get(key, 0) ^ mask
    return Picture(picture.width, picture.height, new, {key: mask for key, mask in all_pokes.items() if mask})


def size_word(width, height):
    return config_word(width, height, True)


# runs

def workload():
    case = Case("workload", options=DRAIN_FIGURE)
    rng = random.Random(1)
    frames = 3
    for index in range(frames):
        picture = Picture(1920, 8, seeds_for(rng, 2))
        last = index == frames - 1
        case.step(picture, configs=[size_word(1920, 8)] if index == 0 else [], line=550,
                  vblank=8 if index == 0 else 1100, wait=last, checkpoint=last)
    return case


def static():
    case = Case("static")
    rng = random.Random(2)
    picture = Picture(256, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(256, 8)])
    case.step(picture)
    picture = changed(picture, [(1, 1)], rng=rng)
    case.step(picture)
    case.step(picture)
    picture = changed(picture, pokes={(255, 7, 2): 0x80})
    case.step(picture)
    picture = changed(picture, pokes={(0, 0, 0): 0x01})
    case.step(picture)
    case.step(picture)

    # single accesses far apart: one tile of the last band, then a long quiet time
    picture = changed(picture, [(1, 0)], rng=rng)
    case.step(picture, vblank=400)
    picture = changed(picture, [(0, 1)], rng=rng)
    case.step(picture, vblank=400)
    picture = changed(picture, pokes={(130, 5, 1): 0x10})
    case.step(picture, vblank=400, line=64 + 200)
    case.step(picture, vblank=400)

    # band 0's write-back meets band 1's signature fetch at some of these line lengths
    picture = Picture(32, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(32, 8)])
    for line in range(36, 46):
        picture = changed(picture, [(0, 0)], rng=rng)
        case.step(picture, line=line)

    signature_bit_steps(case)
    return case


WINDOW_PATTERNS = [
    ((0, 2, 4, 6, 8), (1, 3, 5, 7, 9, 11, 13)),
    ((0, 3, 5, 8, 10), (0, 1, 2, 3, 5, 6, 7, 8, 9, 11, 13, 14)),
    ((0, 2, 4, 6, 8, 10, 12, 14), (0, 1, 5, 6, 14)),
    ((14,), (0, 2, 5, 9, 14)),
    ((0, 2, 5, 7, 11), (11,)),
]


def windows_case():
    case = Case("windows")
    rng = random.Random(3)
    picture = Picture(1920, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(1920, 8)])
    for band0, band1 in WINDOW_PATTERNS:
        tiles = [(0, column) for column in band0] + [(1, column) for column in band1]
        picture = changed(picture, tiles, rng=rng)
        case.step(picture)
    return case


def widths():
    case = Case("widths")
    rng = random.Random(4)
    for width in (1000, 1080, 1916, 32):
        height = 8 if width == 32 else 4
        picture = Picture(width, height, seeds_for(rng, height // BAND_LINES))
        case.step(picture, configs=[size_word(width, height)])
        last = picture.columns - 1
        pokes = {(width - 1, height - 1, 2): 0x5A, (width - 1, 0, 0): 0x01}
        picture = changed(picture, [(0, 0), (0, last)], pokes, rng=rng)
        case.step(picture)
        if width == 1916:
            picture = changed(picture, [(0, last // 2), (0, last - 1), (0, last)], rng=rng)
            case.step(picture)

    # over-long lines, whose extra words change neither pixels nor signatures
    picture = Picture(40, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(40, 8)], action=LONG_LINES, params=(5, 1))
    case.step(picture, action=LONG_LINES, params=(5, 2))
    picture = changed(picture, [(1, 0)], rng=rng)
    case.step(picture, action=LONG_LINES, params=(1, 3))

    # a frame abandoned one word before the end of a line, then a new pixel_sof
    picture = changed(picture, [(0, 0), (1, 0)], rng=rng)
    case.step(picture, action=ABANDON, params=(6, 40 // 4 - 1), disturbance={"abandon": 1})
    case.step(picture)

    # lines that end before a tile column
    short_line_steps(case)
    return case


def config():
    case = Case("config")
    rng = random.Random(5)
    picture = Picture(128, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(128, 8)])
    case.step(picture)

    # the last of several size writes wins; a rewrite of the same size sends the frame whole
    picture = Picture(96, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(64, 4), size_word(1920, 1080), size_word(96, 8)])
    case.step(picture, configs=[size_word(96, 8)])

    # rejected words change nothing
    rejected = [config_word(64, 4, True, reserved=1), config_word(64, 4, True, reserved=1 << 58),
                config_word(30, 4, True), config_word(1924, 4, True), config_word(98, 4, True), config_word(0, 4, True),
                config_word(64, 0, True), config_word(64, 2, True), config_word(64, 1084, True),
                config_word(64, 6, True), config_word(4092, 4, True), config_word(64, 4095, True)]
    case.step(picture, configs=rejected)
    case.step(picture, configs=[config_word(clear=4), config_word(enable=4),
                                config_word(64, 4, True, enable=0, clear=4, reserved=2)])
    case.step(picture, configs=[config_word(clear=4)], midframe=[(2, size_word(64, 4))])
    case.step(picture, configs=[config_word(enable=0, clear=0xF)])

    # smallest and largest width, the first with bit 36 set and te_write clear, which is accepted
    picture = Picture(32, 4, seeds_for(rng, 1))
    case.step(picture, configs=[size_word(32, 4) | TE_BOTH_BIT])
    picture = Picture(1920, 4, seeds_for(rng, 1))
    case.step(picture, configs=[size_word(1920, 4)])

    # a burst held across the next frame start, with a size write in between
    picture = Picture(128, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(128, 8)])
    picture = changed(picture, [(1, 0)], rng=rng)
    case.step(picture, action=HOLD, params=(1, 5, 1, 100), wait=False, line=100)
    case.step(picture, configs=[size_word(128, 8)], line=100)
    case.step(picture)

    # full height at the smallest width, then a rewrite of the same size
    # Nine pix_clk per line still drain a 32-pixel band within its band time. The frame at eight sends only
    # five bands.
    size = size_word(32, 1080)
    picture = Picture(32, 1080, seeds_for(rng, 270))
    case.step(picture, configs=[size], line=9)
    picture = changed(picture, [(band, 0) for band in (137, 184, 200, 231, 269)], rng=rng)
    case.step(picture, line=8)
    case.step(picture, configs=[size], line=9)
    return case


def drop():
    case = Case("drop")
    rng = random.Random(6)

    # band 0 dropped inside window 0-2, whose column 1 is clean
    total = line_total(1152)
    picture = Picture(1152, 12, seeds_for(rng, 3))
    case.step(picture, configs=[size_word(1152, 12), config_word(clear=0xF)])
    picture = changed(picture, [(0, c) for c in (0, 2, 4, 6, 8)] + [(1, 3), (2, 5)], rng=rng)
    case.step(picture, action=HOLD, params=(0, 12, 0, 10 * total), disturbance={"drop": [0]})
    case.step(picture)

    # A-B-A: band 0 goes to B and is dropped, then returns to A
    total = line_total(256)
    a_picture = Picture(256, 12, seeds_for(rng, 3))
    case.step(a_picture, configs=[size_word(256, 12), config_word(clear=2)])
    b_picture = changed(a_picture, [(0, 0), (0, 1), (1, 1), (2, 0)], rng=rng)
    case.step(b_picture, action=HOLD, params=(0, 12, 0, 10 * total), disturbance={"drop": [0]})
    case.step(a_picture)

    # band 0 sent in full but band 2 completes first in the same buffer
    picture = changed(a_picture, [(0, 1), (2, 1)], rng=rng)
    length = case.bursts(picture, 0).length
    case.step(picture, configs=[config_word(clear=2)], action=HOLD,
              params=(0, words_of(length) - 6, 0, 12 * total + 64), disturbance={"hold_replaced": [0]})
    case.step(picture)

    # late done reports in a buffer whose every band is row 0
    same_row_steps(case)
    burst_storm_steps(case)
    meeting_steps(case)
    ahead_steps(case)

    # done reports against the judgement of the next band of their row
    late_report_steps(case)
    awaited_row_steps(case)
    awaited_buffer_steps(case)
    raced_report_steps(case)
    return case


def dsi_reset():
    case = Case("dsi_reset")
    rng = random.Random(7)

    # two columns, so that a resend in whole differs from a resend of the changed column
    picture = Picture(132, 4, seeds_for(rng, 1))
    case.step(picture, configs=[size_word(132, 4)])
    for before_end in list(range(1, 17)) + [40, 150]:
        picture = changed(picture, [(0, 0)], rng=rng)
        length = case.bursts(picture, 0).length
        case.step(picture, action=DSI_CUT, params=(0, words_of(length) - before_end), disturbance={"cut": 0})
        case.step(picture)

    # reset with nothing in flight invalidates nothing
    case.step(None, action=DSI_RESET_IDLE)
    case.step(picture)
    return case


def resets():
    case = Case("resets")
    rng = random.Random(8)
    size = size_word(128, 8)
    picture = Picture(128, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size])

    # core reset in mid-payload, with ready high and with ready low, then on each of the first words of a burst
    for word, ready_low in [(50, 0), (50, 300)] + [(word, 300 * (word % 2)) for word in range(3, 11)]:
        picture = changed(picture, [(0, 0), (1, 0)], rng=rng)
        case.step(picture, action=CORE_RESET_BURST, params=(0, word, ready_low), disturbance={"core_reset": 0},
                  injects=[size])
        case.step(picture)

    # pixel reset in band 1; the next frame starts on the third edge after it
    picture = changed(picture, [(0, 0), (1, 0)], rng=rng)
    case.step(picture, action=PIXEL_RESET, params=(6, 5), disturbance={"pixel_reset": 1}, wait=False)
    case.step(picture, vblank=0, gap=0, start_now=True)
    case.step(picture)

    # core reset with nothing in flight
    case.step(None, action=CORE_RESET_IDLE, injects=[size])
    case.step(picture)

    flush_wait_steps(case)
    return case


def same_row_steps(case):
    """One band per frame, so every band is row 0 and the buffers alternate frame by frame."""
    rng = random.Random(12)
    total = line_total(32)
    picture = Picture(32, 4, seeds_for(rng, 1))
    case.step(picture, configs=[size_word(32, 4)])

    # The burst of the second frame is held in the egress FIFO until the fourth frame has completed in the same
    # buffer. Its late report must not store the fourth frame's band, which waits for its own.
    picture = changed(picture, [(0, 0)], rng=rng)
    case.step(picture, action=HOLD, params=(0, 44, 2, 4 * total + 3), disturbance={"hold_replaced": [0]}, wait=False)
    picture = changed(picture, [(0, 0)], rng=rng)
    case.step(picture, wait=False)
    picture = changed(picture, [(0, 0)], rng=rng)
    case.step(picture)
    case.step(picture)

    # The same hold, released only in the sixth frame. The third frame's band is dropped with its last packet
    # already started, so its burst still goes out whole, and the fourth is dropped before its burst starts and
    # sends nothing. That drop is reported ahead of the held burst's done report, in the same buffer.
    picture = changed(picture, [(0, 0)], rng=rng)
    case.step(picture, action=HOLD, params=(0, 44, 4, 2 * total), disturbance={"hold_replaced": [0]}, wait=False)
    picture = changed(picture, [(0, 0)], rng=rng)
    case.step(picture, disturbance={"drop": [0]}, wait=False)
    picture = changed(picture, [(0, 0)], rng=rng)
    silent = case.step(picture, disturbance={"drop": [0]}, wait=False)
    silent.clear()
    picture = changed(picture, [(0, 0)], rng=rng)
    case.step(picture, wait=False)
    picture = changed(picture, [(0, 0)], rng=rng)
    case.step(picture)
    case.step(picture)


def burst_storm_steps(case):
    """Twenty 32 x 8 frames at 3 to 16% ready, so that most bursts are dropped, some after their CASET or PASET.

    These frames are loose. Once the port has drained, the last frame's two bands have been sent whole and stored,
    because no later band of their buffers has started, and a repeat of that frame must send nothing.
    """
    rng = random.Random(13)
    picture = Picture(32, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(32, 8)], line=8)

    # Seed 13 was picked by trying seeds against the list_live_q mutant. With it, four bursts wait at once while the
    # last frame's row 0 waits in its hold register, and the head of the list is a band that a later one has
    # replaced. Any change to the earlier steps of this run moves that moment.
    frames = 20
    for index in range(frames):
        picture = changed(picture, [(0, 0), (1, 0)], rng=rng)
        line = 8 + rng.randrange(4)
        vblank = rng.randrange(6)
        gap = rng.randrange(8)
        duty = rng.choice((8, 20, 40))
        case.step(picture, loose=0, wait=index == frames - 1, check_irq=False, line=line, vblank=vblank, gap=gap,
                  ready=(READY_RANDOM, duty))
    for band in range(picture.bands):
        case.bridge.bands[band] = {picture}
        case.bridge.panel[band] = picture

    case.step(picture, configs=[config_word(clear=2)])


# meeting steps
MEET_LINE = 10
MEET_BLANK = 8
MEET_SPARE = 2
MEET_STARTS = 2

# Offsets are counted at the ports, from the edge on which irq_cause[1] rises to the first core_clk edge after the
# held word is taken. The core takes the done report two cycles later, so -6 to 6 covers 4 cycles before to 8 after
# the drop report (tb/meeting_probe.sv). A burst start meets its drop at -5 on this RTL, which is only the bench's
# first guess. A tail of 13 words leaves the egress FIFO without room for the next burst's first word.
MEET_OFFSETS = (-6, 6)
MEET_GUESS_START = -5
MEET_TAIL = 13


def meeting_steps(case):
    """P's held word is taken near the drop of band Q, the next band of P's buffer, by the first word of band R.

    Frames of three bands put the bands of a buffer on alternate rows. P is row 1 of one frame, Q row 0 and R
    row 2 of the next, and rows 0 and 1 share signature word 1. Q's completion has replaced P in its buffer, so
    P's report stores nothing. Row 0 goes A, B, A, so the frame after must send it whole although its stored
    signature matches A again.
    """
    rng = random.Random(15)
    width, height = 32, 12
    first = Picture(width, height, seeds_for(rng, height // BAND_LINES))
    case.step(first, configs=[size_word(width, height), config_word(clear=2)], line=MEET_LINE)
    row_a, row_b = first.seeds[0], rng.getrandbits(32)
    picture = first

    trials = [MEET_DONE] * (MEET_OFFSETS[1] - MEET_OFFSETS[0] + 1 + MEET_SPARE) + [MEET_START] * MEET_STARTS
    for kind in trials:
        # P's burst stops at its last word, or with its tail filling the egress FIFO so that Q's burst waits for room
        picture = changed(picture, [(1, 0)], rng=rng)
        picture = changed(picture, seeds=[row_a] + picture.seeds[1:])
        length = case.bursts(picture, 1).length
        hold = words_of(length) - (1 if kind == MEET_DONE else MEET_TAIL)
        case.step(picture, action=HOLD, params=(1, hold, 1000, 0), disturbance={"hold_replaced": [1]}, wait=False,
                  line=MEET_LINE, vblank=MEET_BLANK)

        picture = changed(picture, seeds=[row_b] + picture.seeds[1:])
        limits = MEET_OFFSETS if kind == MEET_DONE else (MEET_GUESS_START, 0)
        expected = case.step(picture, configs=[config_word(clear=2)], action=MEET,
                             params=(1 << 2 * BAND_LINES, kind) + limits, disturbance={"drop": [0], "abandon": 2},
                             wait=False, line=MEET_LINE)
        if kind == MEET_START:
            expected[0].alternatives = [Burst(picture, 0, [])]
    picture = changed(picture, seeds=[row_a] + picture.seeds[1:])
    case.step(picture, line=MEET_LINE, vblank=MEET_BLANK)
    case.step(picture, line=MEET_LINE)
    full_list_steps(case)


def caset_only(picture, band):
    """A dropped burst that ends after the CASET of its first window."""
    whole = Burst(picture, band, windows([True] * picture.columns))
    data = long_packet(coordinates(CASET, *whole.windows[0]))
    return SimpleNamespace(band=band, length=len(data), crc=crc32(data), windows=[])


def full_list_steps(case):
    """Four bursts wait for their done reports, and the oldest has been replaced in its buffer.

    In 32 x 8 frames row 0 always takes one buffer and row 1 the other. Row 0's burst X stops with its tail
    filling the egress FIFO. The next row 0 replaces X and is dropped in the cycle in which one word leaves the
    FIFO and its burst starts, so that it ends after its CASET. The next row 1 starts its burst in the room left,
    stops after its first word and is dropped there, so it ends after its CASET too. The row 0 after them
    completes into the hold register and starts its burst as the fourth in the list. Only then is X taken, and its
    report must store nothing. A round brings five bursts, so four rounds put X in each entry of the list.
    """
    rng = random.Random(16)
    picture = Picture(32, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(32, 8)], line=MEET_LINE)

    for _ in range(4):
        picture = changed(picture, [(0, 0)], rng=rng)
        hold = words_of(case.bursts(picture, 0).length) - MEET_TAIL
        case.step(picture, action=HOLD, params=(0, hold, 1000, 0), disturbance={"hold_replaced": [0]}, wait=False,
                  line=MEET_LINE)
        picture = changed(picture, [(0, 0), (1, 0)], rng=rng)
        expected = case.step(picture, disturbance={"drop": [0, 1]}, wait=False, line=MEET_LINE)
        for entry in expected:
            entry.alternatives = [caset_only(picture, entry.band)]
        case.step(picture, action=MEET, params=(1, MEET_BUILD, 0, 1), wait=False, line=MEET_LINE)

        # four words let the last row 0 start its burst, then the FIFO drains
        case.step(None, action=GRANT, params=(4,), wait=False, vblank=16)
        case.step(None, action=GRANT, params=(0,))
        case.step(picture, line=MEET_LINE)


# Q's own burst is held after word 181 of the 196 of its first window, which leaves the formatter waiting to send
# that window's checksum (words 179 to 182 all do at this size). The room for it comes with the second word taken
# after the hold, so the second window's CASET meets the drop at -16 on this RTL, the bench's first guess.
WINDOW_HOLD = 181
MEET_GUESS_WINDOW = -16


def window_cuts(picture, band, first, second):
    """Q's burst when the drop meets its second window: the first window, then with the CASET, both headers, or all."""
    head = burst(picture, band, [first])
    x0, x1 = window_pixels(second, picture.width)
    caset = long_packet(coordinates(CASET, x0, x1))
    paset = long_packet(coordinates(PASET, BAND_LINES * band, BAND_LINES * band + BAND_LINES - 1))
    shown = [window_pixels(first, picture.width)]
    cuts = [SimpleNamespace(band=band, length=len(data), crc=crc32(data), windows=shown)
            for data in (head, head + caset, head + caset + paset)]
    return cuts + [Burst(picture, band, [first, second])]


def ahead_steps(case):
    """Drops one or two cycles ahead of the meeting that the port can see, where the formatter has taken a window.

    The start meeting is aimed a cycle later, so that Q's window waits for room when the drop comes, and Q sends
    nothing. Then Q is row 0 of 384 x 12 frames with windows at columns 0 and 2, and Q's own burst is held with
    the formatter at the checksum of the first window. A drop in the cycle that sends the checksum or in the one
    that takes the second window ends the burst after the first window, and the drop a cycle later lets the
    second CASET through, which is the meeting that the bench finds first.
    """
    rng = random.Random(18)
    width, height = 32, 12
    picture = Picture(width, height, seeds_for(rng, height // BAND_LINES))
    case.step(picture, configs=[size_word(width, height), config_word(clear=2)], line=MEET_LINE)
    picture = changed(picture, [(1, 0)], rng=rng)
    hold = words_of(case.bursts(picture, 1).length) - MEET_TAIL
    case.step(picture, action=HOLD, params=(1, hold, 1000, 0), disturbance={"hold_replaced": [1]}, wait=False,
              line=MEET_LINE, vblank=MEET_BLANK)
    picture = changed(picture, [(0, 0)], rng=rng)
    expected = case.step(picture, configs=[config_word(clear=2)], action=MEET,
                         params=(1 << 2 * BAND_LINES, MEET_START_AHEAD, 1), disturbance={"drop": [0], "abandon": 2},
                         wait=False, line=MEET_LINE)
    assert expected[0].kind == DROP and expected[0].band == 0
    del expected[0]
    case.step(picture, line=MEET_LINE, vblank=MEET_BLANK)

    width = 384
    picture = Picture(width, height, seeds_for(rng, height // BAND_LINES))
    case.step(picture, configs=[size_word(width, height)])
    trials = [(MEET_WINDOW, MEET_GUESS_WINDOW)] * 2 + [(MEET_WINDOW_AHEAD, 1), (MEET_WINDOW_AHEAD, 2)]
    for kind, aim in trials:
        picture = changed(picture, [(0, 0), (0, 2)], rng=rng)
        expected = case.step(picture, configs=[config_word(clear=2)], action=MEET,
                             params=(1 << 2 * BAND_LINES, kind, aim, WINDOW_HOLD),
                             disturbance={"drop": [0], "abandon": 2}, wait=False)
        cuts = window_cuts(picture, 0, (0, 0), (2, 2))
        assert expected[0].kind == DROP and words_of(cuts[0].length) == 196
        expected[0].alternatives = cuts if kind == MEET_WINDOW else cuts[:1]
        case.step(picture)


# Frames of 512 x 4 or 512 x 8 with 8 pix_clk of horizontal blanking. B and C differ from A in one byte of tile
# column 0 and of column 2, in row 0. Where the port only has to drain and the reports land, the steps wait for
# that instead of a long idle time, which leaves the same state.
REPORT_WIDTH = 512
REPORT_LINE = REPORT_WIDTH // 4 + 8


def report_pictures(rng, height):
    a_picture = Picture(REPORT_WIDTH, height, seeds_for(rng, height // BAND_LINES))
    b_picture = changed(a_picture, pokes={(5, 1, 1): 0x40})
    c_picture = changed(a_picture, pokes={(2 * TILE_PIXELS + 7, 2, 0): 0x01})
    return a_picture, b_picture, c_picture


def report_ending(case, c_picture):
    """Two more frames of C. Only the last one compares the panel, which keeps the three tests on release 1.4's RTL
    within the bench's limit of eight errors."""
    frame = dict(line=REPORT_LINE, gap=0)
    case.step(c_picture, checkpoint=False, **frame)
    case.step(c_picture, **frame)


def late_report_steps(case):
    """Reports that land while the next band of their row is being written, one band per frame.

    Frame 2 repeats frame 1 and completes about 1.7 us after frame 1's report, so it must send nothing. Frame 4
    starts 4 pix_clk after frame 3, while frame 3's burst is still on the link, and completes about 5.8 us after
    that burst's report. It is judged against B, so columns 0 and 2 are sent and the panel ends on C.
    """
    rng = random.Random(19)
    a_picture, b_picture, c_picture = report_pictures(rng, BAND_LINES)
    frame = dict(line=REPORT_LINE, gap=0)
    case.step(a_picture, configs=[size_word(REPORT_WIDTH, BAND_LINES)], gap=8, wait=False, line=REPORT_LINE)
    case.step(a_picture, vblank=40, **frame)
    case.step(b_picture, wait=False, **frame)
    expected = case.step(c_picture, vblank=4, **frame)
    assert [entry.alternatives[0].windows for entry in expected] == [[(0, 127), (256, 383)]]
    report_ending(case, c_picture)


def awaited_row_steps(case):
    """Frame 3's last word is held until 40 pix_clk after frame 4's last word, in the other buffer.

    Frame 4's band completes while frame 3's burst still waits for its report, so it is sent whole.
    """
    rng = random.Random(20)
    a_picture, b_picture, c_picture = report_pictures(rng, BAND_LINES)
    frame = dict(line=REPORT_LINE, gap=0)
    case.step(a_picture, configs=[size_word(REPORT_WIDTH, BAND_LINES)], gap=8, line=REPORT_LINE)
    case.step(a_picture, **frame)
    hold = words_of(case.bursts(b_picture, 0).length) - 1
    case.step(b_picture, action=HOLD, params=(0, hold, 1, BAND_LINES * REPORT_LINE - 8 + 40),
              disturbance={"awaited": [0]}, wait=False, **frame)
    expected = case.step(c_picture, vblank=10, **frame)
    assert expected[-1].alternatives[0].windows == [(0, REPORT_WIDTH - 1)]
    report_ending(case, c_picture)


def awaited_buffer_steps(case):
    """The same in 512 x 8 frames, where row 0 always takes buffer 0.

    The host takes all but the last two words of frame 3's row 0 and holds those in the egress FIFO until 3 us
    after frame 4's row 0 has completed in the same buffer. The band was fully passed to the FIFO, so nothing is
    dropped, and frame 4's row 0 is sent whole.
    """
    rng = random.Random(21)
    a_picture, b_picture, c_picture = report_pictures(rng, 2 * BAND_LINES)
    frame = dict(line=REPORT_LINE, gap=0)
    case.step(a_picture, configs=[size_word(REPORT_WIDTH, 2 * BAND_LINES)], gap=8, line=REPORT_LINE)
    case.step(a_picture, **frame)
    hold = words_of(case.bursts(b_picture, 0).length) - 2
    release = BAND_LINES * REPORT_LINE - 8 + round(3000 / PIX_NS)
    case.step(b_picture, action=HOLD, params=(0, hold, 1, release), disturbance={"hold_replaced": [0], "awaited": [0]},
              wait=False, **frame)
    expected = case.step(c_picture, vblank=40, **frame)
    assert expected[-1].alternatives[0].windows == [(0, REPORT_WIDTH - 1)]
    report_ending(case, c_picture)


# P's held last word is taken REPORT_OFFSETS core_clk cycles after Q's last pixel word, counted from the first
# core_clk edge after the pix_clk edge that follows the one that takes that word, to the first core_clk edge after
# the dsi_clk edge that takes P's word. On this RTL offset 5 brings P's report to the signature store in the cycle
# in which Q's CRCs are done and Q is judged (tb/meeting_probe.sv, at seeds 1 to 4). Offsets 3 and 4 land two
# cycles and one cycle before it, and Q is sent as column 1. From offset 5 on Q is sent whole.
RACE_WIDTH = 256
RACE_LINE = RACE_WIDTH // 4 + 8
REPORT_OFFSETS = range(3, 8)


def raced_report_steps(case):
    """P's last word is held and taken near the judgement of Q, the next band of its row, in 256 x 8 frames.

    Row 0 always takes one buffer and row 1 the other. P changes one byte of tile column 0 and Q one byte of column 1,
    so Q is sent as column 1 when P's report comes first and whole when it comes later. Either way Q's own report
    stores Q, and the frame after sends nothing for that row. Q of row 0 and P of row 1 share a frame.
    """
    rng = random.Random(23)
    picture = Picture(RACE_WIDTH, 2 * BAND_LINES, seeds_for(rng, 2))
    frame = dict(line=RACE_LINE)
    case.step(picture, configs=[size_word(RACE_WIDTH, 2 * BAND_LINES), config_word(clear=0xF)], **frame)
    case.step(picture, **frame)

    def column_change(picture, row, column, index):
        return changed(picture, pokes={(TILE_PIXELS * column + 3 + index, BAND_LINES * row + 1, index % 3): 0x10})

    def raced(expected, row):
        assert [[burst.windows for burst in entry.alternatives] for entry in expected if entry.band == row] \
            == [[[(TILE_PIXELS, RACE_WIDTH - 1)], [(0, RACE_WIDTH - 1)]]]

    def held_word(picture, row):
        return words_of(case.bursts(picture, row).length) - 1

    for index, offset in enumerate(REPORT_OFFSETS):
        picture = column_change(picture, 0, 0, index)
        case.step(picture, action=HOLD, params=(0, held_word(picture, 0), 1000, 0), disturbance={"raced": [0]},
                  wait=False, **frame)

        picture = column_change(picture, 0, 1, index)
        picture = column_change(picture, 1, 0, index)
        expected = case.step(picture, action=REPORT_MEET, params=(0, offset, 1, held_word(picture, 1)),
                             disturbance={"raced": [1]}, wait=False, **frame)
        raced(expected, 0)

        picture = column_change(picture, 1, 1, index)
        raced(case.step(picture, action=REPORT_MEET, params=(1, offset), **frame), 1)
    case.step(picture, **frame)


# The core reset comes after word FLUSH_WORD of band 0's burst and ends on the first falling pix_clk edge after
# 216 ns. The host takes the filler 20.6 us after that. FLUSH_BLANK places the next frame so that its band 0
# completes 15.9 us after the reset ends, band 1 3.9 us later, and band 2's first word comes 0.7 us before the
# filler is taken. Band 1's burst then leaves the band buffer about 0.1 us before band 3's first word would drop it.
FLUSH_LINE = 256 // 4 + 8
FLUSH_WORD = 50
FLUSH_READY_LOW = round((216.0 + PIX_NS / 2 + 20600.0) / DSI_NS)
FLUSH_BLANK = 80


def flush_wait_steps(case):
    """Bands that complete while the core waits for the flush acknowledge of a core reset.

    Band 0 waits in buffer 0 until band 2's first word drops it, which raises irq_cause[1]. Band 1 is sent after
    the acknowledge, ahead of bands 2 and 3, and the frame after sends band 0 whole.
    """
    rng = random.Random(22)
    width, height = 256, 4 * BAND_LINES
    size = size_word(width, height)
    every_tile = [(band, column) for band in range(4) for column in range(2)]
    picture = Picture(width, height, seeds_for(rng, 4))
    case.step(picture, configs=[size], action=CORE_RESET_BURST, params=(0, FLUSH_WORD, FLUSH_READY_LOW),
              disturbance={"core_reset": 0}, injects=[size], wait=False, line=FLUSH_LINE)
    picture = changed(picture, every_tile, rng=rng)
    expected = case.step(picture, vblank=FLUSH_BLANK, gap=0, disturbance={"drop": [0]}, line=FLUSH_LINE)
    assert expected[0].kind == DROP and expected[0].band == 0
    del expected[0]
    case.step(picture, line=FLUSH_LINE)


def short_line_steps(case):
    """Band 1's lines end after tile column 0. The model keeps no empty signatures, so these steps end a run."""
    rng = random.Random(13)
    picture = Picture(256, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size_word(256, 8)])

    # Band 1's column 1 gets no word and the empty signature, and is sent once. Its band buffer still holds
    # column 1 of the frame before, which is the same picture.
    short = dict(action=SHORT_LINES, params=(1, TILE_PIXELS // 4))
    expected = case.step(picture, **short)
    expected.append(Expectation(EXACT, 1, [Burst(picture, 1, [(1, 1)])]))

    # column 1 of band 0 changes, and band 1 stays clean
    picture = changed(picture, [(0, 1)], rng=rng)
    case.step(picture, **short)


def signature_bit_steps(case):
    """Tile column 11 changes in every frame so that its signature differs from the frame before in one bit only.

    Lines 0 to 2 of the band end after eight words, so column 11 gets words in line 3 alone and a frame takes about a
    quarter of the time. The words that those lines leave out hold the same picture in both buffers, which the two
    full frames write there, so every burst still carries the whole picture.
    """
    rng = random.Random(14)
    width, column = 1412, 11
    line_words = (8, 8, 8, width // 4)
    short = dict(action=SHORT_LINES, params=(0, line_words[0], 0b0111, line_words[0] + 2), line=width // 4)
    picture = Picture(width, BAND_LINES, seeds_for(rng, 1))
    case.step(picture, configs=[size_word(width, BAND_LINES)], line=width // 4)
    case.step(picture, line=width // 4)

    # every signature now covers fewer bytes, so the band is sent whole once
    expected = case.step(picture, **short)
    expected.append(Expectation(EXACT, 0, [Burst(picture, 0, [(0, picture.columns - 1)])]))

    for bit in range(32):
        before = tile_signature(picture, 0, column, line_words)
        picture = changed(picture, pokes=signature_flip(picture, 0, column, bit))
        assert tile_signature(picture, 0, column, line_words) ^ before == 1 << bit
        case.step(picture, wait=bit == 31, **short)


def reset_random():
    case = Case("reset_random")
    rng = random.Random(9)
    size = size_word(128, 8)
    picture = Picture(128, 8, seeds_for(rng, 2))
    case.step(picture, configs=[size])
    total = line_total(128)
    for mask in (1, 2, 4, 7, 3, 5, 6, 7, 4, 1, 2, 7):
        picture = changed(picture, [(0, 0), (1, 0)], rng=rng)
        case.step(picture, action=RANDOM_RESET, params=(mask, 0, 8 * total - 24), loose=mask)
        configs = [size] if mask & 2 else []
        case.step(picture, configs=configs)
    return case


def irq():
    case = Case("irq", te_initial=1, options=TRACK_IRQ)
    rng = random.Random(10)
    total = line_total(64)
    picture = Picture(64, 12, seeds_for(rng, 3))
    case.step(picture, configs=[size_word(64, 12)])
    case.step(None, action=TE_SET, params=(0,))
    case.step(None, te_pulse=True)
    case.step(None, configs=[config_word(enable=1)])
    case.step(None, configs=[config_word(reserved=4)])
    case.step(None, configs=[config_word(clear=1)])
    case.step(None, configs=[config_word(enable=4)])

    hold = dict(action=HOLD, params=(0, 10, 0, 10 * total), disturbance={"drop": [0]})
    picture = changed(picture, [(0, 0), (1, 0), (2, 0)], rng=rng)
    case.step(picture, **hold)
    case.step(picture)
    case.step(None, configs=[config_word(clear=4)])
    case.step(None, configs=[config_word(enable=2)])
    case.step(None, te_pulse=True, configs=[config_word(clear=2)])

    # every cause at once, then cleared one at a time
    picture = changed(picture, [(0, 0), (1, 0), (2, 0)], rng=rng)
    case.step(picture, te_pulse=True, configs=[config_word(enable=0xF), config_word(reserved=8)], **hold)
    case.step(picture)
    for clear in (1, 4, 2):
        case.step(None, configs=[config_word(clear=clear)])

    # TE high through a core reset raises no event
    case.step(None, action=TE_SET, params=(1,))
    case.step(None, configs=[config_word(clear=1)])
    case.step(None, action=CORE_RESET_IDLE, injects=[size_word(64, 12), config_word(enable=0xF)])
    case.step(picture)
    case.step(None, action=TE_SET, params=(0,))
    case.step(None, action=TE_SET, params=(1,))

    te_polarity_steps(case, picture)
    te_both_steps(case, picture)
    overflow_steps(case)
    return case


def te_polarity_steps(case, picture):
    """The TE polarity of release 1.2, from polarity 0 with TE high and every cause enabled."""
    bridge = case.bridge
    # Steps without a frame have nothing to drain, so they wait only eight idle dsi_clk cycles.
    quick = dict(vblank=1, gap=1, short_wait=True)
    case.step(None, configs=[config_word(clear=0xF)], **quick)

    # each edge under each polarity, and writes with TE low and high, a rewrite among them
    case.step(None, action=TE_SET, params=(0,), **quick)
    case.step(None, configs=[config_word(te_polarity=1)], **quick)
    case.step(None, action=TE_SET, params=(1,), **quick)
    case.step(None, configs=[config_word(te_polarity=1)], **quick)
    case.step(None, action=TE_SET, params=(0,), **quick)
    case.step(None, configs=[config_word(clear=1)], **quick)
    case.step(None, configs=[config_word(te_polarity=0)], **quick)
    case.step(None, action=TE_SET, params=(1,), **quick)
    case.step(None, configs=[config_word(clear=1)], **quick)
    case.step(None, configs=[config_word(te_polarity=1)], **quick)
    case.step(None, configs=[config_word(te_polarity=0)], **quick)

    # Bit 34 without te_write, then te_write in words rejected for a reserved bit, a size and a frame in progress.
    # The polarity must stay 0, so the rising edge counts and the falling one does not.
    case.step(None, action=TE_SET, params=(0,), configs=[TE_POLARITY_BIT], **quick)
    case.step(None, action=TE_SET, params=(1,), **quick)
    case.step(picture, configs=[config_word(clear=1), config_word(te_polarity=1, reserved=1),
                                config_word(30, 4, True, te_polarity=1)],
              midframe=[(2, config_word(te_polarity=1))])
    case.step(None, action=TE_SET, params=(0,), **quick)

    # An edge in the decode cycle of a polarity write is judged by the old polarity, one in the cycle after by the
    # new. Each write flips the polarity, with TE at either level before it and either outcome.
    case.step(None, configs=[config_word(clear=4)], **quick)
    for cycle, polarity, level in [(DECODE_CYCLE, 0, 1), (AFTER_DECODE, 1, 0), (AFTER_DECODE, 0, 1),
                                   (DECODE_CYCLE, 1, 0), (DECODE_CYCLE, 0, 0), (AFTER_DECODE, 1, 1),
                                   (AFTER_DECODE, 0, 0), (DECODE_CYCLE, 1, 1)]:
        if bridge.te_polarity != polarity:
            case.step(None, configs=[config_word(te_polarity=polarity)], **quick)
        if case.te != level:
            case.step(None, action=TE_SET, params=(level,), **quick)
        if bridge.cause:
            case.step(None, configs=[config_word(clear=bridge.cause)], **quick)
        case.step(None, configs=[config_word(te_polarity=1 - polarity, reserved=1),
                                 config_word(te_polarity=1 - polarity, clear=4)],
                  action=TE_DECODE, params=(cycle, 1 - level), **quick)

    # A core reset clears polarity 1 while TE is held low, which raises no event, and the next rising edge counts.
    case.step(None, configs=[config_word(te_polarity=1, clear=bridge.cause)], **quick)
    case.step(None, action=CORE_RESET_IDLE, injects=[size_word(64, 12), config_word(enable=0xF)])
    case.step(None, action=TE_SET, params=(1,), **quick)


def te_both_steps(case, picture):
    """te_both of release 1.4, from polarity 0 with TE high and every cause enabled."""
    bridge = case.bridge
    quick = dict(vblank=1, gap=1, short_wait=True)

    # A TE write also clears the causes, which leaves any event that the write raises by itself set. An edge is
    # preceded by a clear of its own, so that its outcome shows.
    def te_write(polarity, both):
        case.step(None, configs=[config_word(te_polarity=polarity, te_both=both, clear=bridge.cause)], **quick)

    def clear():
        case.step(None, configs=[config_word(clear=bridge.cause)], **quick)

    def edge(level):
        if bridge.cause:
            clear()
        case.step(None, action=TE_SET, params=(level,), **quick)

    # te_both set with TE high and with TE low, a rewrite, and each edge under polarity 0 and 1. The clears in
    # between have te_write 0, and the falling edge after them shows that te_both is still 1.
    te_write(0, 1)
    edge(0)
    edge(1)
    edge(0)
    te_write(0, 0)
    edge(1)
    edge(0)
    te_write(0, 1)
    te_write(0, 1)
    edge(1)
    te_write(1, 1)
    edge(0)
    edge(1)
    te_write(1, 0)
    edge(0)
    edge(1)

    # bits 34 and 36 without te_write are accepted and load nothing
    te_write(0, 0)
    case.step(None, configs=[TE_BOTH_BIT | TE_POLARITY_BIT], **quick)
    edge(0)
    edge(1)

    # te_write with bit 36 in words rejected for bit 37, a size and a frame in progress changes neither field
    case.step(picture, configs=[config_word(clear=bridge.cause), config_word(te_polarity=1, te_both=1, reserved=1),
                                config_word(30, 4, True, te_polarity=1, te_both=1)],
              midframe=[(2, config_word(te_polarity=1, te_both=1))])
    edge(0)
    edge(1)

    # the same from polarity 1 and te_both 1, with words that would clear te_both, so the rising edge must count
    edge(0)
    te_write(1, 1)
    case.step(picture, configs=[config_word(te_polarity=1, reserved=1 << 58),
                                config_word(64, 1084, True, te_polarity=1)],
              midframe=[(5, config_word(te_polarity=1))])
    edge(1)

    # An edge detected in cycle D of a TE write is judged by the old fields and one in D+1 by the new. Each trial
    # takes the edge whose outcome differs between the two, so each pair sees one event.
    trials = [((0, 0), (0, 1), 1), ((0, 1), (0, 0), 1), ((1, 0), (1, 1), 0), ((1, 1), (1, 0), 0), ((1, 0), (0, 1), 0)]
    for index, (before, after, level) in enumerate(trials):
        for cycle in (DECODE_CYCLE, AFTER_DECODE) if index % 2 else (AFTER_DECODE, DECODE_CYCLE):
            if (bridge.te_polarity, bridge.te_both) != before:
                te_write(*before)
            if case.te != level:
                edge(level)
            if bridge.cause:
                clear()
            case.step(None, configs=[config_word(te_polarity=after[0], te_both=after[1], reserved=1),
                                     config_word(te_polarity=after[0], te_both=after[1], clear=4)],
                      action=TE_DECODE, params=(cycle, 1 - level), **quick)

    # te_in toggles through a core reset with te_both at 1, five times and then six, and toggles once more as the
    # reset ends. That last edge is rising after the first reset and counts, and falling after the second.
    injects = [size_word(64, 12), config_word(enable=0xF)]
    if case.te != 1:
        edge(1)
    te_write(0, 1)
    case.step(None, action=CORE_RESET_IDLE, params=(5, 2, 1), injects=injects)
    assert case.te == 1 and bridge.cause == 1
    edge(0)
    edge(1)
    te_write(1, 1)
    case.step(None, action=CORE_RESET_IDLE, params=(6, 2, 1), injects=injects)
    assert case.te == 0 and bridge.cause == 0
    edge(1)
    edge(0)


# Ingress FIFO overflow. The core side reads at most one word every other core_clk cycle, so at period P it reads
# one word per 2P against one pixel word per pix_clk cycle, and the 64 entries fill once 2P > 13.468 ns. Each lost
# word flips a toggle on pix_clk that reaches core_clk through two registers, and a core_clk period longer than
# pix_clk's could let two flips pass between samples and cancel. At 10 ns, in the middle of that range, the FIFO
# gains a third of a word per pixel word, fills after about 200 words of a frame sent back to back and then loses
# about one word in three.
OVERFLOW_PERIOD_PS = 10000
OVERFLOW_WIDTH = 512
FIFO_WORDS = 64


def overflow_steps(case):
    """Frames whose pixel words come with core_clk slowed, from a size that holds one band and causes cleared."""
    bridge = case.bridge
    rng = random.Random(14)
    width = OVERFLOW_WIDTH
    period_ns = OVERFLOW_PERIOD_PS / 1000
    gain = 1 - PIX_NS / (2 * period_ns)
    assert period_ns < PIX_NS and gain * width > 2 * FIFO_WORDS

    def lost_frame(configs=()):
        # lines back to back, and the frame after starts before any configuration word
        case.step(Picture(width, 4, seeds_for(rng, 1)), configs=configs, action=SLOW_CORE,
                  params=(OVERFLOW_PERIOD_PS,), line=width // 4)
        after = Picture(width, 4, seeds_for(rng, 1))
        case.step(after)
        return after

    # irq_cause[3] with its enable clear, then enabled, then cleared only by bit 3 of irq_clear
    quick = dict(vblank=1, gap=1, short_wait=True)
    picture = lost_frame([size_word(width, 4), config_word(enable=7, clear=bridge.cause)])
    case.step(None, configs=[config_word(enable=0xF)], **quick)
    case.step(None, configs=[config_word(clear=7)], **quick)
    case.step(None, configs=[config_word(clear=8)], **quick)

    # clear through a frame at the rated clock, then set again with the enable already on
    case.step(changed(picture, [(0, 1)], rng=rng))
    picture = lost_frame()
    case.step(None, configs=[config_word(clear=8)], **quick)
    case.step(picture)


def random_case():
    case = Case("random")
    rng = random.Random(11)
    width, height = 256, 8
    picture = None
    for index in range(8):
        configs = []
        if index in (0, 3, 6):
            width, height = rng.randrange(32, 512, 4), rng.choice((4, 8, 12))
            configs = [size_word(width, height)]
        duty = rng.choice((0.5, 0.7, 0.9))
        if configs or picture is None:
            picture = Picture(width, height, seeds_for(rng, height // BAND_LINES))
        else:
            share = rng.choice((0.0, 0.2, 0.5, 1.0))
            tiles = [(band, column) for band in range(height // BAND_LINES) for column in range(picture.columns)
                     if rng.random() < share]
            pokes = {(rng.randrange(width), rng.randrange(height), rng.randrange(3)): 1 << rng.randrange(8)
                     for _ in range(rng.randrange(3))}
            picture = changed(picture, tiles, pokes, rng=rng)
        case.step(picture, configs=configs, line=line_total(width, 0.4), ready=(READY_RANDOM, int(256 * duty)))
    return case


CASES = {
    "workload": workload, "static": static, "windows": windows_case, "widths": widths, "config": config, "drop": drop,
    "dsi_reset": dsi_reset, "resets": resets, "reset_random": reset_random, "irq": irq, "random": random_case,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    options = parser.parse_args()
    folder = pathlib.Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in options.names or CASES:
        case = CASES[name]()
        path = case.write(folder)
        bursts = sum(len(step["expected"]) for step in case.steps)
        print(f"{path}: {len(case.steps)} steps, {bursts} expected bursts, {case.pixel_clocks} pixel clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
