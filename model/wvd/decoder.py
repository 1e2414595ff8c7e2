# ------------------------------------------------------------------------------
# decoder.py
# Reference decoder from input bytes to output beats
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from .codebook import decode_unit
from .stream import SECTION_TYPE, UNITS, parse_section, segments
from .transform import inverse_level, sat16, temporal_inverse

START, RUN, RESYNC = "start", "run", "resync"


# ==== Decoder state ===========================================================

@dataclass
class Events:
    pairs_done: int = 0
    sections: int = 0
    header_errors: int = 0
    decode_errors: int = 0
    dropped: int = 0
    other_start_codes: int = 0

    @property
    def error_count(self):
        return self.header_errors + self.decode_errors


@dataclass
class State:
    mode: str = START
    expected: tuple = (0, 0, 0, 0)
    last_tile: tuple = None
    # Vertical history per temporal band: {level: (LL row, HL row)}
    history: dict = field(default_factory=lambda: {0: {}, 1: {}})
    tl_strip: np.ndarray = None


@dataclass
class SectionTrace:
    offset: int
    key: tuple
    quantizers: list
    unit_errors: list
    cut: bool
    damaged_length: bool
    quantized: dict
    dequantized: dict
    ll2: np.ndarray
    ll1: np.ndarray
    level1: np.ndarray


@dataclass
class Result:
    beats: list
    events: Events
    state: State
    traces: list
    incomplete: bool


# ==== Section order ===========================================================

def next_section(key, config):
    channel, tile, strip, band = key
    if band == 0:
        return (channel, tile, strip, 1)
    strip += 1
    if strip == config.strips:
        strip = 0
        tile += 1
    if tile == config.tiles:
        tile = 0
        channel += 1
    if channel == 2:
        return None
    return (channel, tile, strip, 0)


# ==== Band decoding and inverse transform =====================================

def decode_bands(parsed):
    """Decode the 22 units into quantized bands; return bands and unit errors."""
    bands = {}
    errors = []
    for (band, row, count, _), unit in zip(UNITS, parsed.units):
        result = decode_unit(unit.bits, count)
        bands.setdefault(band, []).append(result.values)
        errors.append(result.error)
    return {band: np.array(rows, dtype=np.int64) for band, rows in bands.items()}, errors


def dequantize(quantized, quantizers):
    return {band: sat16(values * quantizers[band]) for band, values in quantized.items()}


def inverse_section(bands, history, strip):
    """Levels 3, 2 and 1. Returns LL2, LL1, the strip, and the new history."""
    new_history = {}
    low = bands[0]
    for level, first in ((3, 1), (2, 4), (1, 7)):
        lh, hl, hh = bands[first], bands[first + 1], bands[first + 2]
        history_ll, history_hl = history.get(level, (None, None)) if strip > 0 else (None, None)
        new_history[level] = (low[-1].copy(), hl[-1].copy())
        low = inverse_level(low, lh, hl, hh, history_ll, history_hl)
        if level == 3:
            ll2 = low
        elif level == 2:
            ll1 = low
    return ll2, ll1, low, new_history


# ==== Output beats ============================================================

def descriptor(config, channel, tile, row, frame):
    if config.bayer and config.interlaced:
        output_row, step = 2 * (2 * row + channel) + frame, 4
    elif config.bayer:
        output_row, step = 2 * row + channel, 2
    elif config.interlaced:
        output_row, step = 2 * row + frame, 2
    else:
        output_row, step = row, 1
    return (output_row
            | tile << 16
            | channel << 20
            | frame << 21
            | int(config.bayer) << 22
            | int(config.interlaced) << 23
            | (240 * tile) << 32
            | step << 48)


def section_beats(config, channel, tile, strip, frames):
    """Beats of one TH section as (tdata, tuser, tdest, tlast)."""
    beats = []
    for pair in range(4):
        row = 8 * strip + 2 * pair
        if row >= config.rows:
            break
        for frame in (0, 1):
            beats.append([descriptor(config, channel, tile, row, frame), 1, frame, 0])

        blocks = []
        for frame in (0, 1):
            top = frames[frame][2 * pair].astype(np.uint64)
            bottom = frames[frame][2 * pair + 1].astype(np.uint64)
            blocks.append(top[0::2] | top[1::2] << 16 | bottom[0::2] << 32 | bottom[1::2] << 48)
        for column in range(120):
            for frame in (0, 1):
                beats.append([int(blocks[frame][column]), 0, frame, 0])
    beats[-1][3] = 1
    return [tuple(beat) for beat in beats]


# ==== Front end ===============================================================

