#!/usr/bin/env python3
"""Causeway-TNR reference model"""

import argparse
import pathlib
import sys

import numpy as np

STRIPE_WIDTH = 272
OUTPUT_WIDTH = 256
OUTPUT_OFFSET = 8
BLOCKS_PER_ROW = 65
BEATS_PER_ROW = 46
MX_LIMIT = 8
MY_LIMIT = 4

DCT = np.array([
    [362, 362, 362, 362, 362, 362, 362, 362],
    [502, 426, 284, 100, -100, -284, -426, -502],
    [473, 196, -196, -473, -473, -196, 196, 473],
    [426, -100, -502, -284, 284, 502, 100, -426],
    [362, -362, -362, 362, 362, -362, -362, 362],
    [284, -502, 100, 426, -426, -100, 502, -284],
    [196, -473, 473, -196, -196, 473, -473, 196],
    [100, -284, 426, -502, 502, -426, 284, -100],
], dtype=np.int64)

WINDOW = np.array([10, 79, 177, 246, 246, 177, 79, 10], dtype=np.int64)


def sat16(value):
    return np.clip(value, -32768, 32767)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def block_rows(height):
    return height // 4 - 1


def block_count(height):
    return BLOCKS_PER_ROW * block_rows(height)


# Vectors

MX_FIELD = 32
MY_FIELD = 16


def decode_vectors(words):
    words = np.asarray(words, dtype=np.int64)
    mx = words & 0x3F
    mx = np.where(mx >= MX_FIELD, mx - 2 * MX_FIELD, mx)
    my = (words >> 6) & 0x1F
    my = np.where(my >= MY_FIELD, my - 2 * MY_FIELD, my)
    return np.clip(mx, -MX_LIMIT, MX_LIMIT), np.clip(my, -MY_LIMIT, MY_LIMIT)


def saturate_vector(mx, my):
    """Saturate a vector to the fields of mv_data, as the source does before packing."""
    return max(-MX_FIELD, min(MX_FIELD - 1, mx)), max(-MY_FIELD, min(MY_FIELD - 1, my))


def encode_vector(mx, my, first=False, number=0):
    mx, my = saturate_vector(mx, my)
    return (int(first) << 15) | ((number & 0xF) << 11) | ((my & 0x1F) << 6) | (mx & 0x3F)


# Underrun set

def underrun_blocks(height, words, ref_rows, mv_count):
    """Blocks processed with R = C, as a (block rows, 65) boolean array."""
    rows = block_rows(height)
    index = np.arange(rows * BLOCKS_PER_ROW).reshape(rows, BLOCKS_PER_ROW)
    late = index >= mv_count

    padded = np.zeros(rows * BLOCKS_PER_ROW, dtype=np.int64)
    count = min(len(words), padded.size)
    padded[:count] = np.asarray(words, dtype=np.int64)[:count]
    _, my = decode_vectors(padded.reshape(rows, BLOCKS_PER_ROW))

    # Take the lowest row the block reads, after the vertical clamp.
    top = 4 * np.arange(rows)[:, None]
    last_row = np.clip(top + my + 7, 0, height - 1)
    return late | (last_row >= ref_rows)


# Block gather

def gather_current(frame):
    height = frame.shape[0]
    rows = 4 * np.arange(block_rows(height))[:, None, None, None] + np.arange(8)[None, None, :, None]
    cols = 4 * np.arange(1, BLOCKS_PER_ROW + 1)[None, :, None, None] + np.arange(8)[None, None, None, :]
    return frame[rows, cols]


def gather_reference(frame, mx, my):
    height = frame.shape[0]
    top = 4 * np.arange(block_rows(height))[:, None, None, None]
    left = 4 * np.arange(1, BLOCKS_PER_ROW + 1)[None, :, None, None]
    rows = np.clip(top + my[:, :, None, None] + np.arange(8)[None, None, :, None], 0, height - 1)
    cols = np.clip(left + mx[:, :, None, None] + np.arange(8)[None, None, None, :], 0, STRIPE_WIDTH - 1)
    return frame[rows, cols]


# Transforms

def forward_dct(samples):
    centred = samples.astype(np.int64) - 512
    rows = round_shift(centred @ DCT.T, 6)
    return sat16(round_shift(DCT @ rows, 13))


def inverse_dct(coefficients):
    columns = round_shift(DCT.T @ coefficients, 8)
    return round_shift(columns @ DCT, 9)


# Blend

