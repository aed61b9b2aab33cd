#!/usr/bin/env python3
"""Self-test of the reference model."""

import os
import sys
import traceback
from itertools import combinations
from pathlib import Path

# The model does integer work only, so BLAS threads would sit idle
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import gccd_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TESTS = []


def test(function):
    TESTS.append(function)
    return function


_encoder = None


def encoder():
    global _encoder
    if _encoder is None:
        _encoder = model.Encoder()
    return _encoder


def zero_array():
    return np.zeros((model.LINES, model.LINE_BITS), dtype=np.uint8)


# Field

@test
def field_tables():
    assert model.EXP[255] == 1
    assert len(set(model.EXP[:255])) == 255
    assert model.alpha_pow(8) == 0x1D
    rng = np.random.default_rng(1)
    for a, b in rng.integers(0, 256, (2000, 2)):
        a, b = int(a), int(b)
        expected = 0
        shifted = a
        for bit in range(8):
            if (b >> bit) & 1:
                expected ^= shifted
            shifted <<= 1
            if shifted & 0x100:
                shifted ^= model.FIELD_POLY
        assert model.gf_mul(a, b) == expected == int(model.MUL[a, b])
    for a in range(1, 256):
        assert model.gf_mul(a, model.gf_inv(a)) == 1
    assert model.gf_inv(0) == 0


@test
def line_syndromes_match_positions():
    rng = np.random.default_rng(2)
    lines = rng.integers(0, 2, (50, model.LINE_BITS), dtype=np.uint8)
    s1, s3, s5 = model.line_syndromes(lines)
    for k, line in enumerate(lines):
        positions = [model.LINE_BITS - 1 - b for b in np.flatnonzero(line)]
        assert (s1[k], s3[k], s5[k]) == model.position_syndromes(positions)


# Encoder

@test
def encoder_meets_every_constraint():
    rng = np.random.default_rng(3)
    for _ in range(4):
        information = rng.integers(0, 2, encoder().information_bits, dtype=np.uint8)
        codeword = encoder().encode(information)
        assert model.codeword_violations(codeword) == []
        assert np.array_equal(codeword.reshape(-1)[encoder().information_positions], information)
    assert not encoder().encode(np.zeros(encoder().information_bits, dtype=np.uint8)).any()


@test
def constraint_check_fails_on_a_flipped_bit():
    rng = np.random.default_rng(4)
    codeword = encoder().random_codeword(rng)
    for row, column in ((0, 0), (57, 100), (127, 127)):
        damaged = codeword.copy()
        damaged[row, column] ^= 1
        violations = model.codeword_violations(damaged)
        assert "row S1 nonzero in 1 lines" in violations
        assert "column S1 nonzero in 1 lines" in violations

    # A 3 x 3 block whose lines all stay in C1 still breaks the RS checks
    triple = next((a, b, model.LOG[model.alpha_pow(a) ^ model.alpha_pow(b)])
                  for a in range(1, 128) for b in range(a)
                  if model.LOG[model.alpha_pow(a) ^ model.alpha_pow(b)] < 128)
    indices = [model.LINE_BITS - 1 - p for p in triple]
    damaged = codeword ^ model.block_errors(indices, indices)
    assert not any("S1" in text for text in model.codeword_violations(damaged))
    assert model.codeword_violations(damaged)


@test
def encoder_cache_matches_fresh_elimination():
    cached = encoder()
    fresh = model.Encoder(use_cache=False)
    assert np.array_equal(cached.pivots, fresh.pivots)
    assert np.array_equal(cached.reduced, fresh.reduced)


# BCH decoder against brute force

def bch_table(weight_limit):
    """Syndromes of every error pattern of weight 0..weight_limit inside the line."""
    keys = []
    patterns = []
    for weight in range(weight_limit + 1):
        for indices in combinations(range(model.LINE_BITS), weight):
            keys.append(model.position_syndromes(model.LINE_BITS - 1 - k for k in indices))
            patterns.append(list(indices))
    return keys, patterns


_bch_tables = {}


def brute_force_bch(level, s1, s3, s5):
    if level not in _bch_tables:
        if level == 3:
            _bch_tables[3] = fast_weight3_table()
        else:
            keys, patterns = bch_table(level)
            width = {1: 1, 2: 2}[level]
            _bch_tables[level] = {key[:width]: pattern for key, pattern in zip(keys, patterns)}
            assert len(_bch_tables[level]) == len(keys)
    key = (s1, s3, s5)[:level]
    pattern = _bch_tables[level].get(key)
    if pattern is None:
        return False, []
    return True, sorted(pattern)


