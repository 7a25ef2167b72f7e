#!/usr/bin/env python3
"""Reference model of Daydream-BRG, from the pixel port to the DSI word port."""

import argparse
import sys

MASK32 = 0xFFFFFFFF
TILE_PIXELS = 128
WORD_BYTES = 32
TILE_WORDS = 12
COLUMNS = 15
BAND_LINES = 4
BANDS = 270
WINDOW_SLOTS = 4
DATA_TYPE = 0x39
CASET, PASET, MEMORY_WRITE = 0x2A, 0x2B, 0x2C
RESET_SIZE = (1920, 1080)

# expectation kinds, numbered as in the testbench
EXACT, CUT, FILLER, DROP = 0, 1, 2, 3


# checksums

def _crc32_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC32_TABLE = _crc32_table()


def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ CRC32_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def crc16(data):
    value = 0xFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ 0x8408 if value & 1 else value >> 1
    return value


ECC_TERMS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)


def dsi_ecc(data_id, word_count):
    header = data_id | (word_count & 0xFFFF) << 8
    ecc = 0
    for parity, terms in enumerate(ECC_TERMS):
        bit = 0
        for term in terms:
            bit ^= header >> term & 1
        ecc |= bit << parity
    return ecc


def long_packet(payload):
    count = len(payload)
    header = bytes([DATA_TYPE, count & 0xFF, count >> 8, dsi_ecc(DATA_TYPE, count)])
    checksum = crc16(payload)
    return header + bytes(payload) + bytes([checksum & 0xFF, checksum >> 8])


# pixel content

def pixel(seed, x, y):
    value = (seed ^ (x * 0x9E3779B1) ^ (y * 0x85EBCA77)) & MASK32
    value ^= (value << 13) & MASK32
    value ^= value >> 17
    value ^= (value << 5) & MASK32
    return value & 0xFF, value >> 8 & 0xFF, value >> 16 & 0xFF


