#!/usr/bin/env python3
"""Causeway-TNR model self-check"""

import argparse
import sys
import time

import numpy as np

import tnr_model as model


def clamp(value, low, high):
    return max(low, min(high, value))


def shift(value, amount):
    return (value + (1 << (amount - 1))) >> amount


def sat(value):
    return clamp(value, -32768, 32767)


# Scalar model

def scalar_stripe(current, reference, words, tables, ref_rows, mv_count):
    """Plain loops over the arithmetic, one sample and one coefficient at a time."""
    height = len(current)
    T = model.DCT.tolist()
    W = model.WINDOW.tolist()
    rows = height // 4 - 1
    windowed = {}
    flagged = set()

    for by in range(rows):
        y = 4 * by
        for bx in range(65):
            x = 4 * bx + 4
            index = 65 * by + bx
            word = int(words[index])
            mx = (word & 0x3F) - (64 if word & 0x20 else 0)
            my = ((word >> 6) & 0x1F) - (32 if word & 0x400 else 0)
            mx, my = clamp(mx, -8, 8), clamp(my, -4, 4)
            needed = [clamp(y + my + i, 0, height - 1) for i in range(8)]
            underrun = index >= mv_count or max(needed) >= ref_rows

            def transform(block):
                Y = [[shift(sum(T[l][j] * (block[i][j] - 512) for j in range(8)), 6) for l in range(8)]
                     for i in range(8)]
                return [[sat(shift(sum(T[k][i] * Y[i][l] for i in range(8)), 13)) for l in range(8)]
                        for k in range(8)]

            cur_block = [[int(current[y + i][x + j]) for j in range(8)] for i in range(8)]
            ref_block = [[int(reference[needed[i]][clamp(x + mx + j, 0, 271)]) for j in range(8)]
                         for i in range(8)]
            C = transform(cur_block)
            R = C if underrun else transform(ref_block)
            total = sum(map(sum, cur_block))

            Z = [[0] * 8 for _ in range(8)]
            for k in range(8):
                for l in range(8):
                    # Take odd vertical frequencies from table 1, which lane 1 reads
                    entry = int(tables[k % 2][8 * k + l])
                    a, b = entry & 0xFFFF, entry >> 16
                    N = a + shift(b * total, 10)
                    D = C[k][l] - R[k][l]
                    D2 = D * D
                    if D == 0:
                        G = 0
                    else:
                        Q = min(D2 * 8192 // (D2 + N), 8191)
                        G = min((Q + 1) >> 1, 4095)
                    Z[k][l] = sat(R[k][l] + shift(G * D, 12))

            u = [[shift(sum(T[k][i] * Z[k][l] for k in range(8)), 8) for l in range(8)] for i in range(8)]
            e = [[shift(sum(T[l][j] * u[i][l] for l in range(8)), 9) for j in range(8)] for i in range(8)]
            for i in range(8):
                weight = W[i]
                if (by == 0 and i < 4) or (by == rows - 1 and i >= 4):
                    weight = 256
                for j in range(8):
                    windowed[(by, bx, i, j)] = sat(shift(e[i][j] * weight * W[j], 16))
            if underrun:
                flagged.add((by, bx))

    out = np.zeros((height, 256), dtype=np.int64)
    flags = np.zeros((height, 256), dtype=bool)
    for r in range(height):
        for c in range(8, 264):
            def horizontal(by):
                xa = 4 * (c // 4) - 4
                ia = r - 4 * by
                value = sat(windowed[(by, xa // 4 - 1, ia, c - xa)] + windowed[(by, xa // 4, ia, c - xa - 4)])
                flag = (by, xa // 4 - 1) in flagged or (by, xa // 4) in flagged
                return value, flag

            if 4 <= r < height - 4:
                y1 = 4 * (r // 4) - 4
                upper, upper_flag = horizontal(y1 // 4)
                lower, lower_flag = horizontal(y1 // 4 + 1)
                acc, flag = sat(upper + lower), upper_flag or lower_flag
            else:
                acc, flag = horizontal(0 if r < 4 else rows - 1)
            out[r][c - 8] = clamp(shift(acc, 4) + 512, 0, 1023)
            flags[r][c - 8] = flag
    return out, flags


# Float chain of the same tables

def float_stripe(current):
    height = current.shape[0]
    T = model.DCT.astype(float)
    blocks = model.gather_current(current).astype(float) - 512
    coefficients = T @ blocks @ T.T / (64 * 8192)
    samples = T.T @ coefficients @ T / (256 * 512)
    vertical = np.broadcast_to(model.WINDOW, (model.block_rows(height), 8)).astype(float).copy()
    vertical[0, :4] = 256
    vertical[-1, 4:] = 256
    windowed = samples * vertical[:, None, :, None] * model.WINDOW[None, None, None, :] / 65536
    return model.overlap_add(windowed, height) / 16 + 512


# Checks

def run(current, reference, words, table, ref_rows=None, mv_count=None):
    height = current.shape[0]
    ref_rows = height if ref_rows is None else ref_rows
    mv_count = model.block_count(height) if mv_count is None else mv_count
    underrun = model.underrun_blocks(height, words, ref_rows, mv_count)
    return model.process_stripe(current, reference, words, table, underrun)


def check_scalar(rng, inject):
    height = 16
    current = rng.integers(0, 1024, (height, 272))
    reference = np.clip(np.roll(current, (1, -3), axis=(0, 1)) + rng.integers(-40, 41, (height, 272)), 0, 1023)
    current[:, 120:140] = 0
    current[:, 140:150] = 1023
    mx = rng.integers(-128, 128, model.block_count(height))
    my = rng.integers(-64, 64, model.block_count(height))
    words = np.array([model.encode_vector(int(x), int(y)) for x, y in zip(mx, my)])
    a = rng.integers(0, 65536, (2, 64))
    b = rng.integers(0, 4096, (2, 64))
    a[:, ::5] = 0
    tables = (b << 16) | a
    ref_rows, mv_count = 10, 150

    expected, expected_flags = scalar_stripe(current, reference, words, tables, ref_rows, mv_count)
    if inject:
        current = current.copy()
        current[9, 77] ^= 0x40
    out, flags = run(current, reference, words, tables, ref_rows, mv_count)
    differ = np.count_nonzero(out != expected) + np.count_nonzero(flags != expected_flags)
    return differ == 0, f"{differ} of {2 * out.size} values differ from the scalar loops, {flags.sum()} flagged"


def check_flat(rng, inject):
    levels = [0, 1, 100, 511, 512, 513, 900, 1022, 1023]
    tables = {"N = 0": np.zeros(64, dtype=np.int64), "N huge": np.full(64, (4095 << 16) | 65535)}
    words = np.zeros(model.block_count(16), dtype=np.int64)
    returned = []
    passed = True
    for level in levels:
        frame = np.full((16, 272), level)
        if inject and level == 512:
            frame[6, 40] = 600
        for table in tables.values():
            out, flags = run(frame, np.full((16, 272), level), words, table)
            passed &= np.unique(out).size == 1 and not flags.any()
        returned.append(f"{level}->{out[0, 0]}")
    return passed, "levels " + " ".join(returned)


def check_identity(rng, inject):
    height = 20
    current = np.clip(512 + 200 * np.sin(np.arange(272) / 3.0)[None, :] + rng.normal(0, 60, (height, 272)), 0, 1023)
    current = np.rint(current).astype(np.int64)
    reference = current.copy()
    expected = float_stripe(current)
    if inject:
        current = current.copy()
        current[11, 200] ^= 0x80
    words = np.zeros(model.block_count(height), dtype=np.int64)
    table = np.full(64, (4095 << 16) | 65535)
    out, _ = run(current, reference, words, table)
    error = np.abs(out - np.clip(expected, 0, 1023)).max()
    drift = np.abs(out - current[:, 8:264]).max()
    return error <= 1 and drift <= 1, f"{error:.2f} LSB from the exact chain, {drift} LSB from the input"


def check_blend(rng, inject):
    C = np.array([1000, 4000, -9000, 30, 5, 0, 700])
    R = np.array([-1000, -4000, 9000, 30, 5, 0, 690])
    N = np.array([0, 256, 0, 0, 10**5, 0, 50])
    if inject:
        C = C.copy()
        C[3] += 1
    Z = model.blend(C, R, N)
    expected = np.array([1000, 3998, -8996, 30, 5, 0, 697])
    return np.array_equal(Z, expected), f"Z = {Z.tolist()}"


def check_packing(rng, inject):
    # Pack every source value with a mark and a number, and read it back
    wrong = 0
    for mx in range(-64, 64):
        for my in range(-32, 32):
            number = (mx + 3 * my) & 0xF
            word = model.encode_vector(mx, my, first=(mx + my) % 2 == 0, number=number)
            if inject and (mx, my) == (-40, 0):
                word = (word & ~0x3F) | (-40 & 0x3F)
            read_mx, read_my = (int(v) for v in model.decode_vectors(word))
            fields = (word >> 11) & 0xF, word >> 15
            if (read_mx, read_my) != (clamp(mx, -8, 8), clamp(my, -4, 4)) or fields != (number, (mx + my) % 2 == 0):
                wrong += 1

    # Check the field limits and the example of a horizontal -40
    examples = {(-40, 0): 0x0020, (-32, -16): 0x0420, (31, 15): 0x03DF, (100, 40): 0x03DF}
    for (mx, my), expected in examples.items():
        wrong += model.encode_vector(mx, my) != expected
    read = [int(model.decode_vectors(model.encode_vector(-40, 0))[0]), int(model.decode_vectors(-40 & 0x3F)[0])]
    return wrong == 0 and read == [-8, 8], f"{wrong} of 8196 words wrong, -40 reads {read[0]} (unsaturated {read[1]})"


def check_speed(rng, inject):
    height = 64
    current = rng.integers(0, 1024, (height, 272))
    reference = rng.integers(0, 1024, (height, 272))
    words = rng.integers(0, 1 << 15, model.block_count(height))
    table = rng.integers(0, 1 << 28, 64)
    start = time.perf_counter()
    run(current, reference, words, table)
    seconds = time.perf_counter() - start
    return seconds < 10, f"{height}-row stripe in {seconds:.2f} s"


CHECKS = [("scalar", check_scalar), ("flat", check_flat), ("identity", check_identity),
          ("blend", check_blend), ("packing", check_packing), ("speed", check_speed)]


def main():
    parser = argparse.ArgumentParser(description="Check the model against its own arithmetic.")
    parser.add_argument("--inject", action="store_true", help="corrupt one input of each check")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    failures = 0
    for name, check in CHECKS:
        passed, detail = check(np.random.default_rng(args.seed), args.inject)
        failures += not passed
        print(f"{name:9s} {'pass' if passed else 'FAIL'}  {detail}", flush=True)
    print("MODEL CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