def fast_weight3_table():
    position = model.LINE_BITS - 1 - np.arange(model.LINE_BITS)
    powers = [model.EXP_ARRAY[(power * position) % 255] for power in (1, 3, 5)]
    table = {(0, 0, 0): []}
    for weight in (1, 2, 3):
        groups = np.array(list(combinations(range(model.LINE_BITS), weight)), dtype=np.int64)
        sums = [np.bitwise_xor.reduce(power[groups], axis=1) for power in powers]
        keys = list(zip(*(s.tolist() for s in sums)))
        for key, group in zip(keys, groups.tolist()):
            assert key not in table
            table[key] = group
    return table


@test
def bch_level1_exhaustive():
    for s1 in range(256):
        assert model.bch_decode(1, s1, 0, 0)[:2] == brute_force_bch(1, s1, 0, 0)


@test
def bch_level2_exhaustive():
    for s1 in range(256):
        for s3 in range(256):
            assert model.bch_decode(2, s1, s3, 0)[:2] == brute_force_bch(2, s1, s3, 0), (s1, s3)


@test
def bch_level3_against_brute_force():
    rng = np.random.default_rng(5)
    inputs = [tuple(int(v) for v in rng.integers(0, 256, 3)) for _ in range(6000)]
    for weight in range(0, 7):
        for _ in range(600):
            positions = rng.choice(model.LINE_BITS, size=weight, replace=False)
            inputs.append(model.position_syndromes(int(p) for p in positions))
    for s1, s3, s5 in inputs:
        assert model.bch_decode(3, s1, s3, s5)[:2] == brute_force_bch(3, s1, s3, s5), (s1, s3, s5)


@test
def bch_comparison_catches_a_wrong_answer():
    s1, s3, s5 = model.position_syndromes((3, 40))
    ok, indices, _ = model.bch_decode(3, s1, s3, s5)
    assert (ok, indices) == brute_force_bch(3, s1, s3, s5)
    assert (ok, [indices[0], indices[1] ^ 1]) != brute_force_bch(3, s1, s3, s5)


# RS decoder against brute force

def locator_sets(t):
    """Elementary symmetric functions of every t-set of locators alpha^q, q = 0..127."""
    groups = np.array(list(combinations(range(model.LINES), t)), dtype=np.int64)
    locators = model.EXP_ARRAY[groups]
    sigma = [np.zeros(len(groups), dtype=np.int64) for _ in range(t + 1)]
    sigma[0][:] = 1
    for column in range(t):
        x = locators[:, column]
        for degree in range(column + 1, 0, -1):
            sigma[degree] = sigma[degree] ^ model.MUL[sigma[degree - 1], x].astype(np.int64)
    return sigma


_locators = {}


def brute_force_rs_exists(syndromes, t):
    """True if an error pattern of weight at most t in positions 0..127 gives these syndromes."""
    if t not in _locators:
        _locators[t] = locator_sets(t)
    sigma = _locators[t]
    matches = np.ones(len(sigma[0]), dtype=bool)
    for j in range(t):
        value = np.full(len(sigma[0]), syndromes[j + t], dtype=np.int64)
        for degree in range(1, t + 1):
            value ^= model.MUL[sigma[degree], syndromes[j + t - degree]]
        matches &= value == 0
    return bool(matches.any())


def check_rs(syndromes, t):
    ok, errors, _ = model.rs_decode(syndromes, t)
    assert ok == brute_force_rs_exists(syndromes, t), syndromes
    if ok:
        assert len(errors) <= t
        assert all(0 <= index < model.LINES for index, _ in errors)
        assert model.rs_error_syndromes(errors, t) == list(syndromes)


@test
def rs_decodes_injected_errors_exactly():
    rng = np.random.default_rng(6)
    for t in (model.RS_T5, model.RS_T3):
        for _ in range(1500):
            weight = int(rng.integers(0, t + 1))
            indices = sorted(int(k) for k in rng.choice(model.LINES, size=weight, replace=False))
            errors = [(k, int(rng.integers(1, 256))) for k in indices]
            ok, found, _ = model.rs_decode(model.rs_error_syndromes(errors, t), t)
            assert ok and found == errors, (errors, found)


@test
def rs_against_brute_force():
    rng = np.random.default_rng(7)
    for t in (model.RS_T5, model.RS_T3):
        for _ in range(120):
            check_rs([int(v) for v in rng.integers(0, 256, 2 * t)], t)
        for weight in range(1, t + 3):
            for _ in range(25):
                indices = rng.choice(model.LINES, size=weight, replace=False)
                errors = [(int(k), int(rng.integers(1, 256))) for k in indices]
                check_rs(model.rs_error_syndromes(errors, t), t)