# Lane 0 blends the even vertical frequencies and reads table 0, lane 1 the odd ones and table 1
TABLE_OF_ENTRY = (np.arange(64) // 8) % 2


def table_pair(tables):
    """Both noise tables. A single table stands for two equal copies."""
    tables = np.asarray(tables, dtype=np.int64)
    return (tables, tables) if tables.ndim == 1 else (tables[0], tables[1])


def noise_level(tables, block_sum):
    even, odd = table_pair(tables)
    table = np.where(TABLE_OF_ENTRY == 1, odd, even).reshape(8, 8)
    a = table & 0xFFFF
    b = (table >> 16) & 0xFFF
    return a + round_shift(b * block_sum[..., None, None], 10)


def blend(current, reference, noise):
    diff = current - reference
    square = diff * diff
    total = square + noise

    # Cap the quotient at 8191 because the restoring divider yields 8191, not 8192, when D2 equals S.
    quotient = np.minimum((square << 13) // np.maximum(total, 1), 8191)
    gain = np.where(diff != 0, np.minimum((quotient + 1) >> 1, 4095), 0)
    return sat16(reference + round_shift(gain * diff, 12))


# Window and overlap-add

def apply_window(samples, height):
    rows = block_rows(height)
    vertical = np.broadcast_to(WINDOW, (rows, 8)).copy()
    vertical[0, :4] = 256
    vertical[-1, 4:] = 256
    weight = vertical[:, None, :, None] * WINDOW[None, None, None, :]
    return sat16(round_shift(samples * weight, 16))


def overlap_add(blocks, height):
    rows = block_rows(height)

    # Add the horizontal halves of neighbouring blocks
    halves = sat16(blocks[:, :-1, :, 4:] + blocks[:, 1:, :, :4])
    band = halves.transpose(0, 2, 1, 3).reshape(rows, 8, OUTPUT_WIDTH)

    # Add the vertical halves of neighbouring block rows
    total = np.empty((height, OUTPUT_WIDTH), dtype=np.int64)
    total[:4] = band[0, :4]
    middle = sat16(band[:-1, 4:] + band[1:, :4])
    total[4:height - 4] = middle.reshape(-1, OUTPUT_WIDTH)
    total[height - 4:] = band[-1, 4:]
    return total


def footprint(underrun, height):
    flags = np.zeros((height, STRIPE_WIDTH), dtype=bool)
    for by, bx in zip(*np.nonzero(underrun)):
        flags[4 * by:4 * by + 8, 4 * bx + 4:4 * bx + 12] = True
    return flags[:, OUTPUT_OFFSET:OUTPUT_OFFSET + OUTPUT_WIDTH]


# Stripe

def process_stripe(current, reference, words, tables, underrun):
    """Return the output samples (H x 256) and their out_underrun flags."""
    current = np.asarray(current, dtype=np.int64)
    reference = np.asarray(reference, dtype=np.int64)
    height = current.shape[0]
    if current.shape != (height, STRIPE_WIDTH) or height % 4 or height < 16:
        raise ValueError(f"bad stripe shape {current.shape}")

    padded = np.zeros(block_count(height), dtype=np.int64)
    count = min(len(words), padded.size)
    padded[:count] = np.asarray(words, dtype=np.int64)[:count]
    mx, my = decode_vectors(padded.reshape(-1, BLOCKS_PER_ROW))

    current_blocks = gather_current(current)
    current_coefficients = forward_dct(current_blocks)
    reference_coefficients = forward_dct(gather_reference(reference, mx, my))
    reference_coefficients = np.where(underrun[:, :, None, None], current_coefficients, reference_coefficients)

    noise = noise_level(tables, current_blocks.sum(axis=(2, 3)))
    blended = blend(current_coefficients, reference_coefficients, noise)

    windowed = apply_window(inverse_dct(blended), height)
    total = overlap_add(windowed, height)
    samples = np.clip(round_shift(total, 4) + 512, 0, 1023)
    return samples, footprint(underrun, height)


# Case files

def read_mem(path):
    values = []
    for line in pathlib.Path(path).read_text().split("\n"):
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return np.array(values, dtype=np.int64)


def unpack_reference(beats, rows):
    beats = np.asarray(beats, dtype=np.int64).reshape(rows, BEATS_PER_ROW)
    shifts = 10 * np.arange(6)
    samples = (beats[:, :, None] >> shifts) & 0x3FF
    return samples.reshape(rows, BEATS_PER_ROW * 6)[:, :STRIPE_WIDTH]


def pack_reference(frame):
    rows = frame.shape[0]
    padded = np.zeros((rows, BEATS_PER_ROW * 6), dtype=np.int64)
    padded[:, :STRIPE_WIDTH] = frame
    samples = padded.reshape(rows, BEATS_PER_ROW, 6)
    return (samples << (10 * np.arange(6))).sum(axis=2).reshape(-1)


HEADER_WORDS = 5


def load_case(folder, apart=False):
    """Split a case folder into one dictionary a stripe.

    With apart set, the stripes that use the last table read table 1 from tables3.mem.
    """
    folder = pathlib.Path(folder)
    tables = [read_mem(folder / "tables.mem")]
    if (folder / "tables2.mem").exists():
        tables.append(read_mem(folder / "tables2.mem"))
    if apart:
        tables[-1] = np.stack([tables[-1], read_mem(folder / "tables3.mem")])
    header = read_mem(folder / "stripes.mem")
    current = read_mem(folder / "cur.mem")
    reference = read_mem(folder / "ref.mem")
    vectors = read_mem(folder / "mv.mem")

    stripes = []
    cur_at = ref_at = mv_at = 0
    for s in range(int(header[0])):
        fields = header[1 + HEADER_WORDS * s:1 + HEADER_WORDS * (s + 1)]
        height, ref_rows, mv_count, enable, paired = (int(v) for v in fields)
        frame = current[cur_at:cur_at + height * STRIPE_WIDTH].reshape(height, STRIPE_WIDTH)
        cur_at += height * STRIPE_WIDTH

        sent = np.zeros((height, STRIPE_WIDTH), dtype=np.int64)
        sent[:ref_rows] = unpack_reference(reference[ref_at:ref_at + ref_rows * BEATS_PER_ROW], ref_rows)
        ref_at += ref_rows * BEATS_PER_ROW

        words = vectors[mv_at:mv_at + block_count(height)]
        mv_at += block_count(height)

        stripes.append({
            "height": height, "ref_rows": ref_rows, "mv_count": mv_count, "enable": enable, "paired": paired,
            "current": frame, "reference": sent, "vectors": words,
            "table": tables[min(s, len(tables) - 1)],
        })
    return stripes


def stripe_underruns(stripe):
    """Underrun set of a stripe. A stripe whose reference is not paired with it gets no row of it."""
    arrived = stripe["ref_rows"] if stripe["paired"] else 0
    return underrun_blocks(stripe["height"], stripe["vectors"], arrived, stripe["mv_count"])


def expected_output(stripes):
    words = []
    counts = []
    for stripe in stripes:
        if not stripe["enable"]:
            counts.append(0)
            continue
        underrun = stripe_underruns(stripe)
        samples, flags = process_stripe(stripe["current"], stripe["reference"], stripe["vectors"],
                                        stripe["table"], underrun)
        words.append((flags.astype(np.int64) << 10 | samples).reshape(-1))
        counts.append(int(underrun.sum()))
    output = np.concatenate(words) if words else np.zeros(0, dtype=np.int64)
    return output, np.array(counts, dtype=np.int64)


def check_output(folder, name, apart):
    """Recompute one expected-output file of a case and compare. Return True when it matches."""
    stripes = load_case(folder, apart)
    expected, counts = expected_output(stripes)
    stored = read_mem(pathlib.Path(folder) / name)
    stored_counts = read_mem(pathlib.Path(folder) / "underruns.mem")
    if not np.array_equal(counts, stored_counts):
        print(f"{folder}/{name}: MISMATCH in underrun counts ({counts.tolist()} computed, {stored_counts.tolist()} stored)")
        return False
    if expected.shape == stored.shape and np.array_equal(expected, stored):
        print(f"{folder}/{name}: {len(stripes)} stripes, {stored.size} samples and {counts.sum()} underrun blocks match")
        return True
    mismatch = np.count_nonzero(expected[:stored.size] != stored[:expected.size])
    print(f"{folder}/{name}: MISMATCH ({expected.size} computed, {stored.size} stored, {mismatch} differ)")
    return False


def main():
    parser = argparse.ArgumentParser(description="Recompute the expected outputs of test cases and compare.")
    parser.add_argument("cases", nargs="+", help="case folders")
    args = parser.parse_args()

    failures = 0
    for folder in args.cases:
        failures += not check_output(folder, "out.mem", False)
        if (pathlib.Path(folder) / "out_apart.mem").exists():
            failures += not check_output(folder, "out_apart.mem", True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
