#!/usr/bin/env python3
"""Writes the stimulus and expected values of the back-end unit benches from the model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rfc_model  # noqa: E402

SET_FIFO_DEPTH = 16


def signed16(value):
    return value & 0xFFFF


def pack_coefficients(values):
    word = 0
    for value in values:
        word = (word << 16) | signed16(value)
    return word


def pack_color(color):
    return (color[0] << 16) | (color[1] << 8) | color[2]


# Normalizer

def color_sum(rng, count):
    choice = rng.random()
    if choice < 0.05:
        return rng.randrange(1 << 17)
    if choice < 0.10:
        return 510 * max(count, 1)
    return rng.randint(0, 510 * max(count, 1))


def normalizer_vectors(rng, windows):
    lines = []
    for _ in range(windows):
        choice = rng.random()
        if choice < 0.3:
            count = 0
        elif choice < 0.4:
            count = 81
        elif choice < 0.5:
            count = rng.randint(1, 3)
        else:
            count = rng.randint(1, 81)
        fr, fg, fb = (color_sum(rng, count) for _ in range(3))
        r, g, b = (color_sum(rng, 81) for _ in range(3))
        expected = rfc_model.normalize_background(count, fr, fg, fb, r, g, b)
        gap = 0 if rng.random() < 0.6 else rng.randint(1, 3)
        lines.append(f"{gap:x} {count:x} {fr:x} {fg:x} {fb:x} {r:x} {g:x} {b:x} {pack_color(expected):06x}")
    return lines


# Upsampler

def coefficient(rng, style):
    if style == "full":
        return rng.randint(-32768, 32767)
    if style == "edge":
        return rng.choice((-32768, -32767, 32767, 32766, rng.randint(32700, 32767), rng.randint(-32768, -32700)))
    return rng.randint(-4096, 4096)


def stripe_coefficients(rng, width, height):
    style = rng.choice(("full", "small", "small", "edge"))
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            row.append(tuple(coefficient(rng, style) for _ in range(4)))
        rows.append(row)
    # A block at full scale reaches the saturated averages.
    if rng.random() < 0.5:
        y0, x0 = rng.randrange(height - 3), rng.randrange(width - 3)
        value = rng.choice((32767, -32768))
        for y in range(y0, y0 + 3):
            for x in range(x0, x0 + 3):
                rows[y][x] = (value,) * 4
    return rows


def tag_word(col, first_row, last_row, last_col, closes_previous, flush):
    return (flush << 12) | (first_row << 11) | (last_row << 10) | (last_col << 9) | (closes_previous << 8) | col


def upsampler_vectors(rng, views, stripes, reset_after):
    """Token lines: kind gap idle blur view tag coefficients background.

    kind 0 is a token, 1 stops after the tokens so far, lets them drain and
    resets the unit while random tokens are in flight.
    """
    tokens = []
    sets = []
    plan = []
    stats = {"limits": 0, "overlaps": 0, "drains": 0, "widest": 0}
    for index in range(stripes):
        width = rng.choice((16, 17, 24, 33, rng.randint(16, 64))) if index != 1 else 256
        height = rng.randint(16, 20)
        plan.append((width, height, rng.randint(0, 256)))

    previous = None
    for index, (width, height, blur) in enumerate(plan):
        view = views.randrange(4)
        cut = index == reset_after
        # Stripes overlap only without a settings update, so with the same size, blur and view.
        overlap = previous is not None and not previous["cut"] and index != 1 and (index % 2 == 0 or rng.random() < 0.3)
        if overlap:
            width, height, blur, view = previous["width"], previous["height"], previous["blur"], previous["view"]
        coefficients = stripe_coefficients(rng, width, height)
        backgrounds = [[(rng.randrange(256), rng.randrange(256), rng.randrange(256)) for _ in range(width)]
                       for _ in range(height)]
        if not overlap and previous is not None and not previous["cut"]:
            # Drain: flush tokens close the previous stripe.
            stats["drains"] += 1
            for x in range(previous["width"]):
                tag = tag_word(x, rng.randrange(2), 0, int(x == previous["width"] - 1), 1, 1)
                tokens.append((0, gap(rng), 0, previous["blur"], previous["view"], tag, rng.getrandbits(64),
                               rng.getrandbits(24)))
            sets += previous["sets"][-previous["width"]:]
        rows = rng.randint(5, height - 3) if cut else height
        for y in range(rows):
            for x in range(width):
                idle = int(x == 0 and y == 0 and not overlap)
                tag = tag_word(x, int(y == 0), int(y == height - 1), int(x == width - 1), int(y == 0 and overlap), 0)
                tokens.append((0, gap(rng), idle, blur, view, tag, pack_coefficients(coefficients[y][x]),
                               pack_color(backgrounds[y][x])))
            if y == 0 and overlap:
                sets += previous["sets"][-previous["width"]:]
        averaged = rfc_model.average_coefficients(coefficients)
        stats["limits"] += sum(1 for row in averaged for values in row if 32767 in values or -32768 in values)
        stats["overlaps"] += int(overlap)
        stats["widest"] = max(stats["widest"], width)
        stripe_sets = [(averaged[y][x], backgrounds[y][x], blur, view)
                       for y in range(height) for x in range(width)]
        if cut:
            sets += stripe_sets[:(rows - 1) * width]
            tokens.append((1, 0, 0, blur, view, 0, 0, 0))
            previous = {"cut": True}
        else:
            sets += stripe_sets[:(height - 1) * width]
            previous = {"cut": False, "width": width, "height": height, "blur": blur, "view": view, "sets": stripe_sets}

    # Final drain
    for x in range(previous["width"]):
        tag = tag_word(x, 0, 0, int(x == previous["width"] - 1), 1, 1)
        tokens.append((0, gap(rng), 0, previous["blur"], previous["view"], tag, rng.getrandbits(64),
                       rng.getrandbits(24)))
    sets += previous["sets"][-previous["width"]:]
    stats["drains"] += 1

    token_lines = [f"{kind:x} {g:x} {idle:x} {blur:x} {view:x} {tag:x} {coef:016x} {color:06x}"
                   for kind, g, idle, blur, view, tag, coef, color in tokens]
    set_lines = [f"{pack_coefficients(c):016x} {pack_color(color):06x} {blur:x} {view:x}" for c, color, blur, view in sets]
    print(f"upsampler: {len(tokens)} tokens, {len(sets)} sets, {stats['overlaps']} overlapping stripes, "
          f"{stats['drains']} drains, widest {stats['widest']}, {stats['limits']} sets with an average at a limit")
    return token_lines, set_lines


def gap(rng):
    return 0 if rng.random() < 0.8 else rng.randint(1, 2)


# Compositor

def random_set(rng):
    style = rng.random()
    if style < 0.6:
        a = tuple(rng.randint(-1500, 1500) for _ in range(3))
        b = rng.randint(-256, 512)
    elif style < 0.8:
        a = tuple(rng.randint(-32768, 32767) for _ in range(3))
        b = rng.randint(-32768, 32767)
    else:
        a = tuple(rng.choice((-32768, 32767, 0, 1, -1)) for _ in range(3))
        b = rng.choice((-32768, 32767, 0, 256, 255, 257))
    background = (rng.randrange(256), rng.randrange(256), rng.randrange(256))
    blur = rng.choice((0, 256, 255, 1, rng.randint(0, 256), rng.randint(0, 256)))
    return (a + (b,), background, blur)


def view_word(coefficient_set, pixel, view):
    """The result word by the table of views, with the matte byte of the composite."""
    composite = rfc_model.composite(coefficient_set, pixel)
    matte = composite >> 24
    if view == rfc_model.VIEW_PIXEL:
        return matte << 24 | pixel & 0xFFFFFF
    if view == rfc_model.VIEW_BACKGROUND:
        return matte << 24 | pack_color(coefficient_set[1])
    if view == rfc_model.VIEW_MATTE:
        return matte * 0x01010101
    return composite


def compositor_vectors(rng, views, sets):
    set_lines = []
    pixel_lines = []
    counts = [0] * 4
    for _ in range(sets):
        coefficient_set = random_set(rng)
        coefficients, background, blur = coefficient_set
        view = views.choice((0, 0, 1, 2, 3))
        counts[view] += 1
        set_lines.append(f"{pack_coefficients(coefficients):016x} {pack_color(background):06x} {blur:x} {view:x}")
        for _ in range(4):
            pixel = rng.getrandbits(32)
            expected = rfc_model.composite(coefficient_set, pixel, view)
            if expected != view_word(coefficient_set, pixel, view):
                sys.exit(f"model gives {expected:08x} in view {view} for pixel {pixel:08x}, "
                         f"the table {view_word(coefficient_set, pixel, view):08x}")
            pixel_lines.append(f"{pixel:08x} {expected:08x}")
    print(f"compositor: {sets} sets, by view {counts}")
    return set_lines, pixel_lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write(f"{len(lines)}\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    # Views come from a generator of their own, so the other draws stay those of release 1.1
    views = random.Random(args.seed + 1_000_003)
    os.makedirs(args.out, exist_ok=True)

    write(os.path.join(args.out, "normalizer.txt"), normalizer_vectors(rng, 3000))

    token_lines, set_lines = upsampler_vectors(rng, views, stripes=10, reset_after=5)
    write(os.path.join(args.out, "upsampler_tokens.txt"), token_lines)
    write(os.path.join(args.out, "upsampler_sets.txt"), set_lines)

    set_lines, pixel_lines = compositor_vectors(rng, views, 3000)
    write(os.path.join(args.out, "compositor_sets.txt"), set_lines)
    write(os.path.join(args.out, "compositor_pixels.txt"), pixel_lines)


if __name__ == "__main__":
    main()