@test
def rs_brute_force_sees_a_wrong_syndrome():
    errors = [(4, 0x33), (90, 0x81)]
    syndromes = model.rs_error_syndromes(errors, model.RS_T5)
    assert brute_force_rs_exists(syndromes, model.RS_T5)
    syndromes[3] ^= 1
    assert not brute_force_rs_exists(syndromes, model.RS_T5)


# Decoder

@test
def decoder_restores_correctable_patterns():
    rng = np.random.default_rng(8)
    patterns = [model.random_errors(rng, count) for count in (0, 1, 5, 20, 35)]
    patterns += [model.row_burst(12, 100, 20), model.column_burst(3, 60, 30), model.row_burst(0, 0, 128)]
    for mask in patterns:
        codeword = encoder().random_codeword(rng)
        result = model.decode(codeword ^ mask)
        assert model.corrected_exactly(codeword, result), model.pass_summary(result)
        assert result.corrected >= int(np.count_nonzero(mask))
        assert model.codeword_violations(result.array) == []


@test
def decoder_flags_uncorrectable_patterns():
    rng = np.random.default_rng(9)
    for mask in (model.square_block(20, 40, 4), model.random_errors(rng, 300),
                 model.row_burst(10, 0, 128) ^ model.row_burst(11, 0, 128)):
        result = model.decode(encoder().random_codeword(rng) ^ mask)
        assert result.uncorrectable and result.status >> 10 == 1
        assert result.reasons


@test
def decoder_review_cases():
    rng = np.random.default_rng(10)
    for candidate, predicate in (
            (model.miscorrection_candidate, model.shows_miscorrection_undone),
            (model.level2_row_candidate, model.shows_level2_row_first_read),
            (model.level3_row_candidate, model.shows_level3_row_first_read)):
        mask, _ = model.search(rng, candidate, predicate)
        codeword = encoder().random_codeword(rng)
        result = model.decode(codeword ^ mask)
        assert predicate(mask, result) and model.corrected_exactly(codeword, result)
    burst = model.row_burst(40, 10, 4)
    assert model.shows_row_overflow(burst, model.decode(burst))


@test
def corrected_count_saturates():
    reports = [model.PassReport(name, axis, level, corrections=300) for name, axis, level in model.PASSES]
    result = model.lane_status(zero_array(), reports)
    assert result.corrected == 1023 and not result.uncorrectable
    assert result.status == 0x3FF
    reports[-1].failures = 1
    assert model.lane_status(zero_array(), reports).status == 0x7FF


# Generated files

def data_lines(name):
    path = CASES / name
    assert path.exists(), f"{path} missing; run model/gen_cases.py"
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert "model/gen_cases.py" in lines[0]
    return [line for line in lines if not line.startswith(("#", "//"))]


@test
def bch_file_matches_model():
    lines = data_lines("bch_decode.txt")
    assert len(lines) >= 20000
    for line in lines:
        fields = [int(value, 16) for value in line.split()]
        level, s1, s3, s5, fail, count = fields[:6]
        ok, indices, _ = model.bch_decode(level, s1, s3, s5)
        assert fail == int(not ok) and count == len(indices)
        assert fields[6:] == indices + [0] * (3 - len(indices))


@test
def rs_files_match_model():
    for name, t in (("rs_decode_t3.txt", model.RS_T3), ("rs_decode_t2.txt", model.RS_T5)):
        lines = data_lines(name)
        assert len(lines) >= 5000
        for line in lines:
            fields = [int(value, 16) for value in line.split()]
            syndromes = fields[:2 * t]
            fail, count = fields[2 * t:2 * t + 2]
            ok, errors, _ = model.rs_decode(syndromes, t)
            assert fail == int(not ok) and count == len(errors)
            pairs = [value for error in errors for value in error] + [0] * (2 * (t - len(errors)))
            assert fields[2 * t + 2:] == pairs


@test
def case_files_match_model():
    for name in ("lane_random", "lane_burst", "lane_review", "lane_uncorrectable", "top_stream"):
        words = [int(word, 16) for word in data_lines(name + ".mem")]
        count = words[0]
        assert len(words) == 1 + 257 * count
        notes = data_lines(name + ".txt")
        assert len(notes) == count
        for n in range(count):
            base = 1 + 257 * n
            rows = [[(word >> j) & 1 for j in range(model.LINE_BITS)] for word in words[base:base + 256]]
            received = np.array(rows[:128], dtype=np.uint8)
            expected = np.array(rows[128:], dtype=np.uint8)
            result = model.decode(received)
            assert np.array_equal(result.array, expected), (name, n)
            assert words[base + 256] == result.status, (name, n)
            if name == "lane_uncorrectable":
                assert result.uncorrectable


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
