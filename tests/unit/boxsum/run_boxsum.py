#!/usr/bin/env python3
"""Unit test of rfc_reducer and rfc_boxsum against the bit-true model.

Builds the bench with Verilator in $BUILD/unit_boxsum (build/unit_boxsum by
default), runs every case, and compares each window and flush token with the
model's window sums. Each file of UNIT_RTL takes the place of the rtl/ file of
its name, and THREADS bounds the jobs.
"""

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import random
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import rfc_model  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "unit_boxsum"
THREADS = max(1, int(os.environ.get("THREADS", "2")))

SOURCES = [
    "rtl/rfc_pkg.sv",
    "rtl/rfc_clock_gate.sv",
    "tests/unit/top/ICGx1_ASAP7_75t_L.v",
    "rtl/rfc_reducer_skid.sv",
    "rtl/rfc_reducer_prefetch.sv",
    "rtl/rfc_reducer.sv",
    "rtl/rfc_boxsum_terms.sv",
    "rtl/rfc_boxsum_history.sv",
    "rtl/rfc_boxsum_column.sv",
    "rtl/rfc_boxsum_window.sv",
    "rtl/rfc_boxsum.sv",
    "tests/unit/boxsum/tb_memory.sv",
    "tests/unit/boxsum/tb_boxsum.sv",
]

# Token fields after the cycle and the tag, in the bench's order
SUM_KEYS = ("r", "g", "b", "p", "rr", "rg", "rb", "gg", "gb", "bb", "rp", "gp", "bp", "f", "fr", "fg", "fb")

COVER_KEYS = ("cover_overlap", "cover_flush_fill", "cover_flush_tail", "cover_credit_wait", "cover_pixel_wait",
              "cover_dropped", "cover_start_wait")

