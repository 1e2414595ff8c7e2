# ------------------------------------------------------------------------------
# dispatch.py
# Cycle-stepped model of unit dispatch and band decoders
# ------------------------------------------------------------------------------

import argparse
import random
import sys

import numpy as np

from .codebook import decode_unit, unit_codes
from .encoder import encode_pair
from .pictures import frame_pair
from .stream import HEADER_WORDS, UNITS, Config

UNIT_BUFFER_WORDS = 16
LEVEL1_CYCLES     = 960
SECTION_BYTES_5_1 = 576


# ==== Section description =====================================================

class Unit:
    """Codes of one unit as (end bit, coefficients) and its payload words."""

    def __init__(self, codes, first_word):
        self.ends = []
        self.coefficients = []
        position = 0
        for bits, count in codes:
            position += len(bits)
            self.ends.append(position)
            self.coefficients.append(count)
        self.words = (position + 31) // 32
        self.first_word = first_word
        self.total = sum(self.coefficients)


def section_units(quantized_units):
    return [Unit(unit_codes(values), first) for values, (_, _, _, first)
            in zip(quantized_units, UNITS)]


# ==== Band decoder ============================================================

class Decoder:
    def __init__(self):
        self.unit = None
        self.pending = None

    def start(self, unit):
        self.unit = unit
        self.received = 0        # payload words in the unit buffer so far
        self.code = 0            # next code to parse
        self.bit = 0             # bit position of that code
        self.run_left = 0
        self.gathered = 0        # coefficients of the word being assembled
        self.produced = 0
        self.word = unit.first_word
        self.pending = None      # band-buffer word waiting for its write port
        self.written = 0

    @property
    def idle(self):
        return self.unit is None

    def space(self):
        return self.received - self.bit // 32 < UNIT_BUFFER_WORDS

    def assemble(self):
        """One cycle of the parse and expand stage."""
        unit = self.unit
        if self.pending is not None or self.produced == unit.total:
            return

        if self.run_left:
            taken = min(self.run_left, 2 - self.gathered)
            self.run_left -= taken
        else:
            if self.code == len(unit.ends) or unit.ends[self.code] > 32 * self.received:
                return
            count = unit.coefficients[self.code]
            self.bit = unit.ends[self.code]
            self.code += 1
            taken = min(count, 2 - self.gathered)
            self.run_left = count - taken

        self.gathered += taken
        self.produced += taken
        if self.gathered == 2:
            self.pending = self.word
            self.word += 1
            self.gathered = 0

    def wrote(self):
        self.pending = None
        self.written += 1
        if self.written * 2 == self.unit.total:
            self.unit = None


# ==== Section fill ============================================================

def fill_cycles(units, decoders):
    """Cycles from the start-code word to the last band-buffer write."""
    bank = [Decoder() for _ in range(decoders)]
    priority = [0, 0]
    header_left = 1 + HEADER_WORDS
    next_unit = 0
    target = None
    words_left = 0
    cycle = 0

    while True:
        # Band-buffer writes, one per macro, rotating priority
        for port in (0, 1):
            order = [(priority[port] + k) % decoders for k in range(decoders)]
            for index in order:
                decoder = bank[index]
                if decoder.pending is not None and decoder.pending % 2 == port:
                    decoder.wrote()
                    priority[port] = (index + 1) % decoders
                    break

        # Parse and expand
        for decoder in bank:
            if not decoder.idle:
                decoder.assemble()

        # Front end, one word a cycle
        if header_left:
            header_left -= 1
        elif words_left:
            if target.space():
                target.received += 1
                words_left -= 1
        elif next_unit < len(units):
            free = [decoder for decoder in bank if decoder.idle]
            if free:
                target = free[0]
                target.start(units[next_unit])
                words_left = units[next_unit].words
                next_unit += 1

        cycle += 1
        if next_unit == len(units) and not words_left and all(d.idle for d in bank):
            return cycle


# ==== Workloads ===============================================================

def encoded_sections(content, ratio, seed, rows=32, tiles=1, quantizer=0):
    config = Config(False, False, tiles, rows)
    frames = frame_pair(seed, rows, config.width, content)
    if quantizer:
        sections = encode_pair(frames, config, quantizers=[quantizer] * 10)
    else:
        sections = encode_pair(frames, config, ratio=ratio)
    result = []
    for section in sections:
        values = [_decoded(bits, count) for bits, (_, _, count, _) in zip(section.units, UNITS)]
        result.append((values, len(section.to_bytes())))
    return result


def _decoded(bits, count):
    return decode_unit(bits, count).values


def synthetic_section(rng, magnitude, density, skew):
    """Quantized units of random values with a chosen density.

    With `skew`, only the level-1 units carry values, which puts every code
    in the last and largest units.
    """
    values = []
    for band, _, count, _ in UNITS:
        if skew and band < 7:
            values.append([0] * count)
            continue
        row = []
        for _ in range(count):
            if rng.random() < density:
                row.append(rng.choice((-1, 1)) * rng.randint(1, magnitude))
            else:
                row.append(0)
        values.append(row)
    return values


