#!/usr/bin/env python3
"""Survey of random dark-to-bright edges near the gray axis.

The sweep of model/accuracy.py holds six such edges. This survey draws many
more, each at one random regularization in each range of RANGES, and counts
the edges that miss the accuracy criterion (matte error of at most 2 at the
99th percentile of the stripe and at most 8 on any pixel), with the same
float reference, model and error count as the sweep. It also prints the named
cases of the block specification, section "Accuracy".

Usage: edge_survey.py [EDGES] [PROCESSES]   (defaults 12000 and 12)
"""

import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import accuracy
import rfc_model as model

SEED = 20261225
RANGES = ((64, 64), (65, 79), (80, 95), (96, 127), (128, 191), (192, 255), (256, 4096))
SEVEN_SHARE = 10        # one edge in ten is also run with seven multipliers

NAMED_CASES = (
    # dark, bright, angle, offset, band, regularization
    ((38, 38, 38), (240, 240, 240), 4.54 + math.pi, 6.0, 3, 64),
    ((1, 1, 1), (250, 250, 250), 3.46 + math.pi, 1.0, 2, 64),
    ((1, 1, 1), (250, 250, 250), 3.46 + math.pi, 1.0, 2, 72),
)


def noisy_edge(dark, bright, angle, offset, band, sigma, rng):
    y, x = accuracy.grid()
    distance = (x - accuracy.WIDTH / 2) * math.cos(angle) \
        + (y - accuracy.HEIGHT / 2) * math.sin(angle) - offset
    inside = distance > 0
    channels = []
    for i in range(3):
        grain = rng.normal(0, sigma, distance.shape) if sigma else 0
        channels.append(np.where(inside, dark[i], bright[i]) + grain)
    return accuracy.pack(*channels, accuracy.trimap_from(distance, band))


def errors(prepared, regularization, multipliers):
    sums, windows, compose, colors, _, active_quads = prepared
    a_float, b_float = accuracy.float_coefficients(sums, regularization)
    reference = accuracy.float_matte(a_float, b_float, colors)
    _, mattes = accuracy.model_run(windows, model.regularization_scaled(regularization),
                                   multipliers, compose)
    found = np.abs(mattes.reshape(reference.shape) - reference)[active_quads].ravel()
    return found.size, float(np.percentile(found, 99)), float(found.max())


def draw(index):
    rng = np.random.default_rng([SEED, index])
    if rng.random() < 0.5:
        dark = (int(rng.integers(0, 50)),) * 3
        bright = (int(rng.integers(180, 256)),) * 3
    else:
        dark = tuple(int(v) for v in rng.integers(0, 30, 3))
        bright = tuple(int(v) for v in rng.integers(225, 256, 3))
    angle = rng.uniform(0, 2 * math.pi)
    offset = rng.uniform(-10, 10)
    band = int(rng.integers(2, 7))
    sigma = rng.uniform(0, 3) if rng.random() < 0.25 else 0.0
    prepared = accuracy.prepare(noisy_edge(dark, bright, angle, offset, band, sigma, rng))
    regularizations = [int(rng.integers(low, high + 1)) for low, high in RANGES]
    rows = []
    for multipliers in (6, 7) if index % SEVEN_SHARE == 0 else (6,):
        for span, regularization in enumerate(regularizations):
            size, p99, largest = errors(prepared, regularization, multipliers)
            if size == 0:
                raise SystemExit(f"edge {index}: no counted pixels")
            rows.append((multipliers, span, p99, largest))
    return rows


def meets(p99, largest):
    return p99 <= accuracy.MATTE_P99_LIMIT and largest <= accuracy.MATTE_MAX_LIMIT


def main():
    edges = int(sys.argv[1]) if len(sys.argv) > 1 else 12000
    processes = int(sys.argv[2]) if len(sys.argv) > 2 else 12

    print("Named cases (96 x 64 stripe, matte error in units of 1/255 over the counted pixels)")
    print(f"{'dark':>5} {'bright':>6} {'reg':>5} {'mult':>4} {'pixels':>6} {'p99':>5} {'max':>5}")
    for dark, bright, angle, offset, band, regularization in NAMED_CASES:
        prepared = accuracy.prepare(accuracy.two_color_edge(dark, bright, angle, offset, band))
        for multipliers in (6, 7):
            size, p99, largest = errors(prepared, regularization, multipliers)
            print(f"{dark[0]:>5} {bright[0]:>6} {regularization:>5} {multipliers:>4} "
                  f"{size:>6} {p99:5.1f} {largest:5.1f}")
    print()

    with multiprocessing.Pool(processes) as pool:
        results = pool.map(draw, range(edges), chunksize=20)
    print(f"Random edges: {edges} (seed {SEED}); seven multipliers on every {SEVEN_SHARE}th edge")
    print(f"{'mult':>4} {'regularization':>14} {'edges':>6} {'missed':>6} {'worst p99':>9} {'worst max':>9}")
    for multipliers in (6, 7):
        for span, (low, high) in enumerate(RANGES):
            rows = [row for edge in results for row in edge if row[0] == multipliers and row[1] == span]
            missed = sum(not meets(p99, largest) for _, _, p99, largest in rows)
            label = f"{low}" if low == high else f"{low}-{high}"
            print(f"{multipliers:>4} {label:>14} {len(rows):>6} {missed:>6} "
                  f"{max(r[2] for r in rows):9.1f} {max(r[3] for r in rows):9.1f}")


if __name__ == "__main__":
    main()