def drain_gap(width):
    """A gap after which the next start finds the padding pass already due.

    The pass of the last row ends at most 8 W cycles after the last guide
    pixel when set_taken does not stall."""
    return 8 * (width // 2) + 200


class Stripe:
    def __init__(self, width, height, pattern, gap=0, junk=0):
        self.width, self.height, self.pattern, self.gap, self.junk = width, height, pattern, gap, junk


class Case:
    def __init__(self, name, stripes, slot_cycles=8, gap_percent=0, stall_percent=0, check_rate=False, seed=1):
        self.name, self.stripes, self.slot_cycles = name, stripes, slot_cycles
        self.gap_percent, self.stall_percent, self.check_rate, self.seed = gap_percent, stall_percent, check_rate, seed


def stripe_pixels(stripe, rng):
    count = stripe.width * stripe.height
    if stripe.pattern == "background":
        words = np.full(count, 0x00FFFFFF, dtype=np.int64)
    elif stripe.pattern == "foreground":
        words = np.full(count, 0x02FFFFFF, dtype=np.int64)
    else:
        colors = rng.integers(0, 1 << 24, count, dtype=np.int64)
        if stripe.pattern == "blocks":
            # trimap in blocks of 16 x 16, so windows of pure background and foreground occur
            ys, xs = np.divmod(np.arange(count), stripe.width)
            block = rng.integers(0, 4, ((stripe.height + 15) // 16, (stripe.width + 15) // 16))
            trimap = block[ys // 16, xs // 16].astype(np.int64)
            colors = np.where(trimap == 0, colors | 0xF0F0F0, colors)
        else:
            trimap = rng.integers(0, 4, count, dtype=np.int64)
        words = colors | (trimap << 24)
    # ignored bits 30:26 and a stray start bit on later words
    words |= rng.integers(0, 32, count, dtype=np.int64) << 26
    words |= rng.integers(0, 2, count, dtype=np.int64) << 31
    words[0] |= 1 << 31
    return words


def expected_arrays(words, stripe):
    lowres = rfc_model.reduce_stripe([int(w) for w in words], stripe.width, stripe.height)
    arrays = rfc_model.window_sum_arrays(lowres)
    if stripe.width * stripe.height <= 4096:
        # the small stripes also go through the model's per-window interface
        listed = rfc_model.window_sums(lowres)
        for key in SUM_KEYS:
            assert [[window[key] for window in row] for row in listed] == arrays[key].tolist()
    return np.stack([arrays[key].reshape(-1) for key in SUM_KEYS], axis=1)


def sources():
    replacements = {f"rtl/{pathlib.Path(name).name}": pathlib.Path(name).resolve()
                    for name in os.environ.get("UNIT_RTL", "").split()}
    chosen = []
    for source in SOURCES:
        if source in replacements:
            print(f"source {replacements[source]} in place of {source}")
        chosen.append(replacements.get(source, ROOT / source))
    return chosen


def build(slot_cycles):
    folder = BUILD / f"slot{slot_cycles}"
    binary = folder / "tb_boxsum"
    stamp = folder / "sources.sha256"

    if shutil.which("verilator") is None:
        raise RuntimeError("verilator is not installed")

    # A binary is reused only when it was built from the same files with the same contents
    files = sources()
    digest = hashlib.sha256()
    for source in files:
        digest.update(str(source).encode() + b"\0" + source.read_bytes())
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-O2", "-Wno-fatal", "-Wno-TIMESCALEMOD",
               "--top-module", "tb_boxsum", f"-GSLOT_CYCLES={slot_cycles}", "--Mdir", str(folder),
               "-o", "tb_boxsum"] + [str(source) for source in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError("verilator failed:\n" + result.stdout[-4000:] + result.stderr[-4000:])
    stamp.write_text(digest.hexdigest())
    return binary


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(case.seed)
    expected = []
    with open(folder / "stripes.txt", "w") as stripes, open(folder / "guide.hex", "w") as guide:
        stripes.write(f"{len(case.stripes)}\n")
        for stripe in case.stripes:
            stripes.write(f"{stripe.width} {stripe.height} {stripe.gap} {stripe.junk}\n")
            words = stripe_pixels(stripe, rng)
            guide.write("\n".join(f"{int(w):08x}" for w in words) + "\n")
            expected.append(expected_arrays(words, stripe))
    return expected


def check_tokens(case, expected, tokens):
    """Return a list of problems; tokens is an array of rows as the bench wrote them."""
    problems = []
    position = 0
    closing = False
    for index, stripe in enumerate(case.stripes):
        width, height = stripe.width // 2, stripe.height // 2
        count = width * height
        block = tokens[position:position + count]
        if len(block) != count:
            return problems + [f"stripe {index}: {len(block)} tokens for {count} windows"]
        y, x = np.divmod(np.arange(count), width)
        tag = block[:, 1:7]
        want = np.stack([x, np.zeros(count), y == 0, y == height - 1, x == width - 1,
                         (y == 0) & closing], axis=1).astype(np.int64)
        bad = np.nonzero((tag != want).any(axis=1))[0]
        if len(bad):
            first = bad[0]
            problems.append(f"stripe {index}: tag of window ({y[first]}, {x[first]}) is {tag[first].tolist()},"
                            f" expected {want[first].tolist()}")
        bad = np.nonzero((block[:, 7:] != expected[index]).any(axis=1))[0]
        if len(bad):
            first = bad[0]
            keys = [key for key, got, ref in zip(SUM_KEYS, block[first, 7:], expected[index][first]) if got != ref]
            problems.append(f"stripe {index}: {len(bad)} windows differ, first ({y[first]}, {x[first]}) in {keys}:"
                            f" {block[first, 7:].tolist()} against {expected[index][first].tolist()}")
        position += count

        # flush tokens after a stripe that drained alone
        drained = position < len(tokens) and tokens[position, 2] == 1
        if drained:
            flush = tokens[position:position + width]
            want = np.stack([np.arange(width), np.ones(width), np.zeros(width), np.zeros(width),
                             np.arange(width) == width - 1, np.ones(width)], axis=1).astype(np.int64)
            if len(flush) != width or (flush[:, 1:7] != want[:len(flush)]).any():
                problems.append(f"stripe {index}: bad flush tokens")
            position += width
        closing = not drained
        last = index == len(case.stripes) - 1
        if last and not drained:
            problems.append(f"stripe {index}: the last stripe has no flush tokens")
        if not last:
            following = case.stripes[index + 1]
            same = (following.width, following.height) == (stripe.width, stripe.height)
            if not same or (following.gap >= drain_gap(stripe.width) and case.stall_percent == 0):
                if not drained:
                    problems.append(f"stripe {index}: overlapped although the next stripe came late or changed size")
            elif following.gap == 0 and following.junk == 0 and case.gap_percent == 0 and case.stall_percent == 0:
                if drained:
                    problems.append(f"stripe {index}: drained although the next stripe followed at once")
    if position != len(tokens):
        problems.append(f"{len(tokens) - position} tokens after the last stripe")
    return problems


def run_case(case, binary):
    folder = BUILD / "cases" / case.name
    if folder.exists():
        shutil.rmtree(folder)
    expected = write_case(case, folder)
    command = [str(binary), f"+dir={folder}", f"+seed={case.seed}", f"+gap_percent={case.gap_percent}",
               f"+stall_percent={case.stall_percent}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    summary_path = folder / "summary.txt"
    if result.returncode != 0 or not summary_path.exists():
        return [f"simulation failed (exit {result.returncode}): {(result.stdout + result.stderr)[-800:]}"], None
    summary = {}
    access = []
    for line in summary_path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "access":
            access.append([int(value) for value in fields[1:]])
        elif len(fields) == 2:
            summary[fields[0]] = int(fields[1])
        else:
            return [f"unparsed summary line: {line}"], None
    problems = []
    for key in ("cycles", "accepted", "intervals", "intervals_off", "tokens", "sets", "errors"):
        if key not in summary:
            problems.append(f"summary has no {key}")
    if problems:
        return problems, None
    if summary["errors"]:
        problems.append(f"{summary['errors']} bench errors: "
                        + " | ".join(line for line in result.stdout.splitlines() if "ERROR" in line)[:800])
    text = (folder / "tokens.txt").read_text().split()
    tokens = np.array(text, dtype=np.int64).reshape(-1, 7 + len(SUM_KEYS)) if text else np.zeros((0, 24), np.int64)
    problems += check_tokens(case, expected, tokens)
    if case.check_rate:
        if summary["intervals"] == 0 or summary["intervals_off"] != 0:
            problems.append(f"guide port: {summary['intervals_off']} of {summary['intervals']} intervals not 2 cycles")
    summary["access"] = access
    return problems, summary


def cases(quick):
    rng = random.Random(20240611)
    run = []

    # Limits of the stripe size, each stripe a new size, so each drains alone
    limits = [Stripe(32, 32, "random"), Stripe(512, 32, "blocks"), Stripe(32, 4094, "random"),
              Stripe(32, 32, "background"), Stripe(512, 34, "foreground")]
    if not quick:
        limits.append(Stripe(512, 4094, "blocks"))
    run.append(Case("limits", limits))

    # Back-to-back stripes at full rate: every stripe overlaps, two cycles a pixel
    run.append(Case("overlap_small", [Stripe(32, 32, "random", junk=0) for _ in range(4)], check_rate=True))
    run.append(Case("overlap_wide", [Stripe(512, 40, p) for p in ("random", "blocks", "random")], check_rate=True))
    run.append(Case("overlap_mixed", [Stripe(96, 64, "blocks"), Stripe(96, 64, "random"), Stripe(96, 64, "blocks"),
                                      Stripe(200, 48, "random"), Stripe(200, 48, "random")], check_rate=False))

    # Stripes with gaps: the drain alone, with the next stripe arriving during
    # the drain or after it, and junk words before a start
    run.append(Case("gaps", [Stripe(64, 36, "random"), Stripe(64, 36, "blocks", gap=2000),
                             Stripe(64, 36, "random", gap=drain_gap(64), junk=3), Stripe(64, 36, "random", gap=30000),
                             Stripe(64, 36, "random", gap=0, junk=1), Stripe(64, 36, "blocks", gap=700)]))

    # Random sizes, holes in the guide stream and stalls of set_taken
    for seed in range(1, 3 if quick else 7):
        stripes = []
        for _ in range(rng.randint(3, 6)):
            if stripes and rng.random() < 0.4:
                width, height = stripes[-1].width, stripes[-1].height
            else:
                width, height = 2 * rng.randint(16, 256), 2 * rng.randint(16, 120)
            gap = rng.choice([0, 0, rng.randint(1, 100), rng.randint(100, 3000)])
            stripes.append(Stripe(width, height, rng.choice(["random", "blocks"]), gap=gap, junk=rng.randint(0, 2)))
        run.append(Case(f"random{seed}", stripes, gap_percent=rng.choice([5, 20, 50]),
                        stall_percent=rng.choice([30, 70, 93, 97]), seed=seed))

    # A slow compositor: the box-sum waits for promised sets to be taken
    run.append(Case("stalls", [Stripe(48, 40, "random"), Stripe(48, 40, "blocks"), Stripe(80, 32, "random")],
                    stall_percent=94, seed=7))

    # Nine-cycle slots
    run.append(Case("slot9_overlap", [Stripe(64, 34, "random") for _ in range(3)], slot_cycles=9))
    run.append(Case("slot9_random", [Stripe(2 * rng.randint(16, 256), 2 * rng.randint(16, 60), "blocks",
                                            gap=rng.choice([0, 5000])) for _ in range(4)],
                    slot_cycles=9, gap_percent=20, stall_percent=60, seed=99))
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--quick", action="store_true", help="smaller set of cases")
    parser.add_argument("--only", help="run the cases whose names contain this text")
    arguments = parser.parse_args()

    selected = [case for case in cases(arguments.quick) if not arguments.only or arguments.only in case.name]
    if not selected:
        print("no case selected")
        return 1
    try:
        binaries = {slot: build(slot) for slot in sorted({case.slot_cycles for case in selected})}
    except (OSError, RuntimeError) as error:
        print(f"FAIL build: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    coverage = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = [(case, pool.submit(run_case, case, binaries[case.slot_cycles])) for case in selected]
        for case, future in futures:
            try:
                problems, summary = future.result()
            except Exception as error:  # a crashed case is a failed case
                problems, summary = [f"{type(error).__name__}: {error}"], None
            if problems:
                failed += 1
                print(f"FAIL {case.name}")
                for problem in problems[:6]:
                    print(f"     {problem}")
            else:
                passed += 1
                for key, value in summary.items():
                    if key.startswith("cover_"):
                        coverage[key] = coverage.get(key, 0) + value
                rate = f", {summary['intervals_off']} of {summary['intervals']} intervals off" if case.check_rate else ""
                if case.check_rate:
                    rate += f", u_pair_mem to box-sum {summary['wait_min']} to {summary['wait_max']} cycles"
                print(f"PASS {case.name}: {summary['tokens']} tokens, {summary['cycles']} cycles{rate}")
                if case.check_rate:
                    write_access_table(case, summary)
    if not arguments.only:
        # every path of the sequencer must have been taken somewhere
        for key in COVER_KEYS:
            if coverage.get(key, 0) == 0:
                failed += 1
                print(f"FAIL coverage: {key[6:]} never happened")
        print("coverage: " + ", ".join(f"{key[6:]} {coverage.get(key, 0)}" for key in COVER_KEYS))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def write_access_table(case, summary):
    names = ("u_pair_mem", "u_history_lo", "u_history_hi", "u_colsum_lo", "u_colsum_hi", "u_colsum_ext")
    lines = ["phase " + " ".join(f"{name:>14}" for name in names)]
    for phase in range(case.slot_cycles):
        cells = []
        for memory in range(len(names)):
            row = next(r for r in summary["access"] if r[0] == memory and r[1] == phase)
            cells.append(f"{row[2]}/{row[3]} {row[4]}/{row[5]}")
        lines.append(f"{phase:5d} " + " ".join(f"{cell:>14}" for cell in cells))
    (BUILD / "cases" / case.name / "access.txt").write_text(
        "reads/writes in even rows, reads/writes in odd rows, ordinary passes only\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
