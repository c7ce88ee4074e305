#!/usr/bin/env python3
"""Rate of fault-free checks that mismatch, for each comparator shift."""

import argparse
import bisect
import itertools
import math
import multiprocessing
import operator
import random
import sys

import gemm_model as gm
from gemm_model import E4M3

BEATS = 64
SHIFTS = range(-8, 5)
CHUNK = 500

# E4M3 codes as integers in units of 2^-9, and their exponents
UNIT_VALUE = []
EXPONENT = []
for _code in range(256):
    _kind, _sign, _significand, _exponent = gm.decode_fp8(_code, E4M3)
    _value = _significand << (_exponent + 6) if _kind == gm.FINITE else 0
    UNIT_VALUE.append(-_value if _sign else _value)
    EXPONENT.append(_exponent if _value else None)
TOP = [-99 if e is None else e for e in EXPONENT]


def _normal_cdf(x):
    return 0.5 * math.erfc(-x / math.sqrt(2.0))


def _code_table():
    """Signed E4M3 codes in value order and the N(0, 1) probability below each
    rounding boundary, so a uniform draw picks a code by inverse transform."""
    positive = gm.POSITIVE_CODES[E4M3]
    midpoints = gm.MIDPOINTS[E4M3]
    codes = [code | 128 for code in reversed(positive[1:])] + list(positive)
    boundaries = [-m for m in reversed(midpoints)] + list(midpoints)
    return codes, [_normal_cdf(b) for b in boundaries]


CODES, CUMULATIVE = _code_table()


def gaussian_codes(rng, count):
    uniform = rng.random
    return [CODES[bisect.bisect_right(CUMULATIVE, uniform())] for _ in range(count)]


def draw(rng):
    """One microbatch: rows[i][k] and cols[j][k] as E4M3 codes."""
    rows = [gaussian_codes(rng, BEATS) for _ in range(gm.SIZE)]
    cols = [gaussian_codes(rng, BEATS) for _ in range(gm.SIZE)]
    return rows, cols


def round24(value):
    magnitude = abs(value)
    if magnitude < 1 << 24:
        return value
    drop = magnitude.bit_length() - 24
    kept = magnitude >> drop
    rest = magnitude & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    kept <<= drop
    return -kept if value < 0 else kept


def fast_sums(rows, cols):
    """Actual and expected sums from exact integer entries, or None where the
    shortcut does not hold (a product truncated, or an entry that needs rounding)."""
    # Every product is a multiple of 2^-18, and the window keeps down to
    # 2^(emax - 22), so nothing is truncated while emax is at most 4.
    row_top = max(max(map(TOP.__getitem__, row)) for row in rows)
    col_top = max(max(map(TOP.__getitem__, col)) for col in cols)
    if row_top + col_top > 4:
        return None

    row_values = [[UNIT_VALUE[code] for code in row] for row in rows]
    col_values = [[UNIT_VALUE[code] for code in col] for col in cols]
    row_norms = [sum(map(operator.mul, row, row)) for row in row_values]
    col_norms = [sum(map(operator.mul, col, col)) for col in col_values]

    # Entries stay exact while every partial sum is below 2^24 units of 2^-18.
    # Cauchy-Schwarz settles most pairs, and the rest get their running sums.
    limit = 1 << 24
    entries = [[0] * gm.SIZE for _ in range(gm.SIZE)]
    for i, row in enumerate(row_values):
        for j, col in enumerate(col_values):
            if row_norms[i] * col_norms[j] >= limit * limit:
                if max(map(abs, itertools.accumulate(map(operator.mul, row, col)))) >= limit:
                    return None
            entries[i][j] = sum(map(operator.mul, row, col))

    actual = []
    for j in range(gm.SIZE):
        chain = 0
        for r in range(0, gm.SIZE, 4):
            e = [entries[r + n][j] for n in range(4)]
            local = round24(round24(e[0] + e[1]) + round24(e[2] + e[3]))
            chain = round24(chain + local)
        actual.append(chain)

    # checksum lanes, with the window applied to products in units of 2^-18
    checksums = [round_bf16(sum(column)) for column in zip(*row_values)]
    checksum_exponents = [c.bit_length() - 10 if c else None for c in map(abs, checksums)]
    expected = []
    for col, col_codes in zip(col_values, cols):
        total = 0
        for g in range(0, BEATS, 8):
            products = []
            emax = None
            for k in range(g, g + 8):
                value = checksums[k] * col[k]
                if value:
                    exponent = checksum_exponents[k] + EXPONENT[col_codes[k]]
                    emax = exponent if emax is None or exponent > emax else emax
                    products.append(value)
            if emax is not None and emax > 4:
                drop = emax - 4
                dot = sum(v >> drop if v > 0 else -(-v >> drop) for v in products) << drop
            else:
                dot = sum(products)
            total = round24(total + dot)
        expected.append(total)
    return [to_fp32(value) for value in actual], [to_fp32(value) for value in expected]


