# ------------------------------------------------------------------------------
# test_model.py
# Self-tests of the reference model and encoder
# ------------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.wvd import cases                                          # noqa: E402
from model.wvd.codebook import decode_unit, encode_unit              # noqa: E402
from model.wvd.decoder import assemble_frames, decode_stream, descriptor  # noqa: E402
from model.wvd.encoder import encode_pair                            # noqa: E402
from model.wvd.pictures import frame_pair                            # noqa: E402
from model.wvd.stream import UNITS, Config, Section, prefix_positions  # noqa: E402
from model.wvd.transform import inverse_step, temporal_inverse         # noqa: E402


def stream(sections):
    return b"".join(section.to_bytes() for section in sections)


def full_range_pair(seed, config):
    rng = np.random.default_rng(seed)
    shape = (config.rows, config.width)
    return [[rng.integers(0, 4096, shape) for _ in (0, 1)] for _ in (0, 1)]


# ==== Codebook ================================================================

def test_codebook_round_trip():
    rng = random.Random(5)
    for _ in range(3000):
        count = rng.choice((30, 60, 120))
        values = [rng.choice((0, 0, 0, rng.randint(-3, 3), rng.randint(-160, 160),
                              rng.randint(-32767, 32767))) for _ in range(count)]
        result = decode_unit(encode_unit(values), count)
        assert not result.error
        assert result.values == values


def test_codebook_errors_fill_zero():
    values = [5, -2, 0, 0, 0, 7] + [1] * 24
    bits = encode_unit(values)
    cut = decode_unit(bits[:13], 30)
    assert cut.error
    assert cut.values == [5, -2] + [0] * 28

    assert decode_unit("0000000001" + "1" * 40, 30).error
    guard = "000000001" + "0" + "0000001" + "0" + "00000001"
    assert decode_unit(guard + "1" * 20, 30).error


# ==== Hand-worked values =======================================================

def test_inverse_step_by_hand():
    low = np.array([[10], [20]])
    high = np.array([[3], [-5]])
    assert inverse_step(low, high).ravel().tolist() == [10, 10, 16, 24]
    assert inverse_step(low, high, np.array([30])).ravel().tolist() == [13, 8, 16, 24]
    assert inverse_step(np.array([[7]]), np.array([[1]]), np.array([-9])).ravel().tolist() == [6, 9]


def test_temporal_step_by_hand():
    first, second = temporal_inverse(np.array([100, 0, 4095]), np.array([-7, -9, 50]))
    assert first.tolist() == [97, 0, 4095]
    assert second.tolist() == [104, 5, 4070]


def test_descriptor_fields():
    assert descriptor(Config(True, True, 3, 40), 1, 2, 6, 1) == 0x000401E000F2001B
    assert descriptor(Config(False, False, 1, 40), 0, 0, 34, 0) == 0x0001000000000022
    assert descriptor(Config(False, True, 1, 40), 1, 0, 4, 1) == 0x0002000000B00009
    assert descriptor(Config(True, False, 1, 40), 1, 0, 4, 0) == 0x0002000000500009


# ==== Lossless round trip =====================================================

@pytest.mark.parametrize("bayer, interlaced, tiles, rows", [
    (False, False, 1, 24),
    (False, True, 2, 12),
    (True, False, 1, 20),
    (True, True, 2, 10),
])
def test_lossless_round_trip(bayer, interlaced, tiles, rows):
    config = Config(bayer, interlaced, tiles, rows)
    for seed, frames in ((1, full_range_pair(rows, config)),
                         (2, frame_pair(tiles * 100 + rows, rows, config.width, "mixed"))):
        sections = encode_pair(frames, config, quantizers=[1] * 10)
        result = decode_stream(stream(sections), config)
        assert result.events.decode_errors == 0
        assert result.events.pairs_done == 1
        assert np.array_equal(assemble_frames(result.beats, config), np.array(frames))


def test_output_order_and_padding():
    config = Config(False, False, 1, 12)
    sections = encode_pair(frame_pair(3, 12, 240), config)
    result = decode_stream(stream(sections), config)
    beats = result.beats
    assert len(beats) == 2 * (968 + 484)
    assert [beat[3] for beat in beats].count(1) == 4
    assert beats[967][3] == 1 and beats[968 + 483][3] == 1
    assert beats[0][1:3] == (1, 0) and beats[1][1:3] == (1, 1)
    assert beats[2][1:3] == (0, 0) and beats[3][1:3] == (0, 1)
    assert beats[0][0] == (1 << 48)


# ==== Rate control ============================================================

def test_rate_control_meets_target():
    config = Config(False, False, 1, 32)
    sections = encode_pair(frame_pair(9, 32, 240, "mixed"), config, ratio=5.0)
    sizes = [len(section.to_bytes()) for section in sections]
    assert max(sizes) <= 576
    assert min(sizes) >= 500


# ==== Emulation ===============================================================

