#!/usr/bin/env python3
"""Unit test of rfc_solve against the bit-true model's solve_window.

Window sums come from scenes of low-resolution pixels summed by the model's own
box sums (so every such window is one the block can see): noise over the full
range, smooth fields, two-color edges (rank-one covariance), gray scenes, flat
scenes (zero variance), extremes, low-contrast noise, steps and tiny full-rank
noise that the matte follows (saturated A and B), with regularization values
from 0 (below the register's minimum, but the way to non-positive
determinants) to the largest the 29-bit port takes. Synthetic sums, not
realizable but inside the widths the engine relies on, add nearly singular
covariances against full-scale cross terms (h >= 0), indefinite covariances and
covariances at exactly +-2^k, +-(2^k - 1), +-(2^k + 1). All go through the
Verilator model of the RTL in random slot patterns with gaps, garbage sums in
the gaps and core resets, and every output slot is compared with the model,
with its latency, its slot alignment and its hold over the slot. The script
also checks, for every d, the properties of the reciprocal that the RTL relies
on, and lints the RTL with Verilator -Wall and slang.

Two directed groups follow the specification alone. The coefficient scaling
(rfc_solve_scale) is driven directly with operands at every right shift, most
at shifts 6 and 7 with |A| of 2^13 and more, and compared with step 6. Windows
whose determinant is not positive after the truncations of steps 2 and 3 go
through the engine and must give the fallback of step 8.

Usage: test_solve.py [--multipliers 5 6 7] [--scenes N] [--synthetic N] [--seed S]
Builds in $BUILD/unit_solve/ (build/unit_solve by default) with THREADS make
jobs at most, and each file of UNIT_RTL takes the place of the rtl/ file of its
name. Ends with the line "N passed, N failed" and exits non-zero on any failure.
"""

import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "unit_solve"
THREADS = max(1, int(os.environ.get("THREADS", "2")))
sys.path.insert(0, str(ROOT / "model"))
import rfc_model  # noqa: E402

LATENCY_SLOTS = 4
TERMS = ("r", "g", "b", "p", "rr", "rg", "rb", "gg", "gb", "bb", "rp", "gp", "bp")
RTL = ["rtl/rfc_pkg.sv", "rtl/rfc_clock_gate.sv"] + sorted(
    str(p.relative_to(ROOT)) for p in (ROOT / "rtl").glob("rfc_solve*.sv"))
CELL_MODEL = "tests/unit/solve/ICGx1_ASAP7_75t_L.v"

REPLACED = {f"rtl/{pathlib.Path(name).name}": str(pathlib.Path(name).resolve())
            for name in os.environ.get("UNIT_RTL", "").split()}
RTL = [REPLACED.get(name, name) for name in RTL]


def slot_cycles(multipliers):
    return 9 if multipliers == 5 else 8


# Scenes: arrays of low-resolution pixels (r, g, b in 0..510, p in 0..8)

def pack(r, g, b, p):
    r, g, b, p = (np.asarray(x, dtype=np.int64) for x in (r, g, b, p))
    return r | g << 9 | b << 18 | p << 27


