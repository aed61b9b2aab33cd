#!/usr/bin/env python3
"""Search for error patterns whose level-3 line decodes take the cube-root branch.

The table CUBE_PATTERNS in tb/gccd_bench_pkg.sv was picked from this search's output, one
pattern for each norm class that the cube-root unit tells apart. Each hit prints the flipped
bits, the level-3 lines that had S5 = S1^5 with S3 != S1^3, and the corrections of each pass.
"""

import argparse
import time

import numpy as np

import gccd_model as model

SIZE = 128

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--seconds", type=float, default=60.0)
arguments = parser.parse_args()

# Level-3 decodes that reach the cube root
hits = []
plain_decode = model.bch_decode


def traced_decode(level, s1, s3, s5):
    result = plain_decode(level, s1, s3, s5)
    correct, indices, _ = result
    if (level == 3 and s1 != 0 and model.gf_pow(s1, 3) != s3 and model.gf_pow(s1, 5) == s5
            and correct and indices):
        hits.append((s1, s3, s5, tuple(indices)))
    return result


model.bch_decode = traced_decode
generator = np.random.default_rng(arguments.seed)


def block(height, width, keep=1.0):
    rows = generator.choice(SIZE, height, replace=False)
    columns = generator.choice(SIZE, width, replace=False)
    return [(int(r), int(c)) for r in rows for c in columns if generator.random() < keep]


# Candidate shapes: a sparse block, two blocks, column pairs 85 apart with a block, and
# scattered bits on a 4 x 4 grid
def candidate():
    shape = int(generator.integers(0, 4))
    if shape == 0:
        bits = block(int(generator.integers(2, 5)), int(generator.integers(2, 5)), keep=2 / 3)
    elif shape == 1:
        bits = block(int(generator.integers(2, 4)), int(generator.integers(2, 4)))
        bits += block(int(generator.integers(2, 4)), int(generator.integers(2, 4)))
    elif shape == 2:
        column = int(generator.integers(0, 43))
        rows = generator.choice(SIZE, int(generator.integers(2, 4)), replace=False)
        bits = [(int(r), column) for r in rows] + [(int(r), column + 85) for r in rows]
        bits += block(int(generator.integers(2, 4)), int(generator.integers(2, 4)))
    else:
        rows = generator.choice(SIZE, 4, replace=False)
        columns = generator.choice(SIZE, 4, replace=False)
        bits = [(int(generator.choice(rows)), int(generator.choice(columns)))
                for _ in range(int(generator.integers(5, 14)))]
    errors = np.zeros((SIZE, SIZE), dtype=np.uint8)
    for row, column in bits:
        errors[row, column] ^= 1
    return errors


start = time.time()
tries = 0
found = 0
while time.time() - start < arguments.seconds:
    errors = candidate()
    tries += 1
    hits.clear()
    result = model.decode(errors)
    if hits:
        found += 1
        flipped = [(int(r), int(c)) for r, c in zip(*np.nonzero(errors))]
        corrections = [report.corrections for report in result.passes]
        print(f"pattern {flipped} uncorrectable {result.uncorrectable} cube lines {hits} "
              f"corrections {corrections}", flush=True)
print(f"{tries} patterns tried, {found} with a cube-root decode")