class Picture:
    """One frame's content: a seed per tile and a few single-byte changes."""

    def __init__(self, width, height, seeds, pokes=None):
        self.width = width
        self.height = height
        self.seeds = list(seeds)
        self.pokes = dict(pokes or {})
        self._lines = {}

    @property
    def bands(self):
        return self.height // BAND_LINES

    @property
    def columns(self):
        return -(-self.width // TILE_PIXELS)

    def seed(self, x, y):
        return self.seeds[(y // BAND_LINES) * COLUMNS + x // TILE_PIXELS]

    def line(self, y):
        if y not in self._lines:
            data = bytearray()
            for x in range(self.width):
                data += bytes(pixel(self.seed(x, y), x, y))
            for (x, line, channel), mask in self.pokes.items():
                if line == y:
                    data[3 * x + channel] ^= mask
            self._lines[y] = bytes(data)
        return self._lines[y]

    def tile(self, band, column):
        start, end = 3 * TILE_PIXELS * column, min(3 * TILE_PIXELS * (column + 1), 3 * self.width)
        return b"".join(self.line(BAND_LINES * band + line)[start:end] for line in range(BAND_LINES))

    def same_tile(self, other, band, column):
        return other.width == self.width and other.tile(band, column) == self.tile(band, column)


# tile signatures

def tile_signature(picture, band, column, line_words=None):
    """The CRC-32 that the bridge keeps for a tile: the column's band words of each line, zero past the line's end.

    line_words gives the pixel words sent in each line of the band, where lines end early.
    """
    start = TILE_WORDS * WORD_BYTES * column
    data = bytearray()
    for line in range(BAND_LINES):
        row = picture.line(BAND_LINES * band + line)
        if line_words is not None:
            row = row[:12 * line_words[line]]
        row += bytes(-len(row) % WORD_BYTES)
        data += row[start:start + TILE_WORDS * WORD_BYTES]
    return crc32(data)


def signature_flip(picture, band, column, bit):
    """Single-byte changes to the tile's last four bytes that flip exactly one bit of its signature.

    For messages of one length, crc32(a) ^ crc32(b) = crc32(a ^ b) ^ crc32(zeros), and zero bytes ahead of a change
    leave a zero state as it was. So the difference of two signatures depends only on the changed bits and on the
    bytes that follow them, and holds however many words the earlier lines bring. We take the difference for each
    of the last 32 pixel bits of line 3 and solve for the wanted bit over GF(2). Returns {(x, y, channel): mask}.
    """
    end = min(TILE_WORDS * WORD_BYTES * (column + 1), 3 * picture.width)
    padded = -(-end // WORD_BYTES) * WORD_BYTES

    # difference made by each candidate bit
    candidates = []
    for place in range(end - 4, end):
        after = bytes(padded - place - 1)
        for position in range(8):
            candidates.append((place, 1 << position, crc32(bytes([1 << position]) + after) ^ crc32(bytes(1) + after)))

    # elimination, keeping the candidates behind each basis vector
    basis = {}
    for index, (_, _, image) in enumerate(candidates):
        chosen = 1 << index
        for top in sorted(basis, reverse=True):
            if image >> top & 1:
                image ^= basis[top][0]
                chosen ^= basis[top][1]
        if image:
            basis[image.bit_length() - 1] = (image, chosen)
    target, chosen = 1 << bit, 0
    for top in sorted(basis, reverse=True):
        if target >> top & 1:
            target ^= basis[top][0]
            chosen ^= basis[top][1]
    if target:
        raise ValueError(f"no change of the last four bytes flips signature bit {bit}")

    y = BAND_LINES * band + BAND_LINES - 1
    pokes = {}
    for index, (place, mask, _) in enumerate(candidates):
        if chosen >> index & 1:
            key = (place // 3, y, place % 3)
            pokes[key] = pokes.get(key, 0) ^ mask
    return pokes


# windows and bursts

def runs_of(dirty):
    runs = []
    for column, flag in enumerate(dirty):
        if not flag:
            continue
        if runs and runs[-1][1] == column - 1:
            runs[-1][1] = column
        else:
            runs.append([column, column])
    return runs


def windows(dirty, slots=WINDOW_SLOTS):
    runs = runs_of(dirty)
    while len(runs) > slots:
        gaps = [runs[i + 1][0] - runs[i][1] - 1 for i in range(len(runs) - 1)]
        merge = gaps.index(min(gaps))
        runs[merge:merge + 2] = [[runs[merge][0], runs[merge + 1][1]]]
    return [tuple(run) for run in runs]


def window_pixels(columns, width):
    first, last = columns
    return TILE_PIXELS * first, min(TILE_PIXELS * (last + 1), width) - 1


def coordinates(command, start, end):
    return [command, start >> 8, start & 0xFF, end >> 8, end & 0xFF]


def burst(picture, band, window_list):
    data = bytearray()
    y0 = BAND_LINES * band
    for columns in window_list:
        x0, x1 = window_pixels(columns, picture.width)
        data += long_packet(coordinates(CASET, x0, x1))
        data += long_packet(coordinates(PASET, y0, y0 + BAND_LINES - 1))
        payload = bytearray([MEMORY_WRITE])
        for line in range(BAND_LINES):
            payload += picture.line(y0 + line)[3 * x0:3 * x1 + 3]
        data += long_packet(payload)
    return bytes(data)


def words(data):
    """The burst as DSI port words: (64-bit data, last, bytes field)."""
    result = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        last = start + 8 >= len(data)
        result.append((int.from_bytes(chunk.ljust(8, b"\0"), "little"), last, len(chunk) % 8 if last else 0))
    return result


class Burst:
    """What the testbench compares: byte count, CRC-32 of the bytes, and the window list."""

    def __init__(self, picture, band, window_list):
        data = burst(picture, band, window_list) if window_list else b""
        self.band = band
        self.length = len(data)
        self.crc = crc32(data) if data else 0
        self.windows = [window_pixels(columns, picture.width) for columns in window_list]

    def key(self):
        return self.length, self.crc

    def __repr__(self):
        return f"Burst(band {self.band}, {self.length} bytes, crc {self.crc:08x}, windows {self.windows})"


class Expectation:
    def __init__(self, kind, band, alternatives=()):
        self.kind = kind
        self.band = band
        self.alternatives = list(alternatives)


# configuration word

TE_POLARITY_BIT = 1 << 34
TE_BOTH_BIT = 1 << 36
RESERVED_LOW = 37
RESERVED_BITS = 96 - RESERVED_LOW


def config_word(width=0, height=0, size_write=False, enable=None, clear=0, reserved=0, te_polarity=None,
                te_both=None):
    """A configuration word. reserved is shifted to bit 37, so bit 95 is 1 << 58.

    te_write is set when either TE field is given, and the other one is then written as 0.
    """
    if reserved >> RESERVED_BITS:
        raise ValueError(f"reserved value {reserved:#x} does not fit bits 95:{RESERVED_LOW}")
    word = width & 0xFFF | (height & 0xFFF) << 12 | int(size_write) << 24
    if enable is not None:
        word |= (enable & 0xF) << 25 | 1 << 29
    if te_polarity is not None or te_both is not None:
        word |= ((te_polarity or 0) & 1) << 34 | 1 << 35 | ((te_both or 0) & 1) << 36
    return word | (clear & 0xF) << 30 | reserved << RESERVED_LOW


def legal_size(width, height):
    return 32 <= width <= 1920 and width % 4 == 0 and 4 <= height <= 1080 and height % 4 == 0


# the bridge at band level

INVALID = None

# what a dropped, cut or filled burst leaves in the panel: any bytes
PARTIAL = "partial"


def signature_word(band, column):
    """The signature RAM word that holds a tile. Eight tiles share a word, so neighbouring rows can share one."""
    return (COLUMNS * band + column) // 8


class Bridge:
    """Band valid bits and stored content, configuration and interrupt causes.

    Where the testbench disturbs timing, a band's stored state may be one of several. Each band then holds the set
    of states it can be in, and the next frame accepts the burst of any of them.

    The panel is kept beside the store, band by band, and the store must agree with it: a band may only be valid
    with the picture whose tiles the panel holds. A dropped, cut or filled burst leaves the band's part of the panel
    undefined, so such a band must be invalid, which sends it whole in the next frame. This holds for every order in
    which a done report, its write-back and a drop of a later band of the same buffer can finish, and for tiles of
    two bands in one signature word, since a write-back only ever changes the tiles of its own band.

    A band is judged against what is stored when its last word is written. A report that came before then counts
    as stored, so by default every report lands before the next frame's band of its row is judged. A row whose
    burst still waits for its report at that moment is named in the frame's "awaited" list, and its next band is
    then judged invalid. A row whose report lands within a cycle or two of that judgement is named in the "raced"
    list, and its next band may then be judged either way.
    """

    def __init__(self, slots=WINDOW_SLOTS):
        self.slots = slots
        self.panel = {}
        self.core_reset()

    def core_reset(self):
        self.size = RESET_SIZE
        self.pending = None
        self.enable = 0
        self.cause = 0
        self.te_polarity = 0
        self.te_both = 0
        self.bands = {}
        self.awaited = set()
        self.raced = set()
        self.lost = None
        self.frame_open = False

    @property
    def irq(self):
        return int(bool(self.cause & self.enable))

    def states(self, band):
        return self.bands.get(band, {INVALID})

    def config(self, word, in_frame=False):
        if word >> 96:
            raise ValueError(f"configuration word {word:#x} is wider than 96 bits")
        if self.frame_open and not in_frame:
            raise ValueError("configuration word after lost pixel words and before the next frame start, which the "
                             "bridge may take as inside the frame")
        width, height = word & 0xFFF, word >> 12 & 0xFFF
        size_write, enable_write, te_write = word >> 24 & 1, word >> 29 & 1, word >> 35 & 1
        if word >> RESERVED_LOW or in_frame or (size_write and not legal_size(width, height)):
            self.cause |= 4
            return False
        if size_write:
            self.pending = (width, height)
        if enable_write:
            self.enable = word >> 25 & 0xF
        if te_write:
            self.te_polarity = word >> 34 & 1
            self.te_both = word >> 36 & 1
        self.cause &= ~(word >> 30 & 0xF)
        return True

    def te_edge(self, rising):
        """An edge of the synchronised te_in, judged by te_both and the polarity held in the cycle of its detection."""
        if self.te_both or rising != bool(self.te_polarity):
            self.cause |= 1

    def frame_start(self):
        self.frame_open = False
        if self.pending:
            self.size, self.pending = self.pending, None
            self.bands = {}
            self.awaited = set()
            self.raced = set()

    def check_store(self, band):
        """Raises if a state that the band can be in vouches for tiles that the panel does not hold."""
        shown = self.panel.get(band)
        for state in self.states(band):
            if state is INVALID or shown is None:
                continue
            if shown is PARTIAL or any(not state.same_tile(shown, band, column) for column in range(state.columns)):
                raise ValueError(f"band {band} is stored valid while the panel holds other pixels")

    def band_bursts(self, picture, band):
        """The distinct bursts that band can bring, one for each state that it can be in."""
        found = {}
        states = {INVALID} if band in self.awaited else self.states(band)
        if band in self.raced:
            states = states | {INVALID}
        for state in states:
            dirty = [state is INVALID or not picture.same_tile(state, band, column) for column in range(picture.columns)]
            candidate = Burst(picture, band, windows(dirty, self.slots))
            found.setdefault(candidate.key(), candidate)
        return sorted(found.values(), key=Burst.key)

    def frame(self, picture, disturbance=None):
        """Expectations for one frame, in band order, and the band states that it leaves.

        disturbance: {"drop": bands, "hold_replaced": bands, "awaited": bands, "raced": bands, "cut": band,
        "core_reset": band, "pixel_reset": band, "abandon": band, "loose": reset mask (1 pixel, 2 core, 4 DSI)}.
        A pixel reset or a new pixel_sof in band b leaves band b and the bands after it as they were. An awaited band's
        burst still waits for its report when the next frame's band of the same row completes, and a raced band's
        report comes so close to that moment that the band may be judged against it or invalid.
        """
        disturbance = disturbance or {}
        self.frame_start()
        if (picture.width, picture.height) != self.size:
            raise ValueError(f"frame {picture.width}x{picture.height} sent while the size is {self.size}")
        if self.lost is not None:
            for band in range(picture.bands):
                for column in range(picture.columns):
                    index = band * COLUMNS + column
                    if picture.seeds[index] == self.lost.seeds[index]:
                        raise ValueError(f"tile ({band}, {column}) keeps its seed after a frame with lost words")
            self.lost = None
        expected = []
        cut_short = "pixel_reset" in disturbance or "abandon" in disturbance
        stop = disturbance.get("core_reset", disturbance.get("pixel_reset", disturbance.get("abandon", picture.bands)))
        for band in range(picture.bands):
            if band > stop or (band == stop and cut_short):
                continue
            self.check_store(band)
            choices = self.band_bursts(picture, band)
            if band in disturbance.get("drop", ()):
                expected.append(Expectation(DROP, band))
                self.bands[band] = {INVALID}
                self.panel[band] = PARTIAL
                self.cause |= 2
            elif band == disturbance.get("cut"):
                expected.append(Expectation(CUT, band))
                self.bands[band] = {INVALID}
                self.panel[band] = PARTIAL
            elif band == disturbance.get("core_reset"):
                expected.append(Expectation(FILLER, band))
                self.panel[band] = PARTIAL
            else:
                if any(choice.length for choice in choices):
                    expected.append(Expectation(EXACT, band, choices))
                self.bands[band] = {INVALID} if band in disturbance.get("hold_replaced", ()) else {picture}
                self.panel[band] = picture
        self.awaited = set(disturbance.get("awaited", ()))
        self.raced = set(disturbance.get("raced", ()))
        if "core_reset" in disturbance:
            self.core_reset()
        for band in range(picture.bands):
            self.check_store(band)
        return expected

    def loose_frame(self, picture, mask):
        """A frame whose resets land at a random time: no burst is checked, and each band may end in any state."""
        self.frame_start()
        for band in range(picture.bands):
            states = {INVALID, picture}
            if mask & 1:
                states |= self.states(band)
            self.bands[band] = states
            self.panel[band] = None
        if mask & 2:
            self.core_reset()

    def lost_frame(self, picture):
        """A frame that loses pixel words to a full ingress FIFO, which sets irq_cause[3].

        A band may keep its old state, or end invalid, or end valid with whatever mix of the frame's words it got. Its
        line count may also slip behind a lost pixel_eol, so the frame can still be in progress after its last word.
        The next frame must therefore start before any configuration word, and must give every tile a new seed, so
        that every tile is dirty whatever the band holds.
        """
        self.frame_start()
        for band in range(picture.bands):
            self.bands[band] = self.states(band) | {INVALID, picture}
            self.panel[band] = None
        self.cause |= 8
        self.lost = picture
        self.frame_open = True

    def whole_bursts(self, picture):
        """The bytes of each band of a frame, sent whole."""
        return [burst(picture, band, windows([True] * picture.columns, self.slots)) for band in range(picture.bands)]


# self-test

def selftest():
    failures = []

    def check(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: {seen!r}, expected {wanted!r}")

    # exit_sleep_mode short packet 05 11 00 36, display_on 05 29 00 1c
    check("ECC of 05 11 00", dsi_ecc(0x05, 0x0011), 0x36)
    check("ECC of 05 29 00", dsi_ecc(0x05, 0x0029), 0x1C)
    check("CRC-16 of 123456789", crc16(b"123456789"), 0x6F91)
    check("CRC-32 of 123456789", crc32(b"123456789"), 0xCBF43926)

    check("merge example", windows([c in (0, 2, 4, 6, 8) for c in range(15)]), [(0, 2), (4, 4), (6, 6), (8, 8)])
    check("smallest gap first", windows([c in (0, 3, 5, 8, 10) for c in range(15)]), [(0, 0), (3, 5), (8, 8), (10, 10)])
    check("eight runs", windows([c % 2 == 0 for c in range(15)]), [(0, 8), (10, 10), (12, 12), (14, 14)])
    check("two slots", windows([c in (0, 5, 14) for c in range(15)], 2), [(0, 5), (14, 14)])

    full = Picture(1920, 4, [1] * COLUMNS)
    data = burst(full, 0, windows([True] * COLUMNS))
    check("full band bytes", len(data), 23069)
    check("full band words", len(words(data)), 2884)
    check("full band last word", words(data)[-1][1:], (True, 5))
    check("full band payload count", data[22 + 1] | data[22 + 2] << 8, 23041)

    narrow = Picture(1000, 4, [7] * COLUMNS)
    check("width 1000 last window", window_pixels((7, 7), narrow.width), (896, 999))
    check("width 1000 line bytes", len(narrow.line(0)), 3000)
    caset = long_packet(coordinates(CASET, 896, 999))
    check("CASET bytes", caset[:9], bytes([0x39, 5, 0, dsi_ecc(0x39, 5), 0x2A, 0x03, 0x80, 0x03, 0xE7]))

    # signatures: the band-word layout, then a change for each bit that flips that bit alone, with full lines and
    # with lines 0 to 2 ending after eight words
    check("full-width tile signature", tile_signature(full, 0, 3), crc32(full.tile(0, 3)))
    base = Picture(1412, 4, [0x5EED0000 + column for column in range(COLUMNS)])
    short = (8, 8, 8, base.width // 4)
    check("short lines leave column 11 to line 3", tile_signature(base, 0, 11, short),
          crc32(base.line(3)[4224:] + bytes(20)))
    for column in (0, 11):
        before = [tile_signature(base, 0, column), tile_signature(base, 0, column, short)]
        for bit in range(32):
            after = Picture(base.width, base.height, base.seeds, signature_flip(base, 0, column, bit))
            check(f"column {column} bit {bit}", tile_signature(after, 0, column) ^ before[0], 1 << bit)
            check(f"column {column} bit {bit}, short lines", tile_signature(after, 0, column, short) ^ before[1], 1 << bit)
            check(f"column {column} bit {bit} changes the tile", after.same_tile(base, 0, column), False)

    bridge = Bridge()
    check("reset size", bridge.size, RESET_SIZE)
    check("reserved bit rejected", bridge.config(config_word(64, 4, True, reserved=1)), False)
    check("reject raises cause 2", bridge.cause, 4)
    check("illegal width rejected", bridge.config(config_word(30, 4, True)), False)
    check("clear keeps size", bridge.config(config_word(clear=4)), True)
    check("cause cleared", bridge.cause, 0)
    bridge.config(config_word(64, 4, True))
    bridge.config(config_word(32, 8, True))
    bridge.frame_start()
    check("last size write wins", bridge.size, (32, 8))

    picture = Picture(32, 8, [3] * 30)
    first = bridge.frame(picture)
    check("first frame sends every band", [e.band for e in first], [0, 1])
    check("static frame sends nothing", bridge.frame(picture), [])
    changed = Picture(32, 8, [3] * 30, {(31, 7, 2): 1})
    check("one byte changes one band", [e.band for e in bridge.frame(changed)], [1])

    # TE polarity: loaded only by an accepted word with te_write, cleared by a core reset
    bridge = Bridge()
    check("bit 34 alone accepted", bridge.config(TE_POLARITY_BIT), True)
    check("bit 34 alone keeps the polarity", bridge.te_polarity, 0)
    check("reserved te_write rejected", bridge.config(config_word(te_polarity=1, reserved=1)), False)
    check("illegal size te_write rejected", bridge.config(config_word(30, 4, True, te_polarity=1)), False)
    check("te_write in a frame rejected", bridge.config(config_word(te_polarity=1), in_frame=True), False)
    check("rejected te_write keeps the polarity", bridge.te_polarity, 0)
    check("te_write accepted", bridge.config(config_word(te_polarity=1, clear=4)), True)
    check("te_write loads the polarity", (bridge.te_polarity, bridge.cause), (1, 0))
    bridge.te_edge(True)
    check("rising edge with polarity 1", bridge.cause, 0)
    bridge.te_edge(False)
    check("falling edge with polarity 1", bridge.cause, 1)
    bridge.core_reset()
    check("polarity after reset", bridge.te_polarity, 0)
    bridge.te_edge(False)
    check("falling edge after reset", bridge.cause, 0)
    bridge.te_edge(True)
    check("rising edge after reset", bridge.cause, 1)

    # te_both: loaded with the polarity, every edge counts while it is 1, cleared by a core reset
    check("te_both word", config_word(te_both=1), 3 << 35)
    check("bit 95", config_word(reserved=1 << 58) >> 95, 1)
    bridge = Bridge()
    check("bit 36 alone accepted", bridge.config(TE_BOTH_BIT | TE_POLARITY_BIT), True)
    check("bit 36 alone keeps te_both", (bridge.te_both, bridge.te_polarity, bridge.cause), (0, 0, 0))
    check("bit 37 rejected", bridge.config(1 << 37), False)
    check("bit 95 rejected", bridge.config(1 << 95), False)
    check("reserved te_both rejected", bridge.config(config_word(te_polarity=1, te_both=1, reserved=1)), False)
    check("illegal size te_both rejected", bridge.config(config_word(30, 4, True, te_polarity=1, te_both=1)), False)
    check("te_both in a frame rejected", bridge.config(config_word(te_both=1), in_frame=True), False)
    check("rejected te_both keeps both fields", (bridge.te_both, bridge.te_polarity), (0, 0))
    for polarity in (0, 1):
        bridge.config(config_word(te_polarity=polarity, te_both=1, clear=0xF))
        check(f"te_both with polarity {polarity}", (bridge.te_both, bridge.te_polarity), (1, polarity))
        for rising in (True, False):
            bridge.te_edge(rising)
            check(f"{'rising' if rising else 'falling'} edge with te_both and polarity {polarity}", bridge.cause, 1)
            bridge.config(config_word(clear=1))
    check("te_write without te_both clears it", bridge.config(config_word(te_polarity=1)), True)
    bridge.te_edge(True)
    check("rising edge with polarity 1 after te_both", bridge.cause, 0)
    bridge.config(config_word(te_both=1))
    check("rejected te_write keeps te_both at 1", bridge.config(config_word(te_polarity=1, reserved=1 << 58)), False)
    check("te_both held", bridge.te_both, 1)
    bridge.core_reset()
    check("te_both after reset", (bridge.te_both, bridge.te_polarity), (0, 0))
    bridge.te_edge(False)
    check("falling edge after reset with te_both", bridge.cause, 0)

    # A done report of band P after the drop of Q, the next band of P's buffer: in frames of three bands P is row 1
    # of one frame and Q row 0 of the next, and the two rows share signature word 1. Both end invalid, and only
    # the dropped row is sent again after a static frame, whole.
    check("rows 0 and 1 share a word", signature_word(0, 14) == signature_word(1, 0), True)
    bridge = Bridge()
    bridge.config(config_word(32, 12, True))
    first = Picture(32, 12, list(range(45)))
    bridge.frame(first)
    held = Picture(32, 12, first.seeds, {(0, 4, 0): 1})
    bridge.frame(held, {"hold_replaced": [1]})
    dropped = Picture(32, 12, held.seeds, {(0, 4, 0): 1, (0, 0, 0): 1})
    check("meeting frame", [(e.band, e.kind) for e in bridge.frame(dropped, {"drop": [0]})], [(0, DROP), (1, EXACT)])
    check("dropped row sent whole", [(e.band, e.alternatives[0].windows) for e in bridge.frame(dropped)],
          [(0, [(0, 31)])])

    # a store that vouches for a dropped band is refused
    bridge.frame(dropped, {"drop": [2]})
    bridge.bands[2] = {dropped}
    try:
        bridge.frame(dropped)
        check("valid dropped band refused", False, True)
    except ValueError:
        pass

    # A band is judged against the report of the band before it in its row when that report came first, and
    # invalid while that burst still waits for it
    bridge = Bridge()
    bridge.config(config_word(512, 4, True))
    first = Picture(512, 4, list(range(COLUMNS)))
    bridge.frame(first)
    check("identical frame after its report", bridge.frame(first), [])
    second = Picture(512, 4, first.seeds, {(5, 1, 1): 0x40})
    third = Picture(512, 4, first.seeds, {(263, 2, 0): 1})
    bridge.frame(second)
    check("report before the judgement", [e.alternatives[0].windows for e in bridge.frame(third)],
          [[(0, 127), (256, 383)]])
    bridge.frame(second, {"awaited": [0]})
    check("burst awaited at the judgement", [e.alternatives[0].windows for e in bridge.frame(third)], [[(0, 511)]])
    check("awaited band stored by its own report", bridge.frame(third), [])
    bridge.frame(second, {"raced": [0]})
    check("report raced by the judgement", [[b.windows for b in e.alternatives] for e in bridge.frame(third)],
          [[[(0, 127), (256, 383)], [(0, 511)]]])
    check("raced band stored by its own report", bridge.frame(third), [])

    # words lost to a full ingress FIFO: cause 3 until a clear with bit 3, and a frame start before the next word
    bridge = Bridge()
    bridge.config(config_word(64, 4, True, enable=7))
    first = Picture(64, 4, [1] * COLUMNS)
    bridge.frame(first)
    lost = Picture(64, 4, [2] * COLUMNS)
    bridge.lost_frame(lost)
    check("lost words raise cause 3", (bridge.cause, bridge.irq), (8, 0))
    try:
        bridge.config(config_word(clear=8))
        check("word before the next frame start refused", False, True)
    except ValueError:
        pass
    try:
        bridge.frame(Picture(64, 4, [2] + [3] * (COLUMNS - 1)))
        check("tile with the lost frame's seed refused", False, True)
    except ValueError:
        pass
    after = Picture(64, 4, [3] * COLUMNS)
    check("frame after lost words sent whole", [[b.windows for b in e.alternatives] for e in bridge.frame(after)],
          [[[(0, 63)]]])
    bridge.config(config_word(enable=0xF, clear=7))
    check("clear without bit 3 keeps cause 3", (bridge.cause, bridge.irq), (8, 1))
    bridge.config(config_word(clear=8))
    check("clear with bit 3", (bridge.cause, bridge.irq), (0, 0))

    for failure in failures:
        print("FAIL", failure)
    print("selftest", "failed" if failures else "passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the checksums, ECC and window rule")
    parser.add_argument("--burst", nargs=3, type=int, metavar=("WIDTH", "BAND", "SEED"),
                        help="print the words of a fully dirty band")
    options = parser.parse_args()
    if options.burst:
        width, band, seed = options.burst
        picture = Picture(width, BAND_LINES * (band + 1), [seed] * (COLUMNS * (band + 1)))
        for data, last, count in words(Bridge().whole_bursts(picture)[band]):
            print(f"{data:016x} {int(last)} {count}")
    if options.selftest or not options.burst:
        return 0 if selftest() else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
