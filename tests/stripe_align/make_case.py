#!/usr/bin/env python3
"""Stripe alignment case generator"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import gen_cases  # noqa: E402
import tnr_model as model  # noqa: E402

NAME = "stripe_align"
HEIGHT = 16
STRIPES = "ABCD"


def main():
    parser = argparse.ArgumentParser(description="Write the stripe alignment case.")
    parser.add_argument("--out", default=f"tests/cases/{NAME}", help="case folder")
    parser.add_argument("--seed", type=int, default=2200, help="seed")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)

    # Write four full stripes in the common case format
    gen_cases.CASES[NAME] = ([(HEIGHT, None, None, 1, 1)] * len(STRIPES), [gen_cases.table_rising], 12, "mixed")
    print(f"{NAME}: writing {folder}")
    gen_cases.make_case(NAME, folder, args.seed)

    # Blend stripe D with stripe C's reference and vectors, as a block one stripe behind would
    stripes = model.load_case(folder)
    own = stripes[3]
    behind = stripes[2]
    underrun = model.underrun_blocks(HEIGHT, behind["vectors"], behind["ref_rows"], behind["mv_count"])
    samples, flags = model.process_stripe(own["current"], behind["reference"], behind["vectors"],
                                          own["table"], underrun)
    shifted = (flags.astype(np.int64) << 10 | samples).reshape(-1)
    gen_cases.write_mem(folder / "behind.mem", shifted, 3)

    # Check that the two outcomes can be told apart
    expected = model.read_mem(folder / "out.mem")[3 * HEIGHT * model.OUTPUT_WIDTH:]
    differ = int(np.count_nonzero(expected != shifted))
    print(f"  behind.mem: stripe D with stripe C's reference and vectors, {differ} of {expected.size} beats differ")
    if differ == 0:
        print(f"{NAME}: the two outcomes are equal, choose another seed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
