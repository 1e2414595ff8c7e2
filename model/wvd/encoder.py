# ------------------------------------------------------------------------------
# encoder.py
# Test-stream encoder with per-section rate control
# ------------------------------------------------------------------------------

import numpy as np

from .codebook import VALUE_MAX, encode_unit
from .stream import UNITS, HEADER_WORDS, Section
from .transform import forward_level, temporal_forward

SECTION_SAMPLE_BITS = 1920 * 12

# Quantizer of each band relative to the section's base step, LL3 to HH1
BAND_WEIGHT = (0.25, 0.5, 0.5, 0.75, 0.75, 0.75, 1.0, 1.0, 1.0, 1.5)


# ==== Transform of one strip ==================================================

def forward_strip(strip, history):
    """Three forward levels of an 8 x 240 strip.

    `history` maps level to the (LL row, HL row) of the previous strip, or is
    empty for strip 0. Returns the ten bands and the history for the next strip.
    """
    bands = [None] * 10
    new_history = {}
    low = strip
    for level, first in ((1, 7), (2, 4), (3, 1)):
        history_ll, history_hl = history.get(level, (None, None))
        low, lh, hl, hh = forward_level(low, history_ll, history_hl)
        bands[first:first + 3] = [lh, hl, hh]
        new_history[level] = (low[-1].copy(), hl[-1].copy())
    bands[0] = low
    return bands, new_history


# ==== Quantization and units ==================================================

def quantize(values, step):
    magnitude = np.abs(values) // step
    return np.clip(np.sign(values) * magnitude, -VALUE_MAX, VALUE_MAX)


def unit_values(bands, quantizers):
    quantized = [quantize(bands[band], quantizers[band]) for band in range(10)]
    return [quantized[band][row].tolist() for band, row, _, _ in UNITS]


def section_bytes(units):
    words = 1 + HEADER_WORDS + sum(1 + (len(bits) + 31) // 32 for bits in units)
    return 4 * words


def ladder_quantizers(base):
    return [int(min(255, max(1, round(base * weight)))) for weight in BAND_WEIGHT]


def choose_quantizers(bands, target_bytes):
    """Finest quantizer ladder step whose section fits the target."""
    low, high = 1.0, 1020.0
    best = ladder_quantizers(high)
    best_units = [encode_unit(values) for values in unit_values(bands, best)]
    for _ in range(14):
        middle = (low + high) / 2
        quantizers = ladder_quantizers(middle)
        units = [encode_unit(values) for values in unit_values(bands, quantizers)]
        if section_bytes(units) <= target_bytes:
            best, best_units, high = quantizers, units, middle
        else:
            low = middle

    # Keep the finest step if it already fits
    finest = ladder_quantizers(1.0)
    units = [encode_unit(values) for values in unit_values(bands, finest)]
    if section_bytes(units) <= target_bytes:
        return finest, units
    return best, best_units


# ==== Pair encoder ============================================================

def pad_rows(picture, strips):
    rows = picture.shape[0]
    if rows == 8 * strips:
        return picture
    extra = np.repeat(picture[-1:], 8 * strips - rows, axis=0)
    return np.vstack([picture, extra])


def encode_pair(frames, config, ratio=5.0, quantizers=None, limit=None, strips=None):
    """Encode one frame pair or interlaced frame.

    `frames[f][c]` is the picture of frame (or field) f and channel c, with
    config.rows rows and config.width columns of 12-bit samples. Sections are
    returned in stream order. With `quantizers` given, every section uses them
    and rate control is off. With `limit` given, encoding stops after that
    many sections, and with `strips` given, each tile stops after that many
    strips.
    """
    target_bytes = SECTION_SAMPLE_BITS / 8 / ratio if ratio else None
    pictures = {}
    for channel in (0, 1):
        first = np.asarray(frames[0][channel], dtype=np.int64)
        second = np.asarray(frames[1][channel], dtype=np.int64)
        low, high = temporal_forward(first, second)
        pictures[channel, 0] = pad_rows(low, config.strips)
        pictures[channel, 1] = pad_rows(high, config.strips)

    sections = []
    for channel in (0, 1):
        for tile in range(config.tiles):
            history = {0: {}, 1: {}}
            for strip in range(min(strips or config.strips, config.strips)):
                for band in (0, 1):
                    columns = slice(240 * tile, 240 * tile + 240)
                    picture = pictures[channel, band][8 * strip:8 * strip + 8, columns]
                    bands, history[band] = forward_strip(picture, history[band])
                    if quantizers is not None:
                        chosen = list(quantizers)
                        units = [encode_unit(values) for values in unit_values(bands, chosen)]
                    else:
                        chosen, units = choose_quantizers(bands, target_bytes)
                    sections.append(Section(channel, band, tile, strip, chosen, units))
                    if len(sections) == limit:
                        return sections
    return sections
