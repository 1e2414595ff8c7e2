# ------------------------------------------------------------------------------
# stream.py
# Section layout, start codes and front-end parsing
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field

PREFIX       = b"\x00\x00\x01"
SECTION_TYPE = 0x01
MARKERS      = (1 << 23) | (1 << 7)
HEADER_WORDS = 6

BAND_NAMES = ("LL3", "LH3", "HL3", "HH3", "LH2", "HL2", "HH2", "LH1", "HL1", "HH1")
BAND_LEVEL = (3, 3, 3, 3, 2, 2, 2, 1, 1, 1)


# ==== Unit table ==============================================================

def _unit_table():
    table = []
    first = 0
    for band, name in enumerate(BAND_NAMES):
        level = BAND_LEVEL[band]
        rows = {3: 1, 2: 2, 1: 4}[level]
        count = {3: 30, 2: 60, 1: 120}[level]
        for row in range(rows):
            table.append((band, row, count, first))
            first += count // 2
    return tuple(table)


# (band, row, coefficients, first band-buffer word) for each of the 22 units
UNITS = _unit_table()


# ==== Configuration ===========================================================

@dataclass(frozen=True)
class Config:
    bayer: bool = False
    interlaced: bool = False
    tiles: int = 1
    rows: int = 16

    @property
    def strips(self):
        return (self.rows + 7) // 8

    @property
    def width(self):
        return 240 * self.tiles


# ==== Word packing ============================================================

def header_word(channel, band, tile, strip):
    return (channel << 31) | (band << 30) | (tile << 24) | (strip << 8) | MARKERS


def quantizer_word(first, second):
    return (first << 24) | (second << 8) | MARKERS


def length_word(length):
    return (length << 8) | MARKERS


def header_word_fields(word):
    """Return (channel, band, tile, strip, zero fields and markers good)."""
    good = (word & MARKERS) == MARKERS and (word & 0x3800007F) == 0
    return (word >> 31) & 1, (word >> 30) & 1, (word >> 24) & 7, (word >> 8) & 0x7FFF, good


def quantizer_word_fields(word):
    good = (word & MARKERS) == MARKERS and (word & 0x007F007F) == 0
    return (word >> 24) & 0xFF, (word >> 8) & 0xFF, good


def length_word_fields(word):
    good = (word & MARKERS) == MARKERS and (word & 0xFF00007F) == 0
    return (word >> 8) & 0x7FFF, good


def bits_to_words(bits):
    padded = bits + "1" * (-len(bits) % 32)
    return [int(padded[i:i + 32], 2) for i in range(0, len(padded), 32)]


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


# ==== Encoded section =========================================================

@dataclass
class Section:
    channel: int
    band: int
    tile: int
    strip: int
    quantizers: list
    units: list
    # Damage hooks: raw word values by index, and a byte count to keep
    length_overrides: dict = field(default_factory=dict)
    header_overrides: dict = field(default_factory=dict)
    cut_bytes: int = None

    def words(self):
        words = [0x00000100 | SECTION_TYPE]
        words.append(header_word(self.channel, self.band, self.tile, self.strip))
        for i in range(0, 10, 2):
            words.append(quantizer_word(self.quantizers[i], self.quantizers[i + 1]))
        for index, override in self.header_overrides.items():
            words[index] = override

        for index, bits in enumerate(self.units):
            words.append(self.length_overrides.get(index, length_word(len(bits))))
            words.extend(bits_to_words(bits))
        return words

    def to_bytes(self):
        data = words_to_bytes(self.words())
        if self.cut_bytes is not None:
            data = data[:self.cut_bytes]
        return data

    @property
    def key(self):
        return (self.channel, self.tile, self.strip, self.band)


# ==== Front-end parsing =======================================================

@dataclass
class ParsedUnit:
    length: int          # None when the length word never arrived or is damaged
    bits: str            # available bits, min(L, 32 D)


@dataclass
class ParsedSection:
    offset: int
    header_cut: bool = False
    header_good: bool = False
    channel: int = 0
    band: int = 0
    tile: int = 0
    strip: int = 0
    quantizers: list = None
    units: list = None
    cut: bool = False
    damaged_length: bool = False
    incomplete: bool = False

    @property
    def key(self):
        return (self.channel, self.tile, self.strip, self.band)


def prefix_positions(data):
    positions = []
    position = data.find(PREFIX)
    while position >= 0:
        positions.append(position)
        position = data.find(PREFIX, position + 1)
    return positions


def segments(data):
    """Yield (start, end, end_is_prefix) for every prefix in the stream."""
    positions = prefix_positions(data)
    for index, start in enumerate(positions):
        if index + 1 < len(positions):
            yield start, positions[index + 1], True
        else:
            yield start, len(data), False


def parse_section(data, start, end, end_is_prefix):
    """Parse a type 0x01 section whose start code is at `start`.

    A word counts as delivered only when all four bytes lie before `end`.
    When the stream ends without a following prefix, a section that needs
    more words is marked incomplete instead of cut, because the hardware
    would still be waiting for them.
    """
    delivered = (end - start) // 4
    section = ParsedSection(offset=start)

    def word(index):
        base = start + 4 * index
        return int.from_bytes(data[base:base + 4], "big")

    def short(words_needed):
        if delivered >= words_needed:
            return False
        if not end_is_prefix:
            section.incomplete = True
        return True

    # Header
    if short(1 + HEADER_WORDS):
        section.header_cut = True
        return section

    channel, band, tile, strip, good = header_word_fields(word(1))
    quantizers = []
    for index in range(2, 7):
        first, second, word_good = quantizer_word_fields(word(index))
        quantizers += [first, second]
        good = good and word_good
    section.channel, section.band, section.tile, section.strip = channel, band, tile, strip
    section.quantizers = quantizers
    section.header_good = good

    # Units
    section.units = []
    index = 1 + HEADER_WORDS
    stopped = False
    for _ in UNITS:
        if stopped or short(index + 1):
            if not stopped:
                section.cut = True
            stopped = True
            section.units.append(ParsedUnit(None, ""))
            continue

        length, length_good = length_word_fields(word(index))
        index += 1
        if not length_good:
            section.damaged_length = True
            stopped = True
            section.units.append(ParsedUnit(None, ""))
            continue

        needed = (length + 31) // 32
        present = min(needed, delivered - index)
        payload = "".join(format(word(index + i), "032b") for i in range(present))
        section.units.append(ParsedUnit(length, payload[:length]))
        index += needed
        if present < needed:
            short(index)
            section.cut = True
            stopped = True
    return section
