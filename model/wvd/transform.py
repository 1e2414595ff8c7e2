# ------------------------------------------------------------------------------
# transform.py
# 2/6 wavelet levels and temporal Haar step
# ------------------------------------------------------------------------------

import numpy as np

SAMPLE_MAX = 4095
INT16_MIN  = -32768
INT16_MAX  = 32767

# Band geometry per level: (rows, columns)
LEVEL_SIZE = {3: (1, 30), 2: (2, 60), 1: (4, 120)}


def sat16(values):
    return np.clip(values, INT16_MIN, INT16_MAX)


# ==== One 2/6 step ============================================================

def prediction(low, history=None):
    """Prediction along axis 0 of the lowpass sequence, with optional s[-1]."""
    size = low.shape[0]
    result = np.zeros_like(low)
    if size == 1:
        if history is not None:
            result[0] = (low[0] - history + 2) >> 2
        return result

    left = low[0] if history is None else history
    result[0] = (low[1] - left + 2) >> 2
    result[1:-1] = (low[2:] - low[:-2] + 2) >> 2
    result[-1] = (low[-1] - low[-2] + 2) >> 2
    return result


def forward_step(samples, history=None):
    even = samples[0::2]
    odd = samples[1::2]
    low = (even + odd) >> 1
    high = even - odd + prediction(low, history)
    return low, high


def inverse_step(low, high, history=None):
    diff = high - prediction(low, history)
    odd = low - (diff >> 1)
    even = odd + diff
    result = np.empty((2 * low.shape[0],) + low.shape[1:], dtype=np.int64)
    result[0::2] = sat16(even)
    result[1::2] = sat16(odd)
    return result


# ==== One level ===============================================================

def forward_level(picture, history_ll=None, history_hl=None):
    """Horizontal then vertical forward step. Returns LL, LH, HL, HH."""
    low, high = forward_step(picture.T)
    ll, lh = forward_step(low.T, history_ll)
    hl, hh = forward_step(high.T, history_hl)
    return ll, lh, hl, hh


def inverse_level(ll, lh, hl, hh, history_ll=None, history_hl=None):
    """Vertical then horizontal inverse step. Returns the next lowpass band."""
    low = inverse_step(ll, lh, history_ll)
    high = inverse_step(hl, hh, history_hl)
    return inverse_step(low.T, high.T).T


# ==== Temporal Haar ===========================================================

def temporal_forward(frame0, frame1):
    high = frame0 - frame1
    low = (frame0 + frame1) >> 1
    return low, high


def temporal_inverse(low, high):
    second = low - (high >> 1)
    first = second + high
    return np.clip(first, 0, SAMPLE_MAX), np.clip(second, 0, SAMPLE_MAX)