def scene(rng, kind, size=16):
    shape = (size, size)
    if kind == "noise":
        c = rng.integers(0, 511, (3,) + shape)
        p = rng.integers(0, 9, shape)
    elif kind == "noise_matte_follows":
        c = rng.integers(0, 511, (3,) + shape)
        p = np.clip(c[0] // 57, 0, 8)
    elif kind == "smooth":
        base = rng.standard_normal((4,) + shape)
        for _ in range(4):
            base = (base + np.roll(base, 1, 1) + np.roll(base, 1, 2)) / 3
        base = (base - base.min()) / (np.ptp(base) + 1e-9)
        c = np.rint(base[:3] * 510).astype(np.int64)
        p = np.rint(base[3] * 8).astype(np.int64)
    elif kind in ("edge", "edge_soft"):
        # two colors split by a line: rank-one covariance near the edge
        c1 = rng.integers(0, 511, 3)
        c2 = rng.integers(0, 511, 3)
        yy, xx = np.mgrid[0:size, 0:size]
        angle = rng.uniform(0, np.pi)
        side = (np.cos(angle) * (xx - size / 2) + np.sin(angle) * (yy - size / 2)) > rng.uniform(-3, 3)
        c = np.where(side, c1[:, None, None], c2[:, None, None])
        if kind == "edge_soft":
            c = np.clip(c + rng.integers(-1, 2, c.shape), 0, 510)
        p = np.where(side, rng.integers(0, 9), rng.integers(0, 9)) * np.ones(shape, dtype=np.int64)
    elif kind == "gray":
        v = rng.integers(0, 511, shape)
        c = np.stack([v, v, v])
        p = rng.integers(0, 9, shape)
    elif kind == "gray_ramp":
        v = np.clip(np.add.outer(np.arange(size), np.arange(size)) * rng.integers(1, 17), 0, 510)
        c = np.stack([v, v + 0 * v, v])
        p = np.clip(v // 64, 0, 8)
    elif kind == "flat":
        c = rng.integers(0, 511, 3)[:, None, None] * np.ones((3,) + shape, dtype=np.int64)
        p = rng.integers(0, 9, shape) if rng.random() < 0.5 else rng.integers(0, 9) * np.ones(shape, dtype=np.int64)
    elif kind == "extreme":
        checker = (np.add.outer(np.arange(size), np.arange(size)) % 2).astype(np.int64)
        pick = rng.integers(0, 4)
        if pick == 0:
            c = np.stack([checker * 510] * 3)
            p = checker * 8
        elif pick == 1:
            c = np.stack([checker * 510, (1 - checker) * 510, checker * 510])
            p = (1 - checker) * 8
        elif pick == 2:
            c = np.full((3,) + shape, 510)
            p = np.full(shape, 8)
        else:
            c = rng.integers(0, 2, (3,) + shape) * 510
            p = rng.integers(0, 2, shape) * 8
    elif kind == "low_contrast":
        mean = rng.integers(2, 509, 3)
        c = np.clip(mean[:, None, None] + rng.integers(-2, 3, (3,) + shape), 0, 510)
        p = rng.integers(0, 9, shape)
    elif kind == "step_matte":
        # a step of one or two levels with the matte following it: a large
        # slope, saturated when the regularization is small
        mean = rng.integers(0, 505, 3)
        step = rng.integers(0, 2, shape) * rng.integers(1, 3)
        c = mean[:, None, None] + step * rng.integers(0, 2, 3)[:, None, None]
        p = np.clip(step * 8, 0, 8)
    elif kind == "tiny_full":
        # independent one-level noise in every channel, the matte following
        # one of them: a full-rank, tiny covariance and a steep slope
        delta = rng.integers(0, 2, (3,) + shape)
        if rng.random() < 0.5:
            mean = rng.integers(0, 510, 3)
            p = delta[rng.integers(0, 3)] * 8
        else:
            # all three channels steer the matte, up or down, over a bright
            # window: every A saturates and so does B
            mean = rng.integers(300, 510, 3)
            majority = (delta.sum(axis=0) >= 2).astype(np.int64)
            p = (majority if rng.random() < 0.5 else 1 - majority) * 8
        c = mean[:, None, None] + delta
    elif kind == "gray_perturbed":
        # nearly rank one: a gray scene with a few pixels off by one in one
        # channel, so that the determinant is a small remainder
        v = rng.integers(0, 510, shape) if rng.random() < 0.5 else np.where(rng.random(shape) < 0.5, 0, 509)
        c = np.stack([v, v, v])
        count = int(rng.integers(1, 6))
        ys, xs = rng.integers(0, size, count), rng.integers(0, size, count)
        c[rng.integers(0, 3), ys, xs] += 1
        p = np.clip(v // 60, 0, 8)
    elif kind == "outlier":
        c = rng.integers(0, 511, 3)[:, None, None] * np.ones((3,) + shape, dtype=np.int64)
        p = np.zeros(shape, dtype=np.int64)
        ys, xs = rng.integers(0, size, 2), rng.integers(0, size, 2)
        c[:, ys, xs] = rng.integers(0, 511, (3, 2))
        p[ys, xs] = 8
    elif kind == "two_channel":
        # one channel flat, the others noisy: a singular covariance
        c = rng.integers(0, 511, (3,) + shape)
        c[rng.integers(0, 3)] = rng.integers(0, 511)
        p = rng.integers(0, 9, shape)
    else:
        raise ValueError(kind)
    return pack(c[0], c[1], c[2], p)


KINDS = ("noise", "noise_matte_follows", "smooth", "edge", "edge_soft", "gray", "gray_ramp", "flat",
         "extreme", "low_contrast", "step_matte", "outlier", "two_channel", "tiny_full", "gray_perturbed",
         "tiny_full", "gray_perturbed")


def regularization(rng):
    pick = rng.random()
    if pick < 0.15:
        return 0
    if pick < 0.22:
        return int(rng.integers(1, 6561))
    if pick < 0.3:
        return int(rng.integers(1, 64)) * 6561
    if pick < 0.45:
        return rfc_model.regularization_scaled(rfc_model.REGULARIZATION_MIN)
    if pick < 0.55:
        return rfc_model.regularization_scaled(65535)
    if pick < 0.6:
        return (1 << 29) - 1
    return rfc_model.regularization_scaled(int(rng.integers(64, 65536)))


# Synthetic window sums: any sums whose covariances the engine holds exactly
# (|C| < 2^30 and |V| < 2^23, the widths that realizable windows need) are
# solved bit for bit, realizable or not. They reach paths that real windows
# hardly reach: h >= 0 (left shifts) from nearly singular small covariances
# with large cross terms, indefinite covariances, negative determinants.

WIDTHS = {"r": 17, "g": 17, "b": 17, "p": 12, "rr": 26, "rg": 26, "rb": 26, "gg": 26, "gb": 26, "bb": 26,
          "rp": 21, "gp": 21, "bp": 21}
PAIRS = (("rr", 0, 0), ("rg", 0, 1), ("rb", 0, 2), ("gg", 1, 1), ("gb", 1, 2), ("bb", 2, 2))
CROSS = (("rp", 0), ("gp", 1), ("bp", 2))


def in_range(sums, e):
    colors = (sums["r"], sums["g"], sums["b"])
    if any(not 0 <= sums[t] < (1 << WIDTHS[t]) for t in TERMS):
        return False
    for key, i, j in PAIRS:
        if abs(81 * sums[key] - colors[i] * colors[j] + (e if i == j else 0)) >= 1 << 30:
            return False
    return all(abs(81 * sums[key] - colors[i] * sums["p"]) < 1 << 23 for key, i in CROSS)


def near_singular_blocks():
    """(a, b, m) with (81a + 1)(81b + 1) - (81m)^2 from 1 to 127, entries below 2^17."""
    found = []
    a = np.arange(1, 1618, dtype=np.int64)[:, None]
    b = np.arange(1, 1618, dtype=np.int64)[None, :]
    base = 81 * (a + b) + 1
    root = np.floor(np.sqrt(a * b + base // 6561)).astype(np.int64)
    for m in (root - 1, root, root + 1):
        determinant = 6561 * (a * b - m * m) + base
        for i, j in zip(*np.nonzero((determinant > 0) & (determinant < 128))):
            found.append((int(a[i, 0]), int(b[0, j]), int(m[i, j])))
    return sorted(set(found))


NEAR_SINGULAR = near_singular_blocks()


def boundary(rng):
    """Sums with one covariance or cross term at +-2^k, +-(2^k - 1) or
    +-(2^k + 1) (k around the shared-exponent thresholds), which tests the
    exact magnitudes of the leading-one detectors."""
    cross = rng.random() < 0.3
    k = int(rng.integers(14, 23 if cross else 30))
    target = int(rng.choice([1, -1])) * ((1 << k) + int(rng.integers(-1, 2)))
    for _ in range(1000):
        sums = {t: 0 for t in TERMS}
        colors = [int(rng.integers(1, 1 << int(rng.integers(1, 16)))) for _ in range(3)]
        sums["r"], sums["g"], sums["b"] = colors
        sums["p"] = int(rng.integers(0, 4096))
        e = 0
        if cross:
            i = int(rng.integers(0, 3))
            # 81 S_ip - S_i S_p = target
            for step in range(81):
                if (target + colors[i] * (sums["p"] + step)) % 81 == 0 and sums["p"] + step < 4096:
                    sums["p"] += step
                    break
            key, value = CROSS[i][0], target + colors[i] * sums["p"]
        else:
            key, i, j = PAIRS[int(rng.integers(0, 6))]
            if i == j:
                # 81 S_ii - S_i^2 + E = target, E from 0 to 80
                value = target + colors[i] * colors[i]
                e = value % 81
                value -= e
            else:
                for step in range(81):
                    if (target + colors[i] * (colors[j] + step)) % 81 == 0:
                        colors[j] += step
                        break
                sums["r"], sums["g"], sums["b"] = colors
                value = target + colors[i] * colors[j]
        if value < 0 or value % 81:
            continue
        sums[key] = value // 81
        for other, a, b in PAIRS:
            if other != key:
                sums[other] = max(0, colors[a] * colors[b] // 81 + int(rng.integers(-50, 51)))
        for other, a in CROSS:
            if other != key:
                sums[other] = max(0, colors[a] * sums["p"] // 81 + int(rng.integers(-50, 51)))
        if in_range(sums, e):
            return sums, e
    return None


def synthetic(rng, count):
    out = []
    while len(out) < count:
        e = regularization(rng)
        pick = rng.random()
        if pick < 0.15:
            found = boundary(rng)
            if found:
                out.append(found)
            continue
        if pick < 0.3:
            # one channel apart with C = E = 1, the other two a block of
            # determinant below 128 from NEAR_SINGULAR: D is a few units,
            # computed exactly, against full-scale numerators (h up to 17)
            sums = {t: 0 for t in TERMS}
            a, b, m = NEAR_SINGULAR[int(rng.integers(0, len(NEAR_SINGULAR)))]
            apart, first, second = rng.permutation(3)
            square = np.zeros((3, 3), dtype=np.int64)
            square[first, first], square[second, second] = a, b
            square[first, second] = square[second, first] = m
            for key, i, j in PAIRS:
                sums[key] = int(square[i, j])
            for key, _ in CROSS:
                sums[key] = int(rng.integers(0, 103000))
            e = 1
        elif pick < 0.5:
            # C = 81 * M M^T with M unimodular (det C = 81^3): large cofactors
            # over a small determinant, large cross terms
            sums = {t: 0 for t in TERMS}
            unimodular = np.eye(3, dtype=np.int64)
            for _ in range(int(rng.integers(2, 9))):
                i, j = rng.choice(3, 2, replace=False)
                unimodular[i] += int(rng.integers(-3, 4)) * unimodular[j]
            square = unimodular @ unimodular.T
            for key, i, j in PAIRS:
                sums[key] = int(square[i, j])
            for key, _ in CROSS:
                sums[key] = int(rng.integers(0, 1 << int(rng.integers(1, 17))))
            e = 0 if rng.random() < 0.7 else int(rng.integers(0, 1 << int(rng.integers(1, 29))))
        elif pick < 0.6:
            # small, nearly singular covariances, large cross terms
            sums = {t: 0 for t in TERMS}
            x = rng.integers(0, 12, 3)
            square = np.outer(x, x) + rng.integers(-2, 3, (3, 3))
            square = np.clip((square + square.T) // 2, 0, None)
            for key, i, j in PAIRS:
                sums[key] = int(square[i, j])
            for key, _ in CROSS:
                sums[key] = int(rng.integers(0, 1 << int(rng.integers(1, 17))))
            e = 0 if rng.random() < 0.7 else e
        else:
            # random sums around S_i * S_j / 81, any sign of covariance
            sums = {t: int(rng.integers(0, 1 << WIDTHS[t])) >> int(rng.integers(0, WIDTHS[t])) for t in ("r", "g", "b", "p")}
            colors = (sums["r"], sums["g"], sums["b"])
            spread = 1 << int(rng.integers(0, 24))
            for key, i, j in PAIRS:
                sums[key] = max(0, colors[i] * colors[j] // 81 + int(rng.integers(-spread, spread + 1)))
            for key, i in CROSS:
                sums[key] = max(0, colors[i] * sums["p"] // 81 + int(rng.integers(-spread, spread + 1)) // 8)
        if in_range(sums, e):
            out.append((sums, e))
    return out


def windows(rng, scenes):
    out = []
    for i in range(scenes):
        kind = KINDS[i % len(KINDS)]
        sums = rfc_model.window_sum_arrays(scene(rng, kind))
        height, width = sums["r"].shape
        for y in range(height):
            for x in range(width):
                out.append(({t: int(sums[t][y, x]) for t in TERMS}, kind))
    return out


# Properties of the reciprocal that the RTL relies on, for every d from 2^16
# to 2^17 - 1 with the model's table: t is bits 33 to 17 of -(d*x0) modulo
# 2^36; (x0*t) >> 16 never exceeds 131071 (so x1 needs no minimum); and x1 is
# at least 2^15, so a non-zero P saturates for every h >= 0 (no left shift).

def check_reciprocal():
    faults = []
    for d in range(1 << 16, 1 << 17):
        x0 = rfc_model.RECIPROCAL_TABLE[(d >> 10) & 63]
        t = ((1 << 34) - d * x0) >> 17
        if t != (((-(d * x0)) % (1 << 36)) >> 17) & 0x1FFFF:
            faults.append(f"t of d={d} is not in the negated product")
        if (x0 * t) >> 16 > 131071:
            faults.append(f"x1 of d={d} is clamped")
        if (x0 * t) >> 16 < 1 << 15:
            faults.append(f"x1 of d={d} is below 2^15")
    return faults


# Coverage of the model's paths, read through its module globals:
# magnitude_bits gives bitlen(OR|.|) of C, V, the cofactors and, for a positive
# determinant only, the numerators; bitlen (called outside magnitude_bits)
# gives k; saturate16 is called for A_r, A_g, A_b (positive determinant), then B.

class Coverage:
    def __init__(self):
        self.windows = 0
        self.fallbacks = 0
        self.left_shifts = 0
        self.a_saturated = 0
        self.b_saturated = 0
        self.h_range = [None, None]

    def window(self, lengths, ks, saturations):
        self.windows += 1
        if not ks:
            self.fallbacks += 1
        elif len(lengths) == 4:
            c, v, _, n = lengths
            h = max(0, n - 17) + max(0, v - 17) - max(0, c - 17) - ks[-1] - 2
            self.left_shifts += h >= 0
            low, high = self.h_range
            self.h_range = [h if low is None else min(low, h), h if high is None else max(high, h)]
        self.a_saturated += any(saturations[:-1])
        self.b_saturated += bool(saturations) and saturations[-1]

    def __str__(self):
        return (f"{self.fallbacks} fallbacks, {self.left_shifts} with h >= 0, h from {self.h_range[0]} "
                f"to {self.h_range[1]}, {self.a_saturated} with A saturated, {self.b_saturated} with B saturated")


def expected_results(items, multipliers):
    coverage = Coverage()
    plain_magnitude = rfc_model.magnitude_bits
    plain_bitlen = rfc_model.bitlen
    plain_saturate = rfc_model.saturate16
    lengths = []
    ks = []
    saturations = []
    inside = [0]

    def recording_magnitude(values):
        inside[0] += 1
        try:
            lengths.append(plain_magnitude(values))
        finally:
            inside[0] -= 1
        return lengths[-1]

    def recording_bitlen(value):
        length = plain_bitlen(value)
        if not inside[0]:
            ks.append(length)
        return length

    def recording_saturate(value):
        saturations.append(value != plain_saturate(value))
        return plain_saturate(value)

    rfc_model.magnitude_bits = recording_magnitude
    rfc_model.bitlen = recording_bitlen
    rfc_model.saturate16 = recording_saturate
    try:
        results = []
        for sums, e in items:
            lengths.clear()
            ks.clear()
            saturations.clear()
            results.append(rfc_model.solve_window(sums, e, multipliers))
            coverage.window(list(lengths), list(ks), list(saturations))
    finally:
        rfc_model.magnitude_bits = plain_magnitude
        rfc_model.bitlen = plain_bitlen
        rfc_model.saturate16 = plain_saturate
    return results, coverage


# Coefficient scaling, step 6, on its own. Each vector holds the operands of
# rfc_solve_scale as the engine forms them from P and h (the rounding term in
# value, r = min(-h, 35)) and the A_i of the specification. The saturation
# window of each bit of value matters only where that bit can differ from the
# sign, so most vectors sit at shifts 6 and 7 with |A| of 2^13 and more.

SCALE_LIMIT = 4096


def scaled_coefficient(p, h):
    if h >= 0:
        return rfc_model.saturate16(p << h)
    return rfc_model.saturate16((p + (1 << (-h - 1))) >> (-h))


def scale_vector(p, h, zero=False):
    right_shift = 0 if h >= 0 else min(-h, 35)
    value = p + ((1 << (right_shift - 1)) if right_shift else 0)
    shifted = (value >> right_shift) & 0xFFFF
    result = 0 if zero else scaled_coefficient(p, h)
    return (((value >> 15) & 0x1FFFFF) << 39 | shifted << 23 | right_shift << 17 | int(zero) << 16
            | (result & 0xFFFF))


def scale_vectors(rng):
    vectors = []

    # shifts 6 and 7: A around and beyond 2^13, 2^14 and the limits, both signs, at the rounding steps
    for h in (-6, -7):
        for magnitude in (1 << 13, 1 << 14, (1 << 15) - 1, 1 << 15):
            for sign in (1, -1):
                for offset in (-2, -1, 0, 1):
                    a = sign * magnitude + offset
                    for rounding in (-(1 << (-h - 1)) - 1, -(1 << (-h - 1)), (1 << (-h - 1)) - 1):
                        vectors.append(scale_vector((a << -h) + rounding, h))
        for _ in range(600):
            a = int(rng.integers(1 << 13, 1 << 16)) * (1 if rng.random() < 0.5 else -1)
            vectors.append(scale_vector((a << -h) + int(rng.integers(0, 1 << -h)), h))

    # products n' * x1 as the engine makes them, at every shift and at h >= 0
    for h in range(-40, 4):
        for _ in range(40):
            numerator = int(rng.integers(-(1 << 17), 1 << 17))
            x1 = int(rng.integers(1 << 15, 1 << 17))
            vectors.append(scale_vector(numerator * x1, h))

    # the fallback clears every result
    for _ in range(64):
        product_value = int(rng.integers(-(1 << 17), 1 << 17)) * int(rng.integers(0, 1 << 17))
        vectors.append(scale_vector(product_value, int(rng.integers(-36, 1)), zero=True))
    assert len(vectors) < SCALE_LIMIT
    return vectors


def run_scale(seed):
    folder = BUILD / "scale"
    folder.mkdir(parents=True, exist_ok=True)
    vectors = scale_vectors(np.random.default_rng(seed))
    path = folder / "vectors.hex"
    path.write_text(f"{len(vectors):015x}\n" + "".join(f"{vector:015x}\n" for vector in vectors))
    cmd = ["verilator", "--binary", "-j", str(THREADS), "-Wno-fatal", "--top-module", "tb_solve_scale",
           "--Mdir", str(folder / "obj"), "-o", "tb_solve_scale", REPLACED.get("rtl/rfc_solve_scale.sv",
           "rtl/rfc_solve_scale.sv"), str(HERE / "tb_solve_scale.sv")]
    build_run = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True)
    if build_run.returncode:
        return 0, 1, ["build failed: " + (build_run.stdout + build_run.stderr)[-800:]]
    run = subprocess.run([str(folder / "obj" / "tb_solve_scale"), f"+vectors={path}"], capture_output=True,
                         text=True, timeout=300)
    lines = run.stdout.splitlines()
    messages = [line for line in lines if line.startswith("ERROR")][:10]
    summary = [line for line in lines if line.startswith("scale:")]
    verdict = [line for line in lines if line in ("TEST PASS", "TEST FAIL")]
    if run.returncode or not verdict or not summary:
        return 0, 1, messages + [f"scale bench ended with exit {run.returncode} and no verdict"]
    count, errors = (int(field) for field in summary[-1].split()[1::2][:2])
    if count != len(vectors) or (verdict[-1] == "TEST PASS") != (errors == 0):
        return 0, 1, messages + [f"the bench read {count} of {len(vectors)} vectors, {verdict[-1]}"]
    return count - errors, errors, messages


# Fallback, step 8, through the engine. A two-color window has a covariance of
# rank one, so its exact determinant at E = 0 is 0, and the truncations of
# steps 2 and 3 leave D at 0 or below it. Such a window has numerators near 0
# as well, so its result hardly depends on the fallback. The covariances of the
# indefinite windows cannot come from pixels, but the engine takes them, and
# there a lost fallback gives non-zero A. Every window below has D < 0 at five,
# six and seven multipliers, except the flat one with D = 0.

def window_of(pixels):
    sums = {t: 0 for t in TERMS}
    for r, g, b, p in pixels:
        values = {"r": r, "g": g, "b": b, "p": p}
        for t in TERMS:
            product_value = 1
            for letter in t:
                product_value *= values[letter]
            sums[t] += product_value
    return sums


def two_color(first, second, count):
    return window_of([first] * count + [second] * (81 - count))


def magnitude(values):
    combined = 0
    for value in values:
        combined |= abs(value)
    return combined.bit_length()


def determinant(sums, e, multipliers):
    colors = (sums["r"], sums["g"], sums["b"])
    covariance = [81 * sums[key] - colors[i] * colors[j] + (e if i == j else 0) for key, i, j in PAIRS]
    s1 = max(0, magnitude(covariance) - 17)
    c00, c01, c02, c11, c12, c22 = (value >> s1 for value in covariance)
    cofactors = [c11 * c22 - c12 * c12, c00 * c22 - c02 * c02, c00 * c11 - c01 * c01,
                 c02 * c12 - c01 * c22, c01 * c12 - c02 * c11, c01 * c02 - c00 * c12]
    s2 = max(0, magnitude(cofactors) - (34 if multipliers == 7 else 17))
    a00, a11, a22, a01, a02, a12 = (value >> s2 for value in cofactors)
    return c00 * a00 + c01 * a01 + c02 * a02


def fallback_coefficients(sums):
    u = (sums["p"] << 14) >> 9
    return 0, 0, 0, rfc_model.saturate16((u * 809 + 32768) >> 16)


def indefinite(p, rr, rg, rb, gg, gb, bb, rp, gp, bp):
    return {"r": 0, "g": 0, "b": 0, "p": p, "rr": rr, "rg": rg, "rb": rb, "gg": gg, "gb": gb, "bb": bb,
            "rp": rp, "gp": gp, "bp": bp}


FALLBACK_WINDOWS = (
    (two_color((414, 43, 91, 2), (92, 409, 444, 5), 4), 0),
    (two_color((299, 88, 377, 6), (488, 401, 145, 2), 52), 0),
    (two_color((86, 452, 492, 8), (318, 498, 310, 4), 78), 0),
    (two_color((100, 100, 100, 5), (100, 100, 100, 5), 81), 0),
    (indefinite(304, 12, 20, 32, 0, 8, 28, 39719, 142, 16703), 0),
    (indefinite(323, 256, 128, 64, 288, 128, 0, 24341, 17466, 54), 845),
    (indefinite(368, 0, 49152, 131072, 32768, 16384, 147456, 1559, 3909, 228), 0),
    (indefinite(372, 3584, 2560, 2048, 3584, 2560, 512, 654, 155, 12615), 52),
)


def run_fallback(multipliers, binary):
    sc = slot_cycles(multipliers)
    messages = []
    expected = []
    for number, (sums, e) in enumerate(FALLBACK_WINDOWS):
        d = determinant(sums, e, multipliers)
        want = fallback_coefficients(sums)
        model = rfc_model.solve_window(sums, e, multipliers)
        if d > 0 or model != want:
            messages.append(f"fallback window {number}: D = {d}, model {model}, step 8 gives {want}")
        expected.append((number + 1,) + want)
    if messages:
        return 0, len(messages), messages, 0

    stim_path = BUILD / f"fallback_m{multipliers}.txt"
    out_path = BUILD / f"fallback_output_m{multipliers}.txt"
    with open(stim_path, "w") as f:
        for number, (sums, e) in enumerate(FALLBACK_WINDOWS):
            f.write(" ".join(["W", str(number + 1), str(e)] + [str(sums[t]) for t in TERMS]) + "\nG\n")
    subprocess.run([str(binary), str(sc), str(stim_path), str(out_path)], check=True)

    arrivals = []
    outputs = {}
    faults = []
    for line in open(out_path):
        fields = line.split()
        if fields[0] == "I":
            arrivals.append(int(fields[1]))
        elif fields[0] == "V":
            outputs[int(fields[1])] = tuple(int(v) for v in fields[2:])
        elif fields[0] == "F":
            faults.append(line.strip())
    passed = failed = 0
    for number, (arrival, want) in enumerate(zip(arrivals, expected)):
        got = outputs.pop(arrival + LATENCY_SLOTS * sc, None)
        if got == want:
            passed += 1
        else:
            failed += 1
            d = determinant(*FALLBACK_WINDOWS[number], multipliers)
            messages.append(f"fallback window {number} (D = {d}): got {got}, want {want}")
    messages += faults + [f"output at {cycle} with no window" for cycle in outputs]
    failed += len(faults) + len(outputs) + (len(arrivals) != len(expected))
    negative = sum(determinant(sums, e, multipliers) < 0 for sums, e in FALLBACK_WINDOWS)
    return passed, failed, messages, negative


# Build and run

def build(multipliers):
    obj = BUILD / f"obj_m{multipliers}"
    cmd = ["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "-O2", "--x-assign", "unique",
           "--x-initial", "unique", "-Wno-fatal", "--top-module", "rfc_solve",
           f"-GSOLVE_MULTIPLIERS={multipliers}", f"-GSLOT_CYCLES={slot_cycles(multipliers)}",
           "--Mdir", str(obj), "-o", "tb_solve"] + RTL + [CELL_MODEL, str(HERE / "tb_solve.cpp")]
    subprocess.run(cmd, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    return obj / "tb_solve"


def lint(multipliers):
    """Verilator -Wall and the elaboration by slang that the synthesis uses."""
    cmd = ["verilator", "--lint-only", "-Wall", "--top-module", "rfc_solve",
           f"-GSOLVE_MULTIPLIERS={multipliers}", f"-GSLOT_CYCLES={slot_cycles(multipliers)}"] + RTL + [CELL_MODEL]
    run = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True)
    warnings = [line for line in run.stderr.splitlines() if line.startswith(("%Warning", "%Error"))]
    # The package's limits are read by other units, not by this one.
    warnings = [w for w in warnings if not w.startswith("%Warning-UNUSEDPARAM: rtl/rfc_pkg.sv")
                and not w.startswith("%Error: Exiting due to")]
    script = (f"read_slang --top rfc_solve -G SOLVE_MULTIPLIERS={multipliers} "
              f"-G SLOT_CYCLES={slot_cycles(multipliers)} {' '.join(RTL)} {CELL_MODEL}; hierarchy -check -top rfc_solve")
    run = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if run.returncode:
        warnings += ["slang: " + line for line in (run.stdout + run.stderr).splitlines() if "error" in line.lower()][:10]
    return warnings


def stimulus(rng, count):
    """Slot commands: window indices, gaps and resets."""
    commands = []
    index = 0
    resets = 2
    while index < count:
        pick = rng.random()
        if pick < 0.22:
            commands.append(("G",))
        elif pick < 0.223 and resets:
            commands.append(("R", int(rng.integers(1, 12))))
            resets -= 1
        else:
            burst = int(rng.integers(1, 12))
            for _ in range(min(burst, count - index)):
                commands.append(("W", index))
                index += 1
    return commands


def run(multipliers, binary, scenes, synthetic_count, seed):
    rng = np.random.default_rng(seed + multipliers)
    sc = slot_cycles(multipliers)
    drawn = windows(rng, scenes)
    items = [(sums, regularization(rng)) for sums, _ in drawn]
    extra = synthetic(rng, synthetic_count)
    drawn += [(sums, "synthetic") for sums, _ in extra]
    items += extra
    order = rng.permutation(len(items))
    drawn = [drawn[i] for i in order]
    items = [items[i] for i in order]
    expected, coverage = expected_results(items, multipliers)
    tags = [int(rng.integers(0, 1 << 13)) for _ in items]

    BUILD.mkdir(parents=True, exist_ok=True)
    stim_path = BUILD / f"stimulus_m{multipliers}.txt"
    out_path = BUILD / f"output_m{multipliers}.txt"
    commands = stimulus(rng, len(items))
    with open(stim_path, "w") as f:
        for command in commands:
            if command[0] == "W":
                sums, e = items[command[1]]
                f.write(" ".join(["W", str(tags[command[1]]), str(e)] + [str(sums[t]) for t in TERMS]) + "\n")
            elif command[0] == "R":
                f.write(f"R {command[1]}\n")
            else:
                f.write("G\n")

    subprocess.run([str(binary), str(sc), str(stim_path), str(out_path)], check=True)

    # The harness reports arrivals (I) in stimulus order, outputs (V), faults (F).
    arrivals = []
    outputs = {}
    faults = []
    cycle = None
    order = [c for c in commands if c[0] in ("W", "R")]
    position = 0
    for line in open(out_path):
        fields = line.split()
        if fields[0] == "I":
            while order[position][0] == "R":
                position += 1
            arrivals.append((int(fields[1]), order[position][1]))
            position += 1
        elif fields[0] == "V":
            outputs[int(fields[1])] = tuple(int(v) for v in fields[2:])
        elif fields[0] == "F":
            faults.append(line.strip())
        elif fields[0] == "E":
            cycle = int(fields[1])
    resets = reset_cycles(commands, sc)

    passed = failed = 0
    seen = set()
    messages = []
    for arrival, index in arrivals:
        due = arrival + LATENCY_SLOTS * sc
        # a reset before the output register loads drops the window
        dropped = any(arrival <= r <= due - 1 for r in resets)
        if dropped:
            if due in outputs:
                failed += 1
                messages.append(f"window {index} at {arrival}: output after a reset")
            seen.add(due)
            continue
        want = (tags[index],) + tuple(expected[index])
        got = outputs.get(due)
        seen.add(due)
        if got == want:
            passed += 1
        else:
            failed += 1
            if len(messages) < 20:
                sums, e = items[index]
                messages.append(f"window {index} ({drawn[index][1]}, E={e}) at cycle {arrival}: "
                                f"got {got}, want {want}; sums {sums}")
    extra = [c for c in outputs if c not in seen]
    failed += len(extra) + len(faults)
    messages += [f"output at {c} with no window" for c in extra[:10]] + faults[:10]
    return passed, failed, messages, coverage, len(items), cycle


def reset_cycles(commands, sc):
    """Cycle of the first reset cycle of each R command (the harness's clock)."""
    cycle = 4  # the harness resets for four cycles first
    starts = []
    for command in commands:
        if command[0] == "R":
            starts.append(cycle)
            cycle += command[1]
        else:
            cycle += sc
    return starts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--multipliers", type=int, nargs="+", default=[5, 6, 7])
    parser.add_argument("--scenes", type=int, default=39, help="16 x 16 scenes, 256 windows each")
    parser.add_argument("--synthetic", type=int, default=3000, help="synthetic in-range window sums")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    total_passed = total_failed = 0
    faults = check_reciprocal()
    for fault in faults[:10]:
        print("reciprocal: " + fault)
    total_failed += len(faults)
    total_passed += len(faults) == 0
    for name, path in REPLACED.items():
        print(f"source {path} in place of {name}")

    try:
        passed, failed, messages = run_scale(args.seed)
    except OSError as error:
        passed, failed, messages = 0, 1, [f"could not run: {error}"]
    print(f"scaling: {passed} vectors matched, {failed} failed")
    for message in messages:
        print("  " + message)
    total_passed += passed
    total_failed += failed

    for multipliers in args.multipliers:
        try:
            warnings = lint(multipliers)
        except OSError as error:
            warnings = [f"could not run: {error}"]
        for w in warnings:
            print(f"SOLVE_MULTIPLIERS {multipliers} lint: {w}")
        total_failed += len(warnings)
        try:
            binary = build(multipliers)
        except subprocess.CalledProcessError as error:
            print(f"SOLVE_MULTIPLIERS {multipliers}: build failed, verilator exit {error.returncode}")
            total_failed += 1
            continue
        except OSError as error:
            print(f"SOLVE_MULTIPLIERS {multipliers}: build failed: {error}")
            total_failed += 1
            continue

        passed, failed, messages, coverage, count, cycles = run(multipliers, binary, args.scenes, args.synthetic,
                                                                args.seed)
        print(f"SOLVE_MULTIPLIERS {multipliers}: {count} windows in {cycles} cycles, {passed} matched, "
              f"{failed} failed; {coverage}")
        for message in messages:
            print("  " + message)
        total_passed += passed
        total_failed += failed

        passed, failed, messages, negative = run_fallback(multipliers, binary)
        print(f"SOLVE_MULTIPLIERS {multipliers} fallback: {len(FALLBACK_WINDOWS)} windows with D <= 0 "
              f"({negative} below 0), {passed} matched, {failed} failed")
        for message in messages:
            print("  " + message)
        total_passed += passed
        total_failed += failed
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