def test_no_start_code_inside_sections():
    rng = random.Random(11)
    items = []
    for _ in range(400):
        units = []
        for _, _, count, _ in UNITS:
            kind = rng.randrange(4)
            if kind == 0:
                values = [0] * count
            elif kind == 1:
                values = [rng.choice((0, 256, -256, 512, 32767, -32767)) for _ in range(count)]
            else:
                values = [rng.choice((0, 0, rng.randint(-32767, 32767), rng.randint(-200, 200)))
                          for _ in range(count)]
            units.append(encode_unit(values))
        quantizers = [rng.choice((0, 1, 128, 255, rng.randrange(256))) for _ in range(10)]
        items.append(Section(rng.randrange(2), rng.randrange(2), rng.randrange(8),
                             rng.choice((0, 1, 255, 256, rng.randrange(32768))), quantizers, units))

    data = stream(items)
    starts = []
    offset = 0
    for section in items:
        starts.append(offset)
        offset += len(section.to_bytes())
    assert prefix_positions(data) == starts

    for section in items:
        bits = "".join(format(byte, "08b") for byte in section.to_bytes()[3:])
        assert max(len(run) for run in bits.split("1")) <= 16


# ==== Damaged streams =========================================================

def reference_and_damaged(entries, rows=24):
    config = Config(False, False, 1, rows)
    sections = encode_pair(frame_pair(21, rows, 240), config)
    clean = decode_stream(stream(sections), config, keep_trace=True)
    items = cases.apply_damage(sections, entries, random.Random(1))
    damaged = decode_stream(cases.serialize(items, random.Random(2), 3), config, keep_trace=True)
    return config, clean, damaged


def strip_beats(result):
    """Output beats grouped by (channel, strip) of their TH section."""
    groups = {}
    index = 0
    th_traces = [trace for trace in result.traces if trace.key[3] == 1]
    for trace in th_traces:
        end = index
        while result.beats[end][3] == 0:
            end += 1
        groups[trace.key[0], trace.key[2]] = result.beats[index:end + 1]
        index = end + 1
    assert index == len(result.beats)
    return groups


def test_cut_section():
    entry = {"kind": "cut", "channel": 0, "strip": 1, "band": "TL", "at": 301}
    _, clean, damaged = reference_and_damaged([entry])
    assert damaged.events.decode_errors == 1
    assert damaged.events.header_errors == 0
    assert damaged.events.sections == clean.events.sections

    trace = next(t for t in damaged.traces if t.key == (0, 0, 1, 0))
    reference = next(t for t in clean.traces if t.key == (0, 0, 1, 0))
    assert trace.cut
    stage = "whole"
    for band, row, count, _ in UNITS:
        got = trace.quantized[band][row]
        want = reference.quantized[band][row]
        if stage == "whole" and not np.array_equal(got, want):
            stage = "partial"
            first_zero = next(i for i in range(count) if got[i] != want[i])
            assert not np.any(got[first_zero:])
            assert np.array_equal(got[:first_zero], want[:first_zero])
        elif stage != "whole":
            assert not np.any(got)
    assert stage == "partial"

    clean_groups = strip_beats(clean)
    damaged_groups = strip_beats(damaged)
    assert damaged_groups.keys() == clean_groups.keys()
    for key in clean_groups:
        same = damaged_groups[key] == clean_groups[key]
        assert same == (key[0] != 0 or key[1] < 1)


def test_missing_th_resync():
    entry = {"kind": "drop", "channel": 0, "strip": 1, "band": "TH"}
    _, clean, damaged = reference_and_damaged([entry])
    assert damaged.events.header_errors == 1
    assert damaged.events.decode_errors == 0
    assert damaged.events.dropped == 2
    assert damaged.events.pairs_done == 1

    clean_groups = strip_beats(clean)
    damaged_groups = strip_beats(damaged)
    assert set(damaged_groups) == {(0, 0), (1, 0), (1, 1), (1, 2)}
    for key, beats in damaged_groups.items():
        assert beats == clean_groups[key]


def test_header_error_then_next_pair():
    config = Config(False, False, 1, 16)
    pairs = [encode_pair(frame_pair(seed, 16, 240), config) for seed in (30, 31)]
    items = list(pairs[0])
    items[2] = cases._copy(items[2])
    items[2].header_overrides[1] = items[2].words()[1] ^ (1 << 7)
    result = decode_stream(stream(items + pairs[1]), config)
    assert result.events.header_errors == 1
    assert result.events.pairs_done == 2
    assert result.events.sections == 2 + 4 + 8


def test_bad_length_ends_section():
    entry = {"kind": "bad_length", "channel": 1, "strip": 0, "band": "TH", "unit": 12}
    _, clean, damaged = reference_and_damaged([entry])
    assert damaged.events.decode_errors == 1
    trace = next(t for t in damaged.traces if t.key == (1, 0, 0, 1))
    reference = next(t for t in clean.traces if t.key == (1, 0, 0, 1))
    assert trace.damaged_length
    assert np.array_equal(trace.quantized[7][:2], reference.quantized[7][:2])
    assert not np.any(trace.quantized[7][2:]) and not np.any(trace.quantized[9])
    assert damaged.events.sections == clean.events.sections


def test_lead_in_dropped_silently():
    entry = {"kind": "lead_in", "sections": 3}
    _, clean, damaged = reference_and_damaged([entry])
    assert damaged.events.dropped == 3
    assert damaged.events.error_count == 0
    assert damaged.beats == clean.beats


# ==== Committed cases =========================================================

def test_committed_cases_match():
    assert cases.main(["--check"]) == 0
