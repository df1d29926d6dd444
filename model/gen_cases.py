#!/usr/bin/env python3
"""Causeway-TNR test case generator"""

import argparse
import pathlib

import numpy as np

import tnr_model as model

COLUMNS = np.arange(model.STRIPE_WIDTH)

# Column regions: (first column, end column, horizontal motion, vertical motion)
GRADIENT = (0, 40, 1, 0)
TEXTURE = (40, 88, 2, 1)
BANDS = (88, 120, 0, 0)
BLACK = (120, 168, 0, 0)
WHITE = (168, 216, 0, 0)
FIELD = (216, 272, -5, -1)


# Scene

def render(height, time, seed):
    """Noise-free frame at a time step, as floats."""
    rng = np.random.default_rng(seed)
    row_offset = rng.integers(0, 1000)
    r = np.arange(height)[:, None] + row_offset + 0.0
    c = COLUMNS[None, :] + 0.0
    frame = np.zeros((height, model.STRIPE_WIDTH))

    def region(spec, values):
        first, end, _, _ = spec
        frame[:, first:end] = values[:, first:end]

    def moved(spec):
        _, _, vx, vy = spec
        return r - vy * time, c - vx * time

    # Draw the smooth regions
    rr, cc = moved(GRADIENT)
    region(GRADIENT, np.broadcast_to(40 + 22 * cc + 9 * (rr % 40), frame.shape))

    rr, cc = moved(TEXTURE)
    period_c, period_r = rng.uniform(5.0, 9.0), rng.uniform(4.0, 7.0)
    region(TEXTURE, 512 + 380 * np.sin(2 * np.pi * cc / period_c) * np.cos(2 * np.pi * rr / period_r))

    region(BANDS, np.broadcast_to(np.where((COLUMNS // 8) % 2, 1023.0, 0.0), frame.shape))

    rr, cc = moved(FIELD)
    field = np.full(frame.shape, 500.0)
    for _ in range(6):
        fr, fc = rng.uniform(0.05, 0.6, size=2)
        field += rng.uniform(40, 110) * np.sin(fr * rr + fc * cc + rng.uniform(0, 2 * np.pi))
    region(FIELD, field)

    # Draw the flat areas with their moving objects
    frame[:, BLACK[0]:BLACK[1]] = 0.0
    bar = BLACK[0] + 20 + 6 * time
    frame[:, bar:bar + 4] = 1023.0

    frame[:, WHITE[0]:WHITE[1]] = 1023.0
    top = 5 + 2 * time
    left = WHITE[0] + 24 - 3 * time
    frame[max(top, 0):top + 6, left:left + 6] = 0.0

    return np.clip(frame, 0, 1023)


def noisy(clean, sigma, rng):
    """Add noise outside the flat areas, then round and clip."""
    noise = rng.normal(0.0, sigma, clean.shape)
    noise[:, BLACK[0]:WHITE[1]] = 0.0
    return np.clip(np.rint(clean + noise), 0, 1023).astype(np.int64)


# Motion vectors

def search_vectors(current, reference):
    """Full-search block matching on the clean frames, smallest vector first on a tie."""
    blocks = model.gather_current(current)
    shape = blocks.shape[:2]
    candidates = sorted(((mx, my) for mx in range(-8, 9) for my in range(-4, 5)),
                        key=lambda v: (abs(v[0]) + abs(v[1]), v))
    cost = np.stack([
        np.abs(blocks - model.gather_reference(reference, np.full(shape, mx), np.full(shape, my))).sum(axis=(2, 3))
        for mx, my in candidates
    ])
    best = np.array(candidates)[cost.argmin(axis=0)]
    return best[..., 0], best[..., 1]


def perturb_vectors(mx, my, rng, random_share, wild_share, outward):
    mx = mx.copy()
    my = my.copy()
    rows = mx.shape[0]

    # Replace some vectors by random in-range ones
    pick = rng.random(mx.shape) < random_share
    mx[pick] = rng.integers(-8, 9, size=pick.sum())
    my[pick] = rng.integers(-4, 5, size=pick.sum())

    # Replace some by values far out of range
    pick = rng.random(mx.shape) < wild_share
    mx[pick] = rng.choice([-128, -100, -9, 9, 50, 127], size=pick.sum())
    my[pick] = rng.choice([-64, -30, -5, 5, 17, 63], size=pick.sum())

    # Point some edge blocks past the stripe edges
    if outward:
        mx[::2, 0] = -8
        mx[1::2, -1] = 8
        my[0, ::3] = -4
        my[rows - 1, 1::3] = 4
    return mx, my


# Raw vectors of the clamp case, before the source saturates them to the fields
FIELD_MX = [-128, -77, -40, -33, -32, -31, -9, -8, 8, 9, 30, 31, 32, 40, 64, 127]
FIELD_MY = [-64, -33, -20, -17, -16, -15, -5, -4, 4, 5, 14, 15, 16, 20, 40, 63]


def extreme_vectors(shape, rng):
    mx = rng.choice(FIELD_MX, size=shape)
    my = rng.choice(FIELD_MY, size=shape)
    return mx, my


def wrapped_vector(mx, my):
    """Pack a vector without saturation, as a source that only masks the fields would."""
    return ((my & 0x1F) << 6) | (mx & 0x3F)


# Noise tables

def make_table(a, b):
    a = np.clip(np.asarray(a, dtype=np.int64).reshape(64), 0, 0xFFFF)
    b = np.clip(np.asarray(b, dtype=np.int64).reshape(64), 0, 0xFFF)
    return (b << 16) | a


def frequency():
    k, l = np.meshgrid(np.arange(8), np.arange(8), indexing="ij")
    return (k + l).reshape(64)


def table_rising(rng):
    return make_table(300 + 180 * frequency() + rng.integers(0, 50, 64), 20 + 6 * frequency())


def table_flat(rng):
    return make_table(1800 + rng.integers(-300, 300, 64), np.zeros(64))


def table_mean_only(rng):
    return make_table(np.zeros(64), 8 + 25 * frequency() + rng.integers(0, 20, 64))


def table_zero(rng):
    return make_table(np.zeros(64), np.zeros(64))


def table_strong(rng):
    return make_table(20000 + 3000 * frequency(), 400 + rng.integers(0, 200, 64))


def table_extreme(rng):
    return make_table(65535 - rng.integers(0, 4000, 64), 4095 - rng.integers(0, 300, 64))


def table_scattered(rng):
    a = np.rint(np.exp(rng.uniform(0, np.log(65535), 64)))
    b = np.rint(np.exp(rng.uniform(0, np.log(4095), 64)))
    a[rng.random(64) < 0.2] = 0
    b[rng.random(64) < 0.2] = 0
    return make_table(a, b)


def table_falling(rng):
    return make_table(9000 - 600 * frequency() + rng.integers(1, 400, 64), 300 - 20 * frequency())


# Cases
# A stripe is (height, reference rows sent, vectors in time, enable, reference paired). A stripe
# whose reference is not paired with it (its mark cleared by rst_n, or passed by a mark ahead)
# gets no reference row, so every block is an underrun. So does a stripe whose reference rows the
# source holds back until its last block has been fetched (latepair).

CASES = {
    # name: stripes, tables, noise sigma, vector style
    "workload": ([(20, None, None, 1, 1), (16, None, None, 1, 1), (20, None, None, 1, 1)], [table_rising], 12, "mixed"),
    "gaps": ([(20, None, None, 1, 1)], [table_flat], 20, "mixed"),
    "refshort": ([(20, 12, None, 1, 1), (16, None, None, 1, 0), (16, 10, None, 1, 1), (16, 0, None, 1, 0),
                 (16, 0, None, 1, 0), (16, None, None, 1, 1)], [table_rising], 12, "mixed"),
    "refskip": ([(16, None, None, 1, 1), (16, 0, None, 1, 0), (16, None, None, 1, 1)], [table_rising], 12, "mixed"),
    "latemv": ([(20, None, 153, 1, 1), (20, None, None, 1, 1)], [table_mean_only], 12, "mixed"),
    "clamp": ([(16, None, None, 1, 1)], [table_strong], 16, "extreme"),
    "regs": ([(16, None, None, 1, 1), (16, None, None, 1, 1)], [table_extreme, table_scattered], 20, "mixed"),
    "heights": ([(16, None, None, 1, 1), (20, None, None, 1, 1)], [table_mean_only], 24, "wrong"),
    "rowschange": ([(16, None, None, 1, 1), (20, None, None, 1, 1), (16, None, None, 1, 1)], [table_rising], 12, "mixed"),
    "powerup": ([(16, None, None, 0, 1), (16, None, None, 1, 1)], [table_flat], 12, "mixed"),
    "reset": ([(16, None, None, 1, 1), (16, None, None, 1, 1)], [table_rising], 12, "mixed"),
    "latepair": ([(24, None, None, 1, 1), (24, None, None, 1, 1), (24, None, None, 1, 0), (16, None, None, 1, 0)],
                 [table_rising], 12, "mixed"),
}


# Table 1 of the stripes that use the last table, in the runs that load the two tables apart. It is
# drawn from a generator of its own, so that the files of release 1.0 stay as they are.
APART = {
    "regs": table_falling,
}


def report_apart(current, sent, words, tables, second, poisoned, underrun):
    """Show that a second table that differs in every entry changes the stripe, whichever table is swapped."""
    if np.any((tables[-1] ^ second) & 0xFFFFFFF == 0) or np.any((poisoned ^ second) & 0xFFFFFFF == 0):
        raise SystemExit("second table repeats an entry of another table, choose another seed")
    apart, _ = model.process_stripe(current, sent, words, np.stack([tables[-1], second]), underrun)
    wrong = {
        "equal tables": tables[-1],
        "swapped tables": np.stack([second, tables[-1]]),
        "table 1 not written": np.stack([tables[-1], poisoned]),
    }
    counts = []
    for name, other in wrong.items():
        samples, _ = model.process_stripe(current, sent, words, other, underrun)
        counts.append(int(np.count_nonzero(samples != apart)))
        print(f"  tables apart: {counts[-1]} of {apart.size} samples differ with {name}")
    if min(counts) < apart.size // 10:
        raise SystemExit("second table hardly changes the stripe, choose another table")
    return apart


def report_saturation(mx, my, words):
    """Show that the field limits appear and that saturation changes what the block reads."""
    read_mx, read_my = model.decode_vectors(words)
    wrapped_mx, wrapped_my = model.decode_vectors([wrapped_vector(int(x), int(y)) for x, y in zip(mx, my)])
    sent_mx, sent_my = zip(*(model.saturate_vector(int(x), int(y)) for x, y in zip(mx, my)))
    limits = [limit for limit in (-32, 31) if limit in sent_mx] + [limit for limit in (-16, 15) if limit in sent_my]
    changed = int(np.count_nonzero((read_mx != wrapped_mx) | (read_my != wrapped_my)))
    print(f"  field limits sent: {limits}; {changed} of {len(words)} vectors read otherwise without saturation")
    if len(limits) < 4 or changed == 0:
        raise SystemExit("clamp case misses a field limit, choose another seed")


def write_mem(path, values, digits):
    path.write_text("".join(f"{int(v):0{digits}x}\n" for v in values))


def make_case(name, folder, seed):
    stripes, table_makers, sigma, style = CASES[name]
    rng = np.random.default_rng(seed)
    tables = [make(rng) for make in table_makers]
    second = APART[name](np.random.default_rng([seed, 1])) if name in APART else None
    apart_words = []

    header = [len(stripes)]
    current_words, reference_words, vector_words, output_words = [], [], [], []
    underrun_counts = []
    for s, (height, ref_rows, mv_count, enable, paired) in enumerate(stripes):
        ref_rows = height if ref_rows is None else ref_rows
        mv_count = model.block_count(height) if mv_count is None else mv_count
        header += [height, ref_rows, mv_count, enable, paired]

        # Render the frames and find their vectors
        scene_seed = int(rng.integers(1 << 30))
        clean_current = render(height, 1, scene_seed)
        clean_reference = render(height, 0, scene_seed)
        current = noisy(clean_current, sigma, rng)
        reference = noisy(clean_reference, 2.0, rng)

        shape = (model.block_rows(height), model.BLOCKS_PER_ROW)
        if style == "extreme":
            mx, my = extreme_vectors(shape, rng)
        else:
            mx, my = search_vectors(clean_current, clean_reference)
            if style == "mixed":
                mx, my = perturb_vectors(mx, my, rng, 0.06, 0.03, outward=True)
            else:
                mx, my = perturb_vectors(mx, my, rng, 0.25, 0.05, outward=True)
        words = [model.encode_vector(int(x), int(y)) for x, y in zip(mx.reshape(-1), my.reshape(-1))]
        words[0] |= 1 << 15
        if style == "extreme":
            report_saturation(mx.reshape(-1), my.reshape(-1), words)

        current_words.append(current.reshape(-1))
        reference_words.append(model.pack_reference(reference[:ref_rows]))
        vector_words.append(words)

        # Compute the expected output
        if enable:
            table = tables[min(s, len(tables) - 1)]
            stripe = {"height": height, "ref_rows": ref_rows, "mv_count": mv_count, "paired": paired,
                      "vectors": words}
            underrun = model.stripe_underruns(stripe)
            underrun_counts.append(int(underrun.sum()))
            sent = np.zeros_like(reference)
            sent[:ref_rows] = reference[:ref_rows]
            samples, flags = model.process_stripe(current, sent, words, table, underrun)
            output_words.append((flags.astype(np.int64) << 10 | samples).reshape(-1))

            # Blend the stripes of the last table again with table 1 apart
            if second is not None:
                if s >= len(tables) - 1:
                    samples = report_apart(current, sent, words, tables, second, ~tables[0], underrun)
                apart_words.append((flags.astype(np.int64) << 10 | samples).reshape(-1))
        else:
            underrun_counts.append(0)
        print(f"  stripe {s}: H={height} ref_rows={ref_rows} mv_count={mv_count} enable={enable} paired={paired}"
              f" underruns={underrun_counts[-1]}")

    # Write the files
    folder.mkdir(parents=True, exist_ok=True)
    write_mem(folder / "tables.mem", tables[0], 7)
    if len(tables) > 1:
        write_mem(folder / "tables2.mem", tables[1], 7)
    write_mem(folder / "stripes.mem", header, 8)
    write_mem(folder / "cur.mem", np.concatenate(current_words), 3)
    write_mem(folder / "ref.mem", np.concatenate(reference_words), 16)
    write_mem(folder / "mv.mem", np.concatenate(vector_words), 4)
    write_mem(folder / "out.mem", np.concatenate(output_words), 3)
    write_mem(folder / "underruns.mem", underrun_counts, 8)
    if second is not None:
        write_mem(folder / "tables3.mem", second, 7)
        write_mem(folder / "out_apart.mem", np.concatenate(apart_words), 3)
    return sum(underrun_counts)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the testbench.")
    parser.add_argument("--out", default="tests/cases", help="folder of the cases")
    parser.add_argument("--seed", type=int, default=2160, help="base seed")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    for name in args.cases or CASES:
        print(f"{name}:")
        underruns = make_case(name, pathlib.Path(args.out) / name, args.seed + list(CASES).index(name))
        print(f"  {underruns} underrun blocks")


if __name__ == "__main__":
    main()