def packed_section(rng, density):
    """Units that open with +-1 values and end in one zero run.

    This gives close to the most codes per coefficient that a section of a
    given size can hold.
    """
    values = []
    for _, _, count, _ in UNITS:
        filled = round(density * count)
        values.append([rng.choice((-1, 1)) for _ in range(filled)] + [0] * (count - filled))
    return values


def section_size(values):
    words = 1 + HEADER_WORDS
    for row in values:
        bits = sum(len(code) for code, _ in unit_codes(row))
        words += 1 + (bits + 31) // 32
    return 4 * words


def at_size(make, size_bytes):
    """Search the density at which `make(density)` fits the target size."""
    low, high = 0.0, 1.0
    best = make(0.0)
    for _ in range(12):
        density = (low + high) / 2
        values = make(density)
        if section_size(values) <= size_bytes:
            best, low = values, density
        else:
            high = density
    return best


# ==== Report ==================================================================

def statistics(sections, decoder_counts):
    codes = 0
    coefficients = 0
    sizes = []
    cycles = {n: [] for n in decoder_counts}
    for values, size in sections:
        units = section_units(values)
        codes += sum(len(unit.ends) for unit in units)
        coefficients += 1920
        sizes.append(size)
        for n in decoder_counts:
            cycles[n].append(fill_cycles(units, n))
    return codes / coefficients, float(np.mean(sizes)), cycles


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.wvd.dispatch",
                                     description="Fill cycles per section against the level-1 pass.")
    parser.add_argument("--rows", type=int, default=32)
    arguments = parser.parse_args(argv)
    counts = (3, 4, 5, 6)
    rows = []

    # Encoded pictures
    workloads = [
        ("mixed 5:1",         dict(content="mixed", ratio=5.0)),
        ("gradient 5:1",      dict(content="gradient", ratio=5.0)),
        ("edges 5:1",         dict(content="edges", ratio=5.0)),
        ("mixed 4:1",         dict(content="mixed", ratio=4.0)),
        ("mixed 3:1",         dict(content="mixed", ratio=3.0)),
        ("mixed 2:1",         dict(content="mixed", ratio=2.0)),
        ("mixed 1.5:1",       dict(content="mixed", ratio=1.5)),
        ("mixed 1.25:1",      dict(content="mixed", ratio=1.25)),
        ("mixed Q=1",         dict(content="mixed", ratio=None, quantizer=1)),
    ]
    for label, options in workloads:
        sections = encoded_sections(seed=41, rows=arguments.rows, **options)
        rows.append((label,) + statistics(sections, counts))

    # Synthetic sections at 5:1, from few large values to packed +-1
    rng = random.Random(43)
    synthetic = []
    for magnitude in (600, 12, 1):
        for skew in (False, True):
            label = f"|v|<={magnitude}{' L1 only' if skew else ''} 5:1"
            make = lambda density, m=magnitude, k=skew: synthetic_section(
                random.Random(rng.random()), m, density, k)
            synthetic.append((label, make, SECTION_BYTES_5_1))
    synthetic.append(("packed +-1 5:1", lambda d: packed_section(random.Random(rng.random()), d),
                      SECTION_BYTES_5_1))
    synthetic.append(("all +-1", lambda d: packed_section(random.Random(rng.random()), 1.0), 4096))
    for label, make, size_bytes in synthetic:
        sections = []
        for _ in range(8):
            values = at_size(make, size_bytes)
            sections.append((values, section_size(values)))
        rows.append((label,) + statistics(sections, counts))

    header = f"{'content':<20} {'codes/coef':>10} {'bytes':>6}" + "".join(
        f" {'N=' + str(n) + ' mean/max':>16}" for n in counts)
    print(header)
    print("-" * len(header))
    for label, density, size, cycles in rows:
        line = f"{label:<20} {density:>10.3f} {size:>6.0f}"
        for n in counts:
            line += f" {np.mean(cycles[n]):>9.0f}/{max(cycles[n]):<6d}"
        print(line)

    # Limits for four decoders
    at_rate = [row for row in rows if row[0].endswith(" 5:1")]
    worst = max(max(row[3][4]) for row in at_rate)
    densest = max(row[1] for row in at_rate)
    full = next(row for row in rows if row[0] == "all +-1")
    print()
    print(f"N=4 at 5:1: at most {worst} cycles up to {densest:.3f} codes per coefficient, "
          f"{max(full[3][4])} cycles at 1.000 (all +-1, {full[2]:.0f} bytes)")
    missing = [row for row in rows if max(row[3][4]) > LEVEL1_CYCLES]
    if missing:
        first = min(missing, key=lambda row: row[2])
        ratio = 2880 / first[2]
        print(f"N=4 first misses {LEVEL1_CYCLES} cycles at {first[2]:.0f} bytes a section "
              f"({ratio:.2f}:1, {first[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