def accept(state, parsed, config, events, beats, traces, keep_trace):
    key = parsed.key
    channel, tile, strip, band = key
    quantized, unit_errors = decode_bands(parsed)
    if parsed.cut or parsed.damaged_length or any(unit_errors):
        events.decode_errors += 1

    dequantized = dequantize(quantized, parsed.quantizers)
    ll2, ll1, level1, new_history = inverse_section(dequantized, state.history[band], strip)
    state.history[band] = new_history
    events.sections += 1

    if band == 0:
        state.tl_strip = level1
    else:
        frames = temporal_inverse(state.tl_strip, level1)
        beats.extend(section_beats(config, channel, tile, strip, frames))

    if keep_trace:
        traces.append(SectionTrace(parsed.offset, key, parsed.quantizers, unit_errors,
                                   parsed.cut, parsed.damaged_length, quantized,
                                   dequantized, ll2, ll1, level1))

    state.last_tile = (channel, tile)
    following = next_section(key, config)
    if following is None:
        events.pairs_done += 1
        state.mode = START
        state.expected = (0, 0, 0, 0)
    else:
        state.mode = RUN
        state.expected = following


def resync_target(state, parsed, config):
    channel, tile, strip, band = parsed.key
    if not parsed.header_good or strip != 0 or band != 0 or tile >= config.tiles:
        return False
    if (channel, tile) == (0, 0):
        return True
    return (channel, tile) > state.last_tile


def decode_stream(data, config, state=None, keep_trace=False):
    """Run the front end and the decode pipeline over a byte stream.

    `data` holds the stream bytes as read by the core, that is with bytes
    whose tkeep bit is low already replaced by 0x00.
    """
    state = state or State()
    events = Events()
    beats = []
    traces = []
    incomplete = False

    for start, end, end_is_prefix in segments(data):
        if start + 3 >= len(data):
            incomplete = True
            break
        if data[start + 3] != SECTION_TYPE:
            events.other_start_codes += 1
            continue

        parsed = parse_section(data, start, end, end_is_prefix)
        if parsed.incomplete:
            incomplete = True
            break

        # Cut header, reported only while a section is expected
        if parsed.header_cut:
            events.dropped += 1
            if state.mode == RUN:
                events.decode_errors += 1
            continue

        # Expected section
        if state.mode in (START, RUN) and parsed.header_good and parsed.key == state.expected:
            accept(state, parsed, config, events, beats, traces, keep_trace)
            continue

        if state.mode == START:
            events.dropped += 1
            continue

        if state.mode == RUN:
            events.header_errors += 1
            state.mode = RESYNC

        # Resynchronization
        if resync_target(state, parsed, config):
            if parsed.key[:2] == (0, 0):
                events.pairs_done += 1
            accept(state, parsed, config, events, beats, traces, keep_trace)
        else:
            events.dropped += 1

    return Result(beats, events, state, traces, incomplete)


# ==== Input beats =============================================================

def beats_to_bytes(input_beats):
    """Bytes seen by the core from (tdata, tkeep, tlast) beats."""
    data = bytearray()
    for tdata, tkeep, _ in input_beats:
        for k in range(8):
            data.append((tdata >> (8 * k)) & 0xFF if (tkeep >> k) & 1 else 0)
    return bytes(data)


def decode_beats(input_beats, config, state=None, keep_trace=False):
    return decode_stream(beats_to_bytes(input_beats), config, state, keep_trace)


# ==== Frame assembly ==========================================================

def assemble_frames(output_beats, config):
    """Place output beats by their descriptors: result[frame][channel][row]."""
    frames = np.full((2, 2, config.rows, config.width), -1, dtype=np.int64)
    place = {}
    for tdata, tuser, tdest, _ in output_beats:
        if tuser:
            output_row = tdata & 0xFFFF
            channel = (tdata >> 20) & 1
            frame = (tdata >> 21) & 1
            if config.bayer and config.interlaced:
                row = ((output_row - frame) // 2 - channel) // 2
            elif config.bayer:
                row = (output_row - channel) // 2
            elif config.interlaced:
                row = (output_row - frame) // 2
            else:
                row = output_row
            place[frame] = [channel, row, (tdata >> 32) & 0xFFFF]
            continue

        channel, row, column = place[tdest]
        block = [(tdata >> shift) & 0xFFFF for shift in (0, 16, 32, 48)]
        frames[tdest, channel, row, column:column + 2] = block[0:2]
        frames[tdest, channel, row + 1, column:column + 2] = block[2:4]
        place[tdest][2] += 2
    return frames