def round_bf16(value):
    magnitude = abs(value)
    if magnitude < 1 << 8:
        return value
    drop = magnitude.bit_length() - 8
    kept = magnitude >> drop
    rest = magnitude & ((1 << drop) - 1)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    kept <<= drop
    return -kept if value < 0 else kept


def to_fp32(value):
    return gm.round_fp32(int(value < 0), abs(value), -18) if value else 0


def model_sums(rows, cols):
    block = gm.GemmBlock()
    for k in range(BEATS):
        row_codes = [row[k] for row in rows]
        col_codes = [col[k] for col in cols]
        data = gm.operand_beat(row_codes, col_codes, gm.row_checksum(row_codes, E4M3))
        block.offer(gm.KIND_OPERAND, int(k == BEATS - 1), data)
    return block.log[-1]["actual"], block.log[-1]["expected"]


def check_shift(actual, expected):
    """Largest shift at which the check mismatches, or None."""
    worst = None
    for a, x in zip(actual, expected):
        shift = gm.mismatch_shift(a, x)
        if shift is not None and (worst is None or shift > worst):
            worst = shift
    return worst


def run_chunk(arguments):
    seed, chunk, trials, verify = arguments
    rng = random.Random(seed * 100003 + chunk)
    histogram = {}
    fallbacks = 0
    for trial in range(trials):
        rows, cols = draw(rng)
        sums = fast_sums(rows, cols)
        if sums is None or trial < verify:
            reference = model_sums(rows, cols)
            if sums is not None and sums != reference:
                raise AssertionError("shortcut differs from the model, seed %d chunk %d trial %d"
                                     % (seed, chunk, trial))
            if sums is None:
                fallbacks += 1
            sums = reference
        worst = check_shift(*sums)
        histogram[worst] = histogram.get(worst, 0) + 1
    return histogram, fallbacks


def percent(rate):
    value = 100.0 * rate
    if value >= 10:
        return "%.1f%%" % value
    if value >= 1:
        return "%.2f%%" % value
    return "%.2g%%" % value


def interval(count, trials):
    """Wilson score interval at 95%."""
    z = 1.96
    rate = count / trials
    centre = (rate + z * z / (2 * trials)) / (1 + z * z / trials)
    half = z * math.sqrt(rate * (1 - rate) / trials + z * z / (4 * trials * trials)) / (1 + z * z / trials)
    return max(centre - half, 0.0), centre + half


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=50000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--verify", type=int, default=1, help="trials of each chunk also run through the full model")
    options = parser.parse_args()

    chunks = [(options.seed, n, min(CHUNK, options.trials - n * CHUNK), options.verify)
              for n in range((options.trials + CHUNK - 1) // CHUNK)]
    histogram = {}
    fallbacks = 0
    with multiprocessing.Pool(options.threads) as pool:
        for part, part_fallbacks in pool.imap_unordered(run_chunk, chunks):
            fallbacks += part_fallbacks
            for worst, count in part.items():
                histogram[worst] = histogram.get(worst, 0) + count

    trials = sum(histogram.values())
    print("%d microbatches of %d beats, fault-free, each the first check after a clear" % (trials, BEATS))
    print("rows and columns independent N(0, 1) rounded to E4M3 (nearest even), seed %d" % options.seed)
    print("%d trials also run through the full model, %d only through it"
          % (options.verify * len(chunks), fallbacks))
    print()
    print("shift  mismatching checks    rate  95% interval")
    for shift in SHIFTS:
        count = sum(n for worst, n in histogram.items() if worst is not None and worst >= shift)
        low, high = interval(count, trials)
        print("%5d  %18d  %6s  %s to %s" % (shift, count, percent(count / trials),
                                             percent(low), percent(high)))
    print()
    print("From shift 2 up no finite pair can mismatch, since |a - x| < 2^(e - 125).")
    return 0


if __name__ == "__main__":
    sys.exit(main())
