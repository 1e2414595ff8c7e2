# ------------------------------------------------------------------------------
# pictures.py
# Synthetic test pictures from fixed seeds
# ------------------------------------------------------------------------------

import random

import numpy as np

SAMPLE_MAX = 4095


# ==== Plane patterns ==========================================================

def _gradient(rng, rows, columns):
    slope_x = rng.uniform(-6.0, 6.0)
    slope_y = rng.uniform(-20.0, 20.0)
    base = rng.uniform(800.0, 3200.0)
    y = np.arange(rows, dtype=np.float64)[:, None]
    x = np.arange(columns, dtype=np.float64)[None, :]
    return base + slope_x * (x - columns / 2) + slope_y * (y - rows / 2)


def _edges(rng, rows, columns):
    plane = np.zeros((rows, columns))
    for _ in range(6):
        top = rng.randrange(rows)
        left = rng.randrange(columns)
        height = rng.randrange(1, rows + 1)
        width = rng.randrange(4, columns // 2)
        plane[top:top + height, left:left + width] += rng.uniform(-900.0, 900.0)
    half_period = rng.uniform(3.0, 20.0)
    x = np.arange(columns)[None, :]
    plane += np.where(np.floor(x / half_period) % 2 == 0, 300.0, -300.0)
    return plane


def _noise(rng, rows, columns, amplitude):
    # Sum of three uniforms, built from random() alone so that the values stay
    # the same across Python and numpy releases
    values = [rng.random() + rng.random() + rng.random() - 1.5 for _ in range(rows * columns)]
    return amplitude * np.array(values).reshape(rows, columns)


def _plane(rng, rows, columns, content):
    if content == "gradient":
        plane = _gradient(rng, rows, columns) + _noise(rng, rows, columns, 8.0)
    elif content == "edges":
        plane = 2048.0 + _edges(rng, rows, columns)
    elif content == "noise":
        plane = 2048.0 + _noise(rng, rows, columns, 400.0)
    elif content == "mixed":
        plane = (_gradient(rng, rows, columns) + 0.6 * _edges(rng, rows, columns)
                 + _noise(rng, rows, columns, 40.0))
    else:
        raise ValueError(f"unknown content {content!r}")
    return np.clip(np.rint(plane), 0, SAMPLE_MAX).astype(np.int64)


# ==== Frame pairs =============================================================

def frame_pair(seed, rows, columns, content="mixed"):
    """Two frames (or fields) of two channels: result[frame][channel].

    The second frame is the first moved by a few columns plus fresh noise, so
    that the temporal-high picture is not empty.
    """
    rng = random.Random(seed)
    frames = [[None, None], [None, None]]
    for channel in (0, 1):
        first = _plane(rng, rows, columns, content)
        shift = rng.randrange(1, 5)
        moved = np.roll(first, shift, axis=1)
        noise = np.rint(_noise(rng, rows, columns, 24.0)).astype(np.int64)
        frames[0][channel] = first
        frames[1][channel] = np.clip(moved + noise, 0, SAMPLE_MAX)
    return frames
