"""Bit-exact reference model of the GCC decoder and its code."""

import hashlib
import os
from dataclasses import dataclass, field
from pathlib import Path

# The model does integer work only, so BLAS threads would sit idle
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

FIELD_POLY = 0x11D
LINE_BITS = 128
LINES = 128
ARRAY_BITS = LINE_BITS * LINES
TILE_BITS = 32
RS_T3 = 3
RS_T5 = 2
CORRECTED_MAX = 1023
PASSES = (("R1", "row", 1), ("C1", "column", 1),
          ("R2", "row", 2), ("C2", "column", 2),
          ("R3", "row", 3), ("C3", "column", 3))

CACHE_DIR = Path(__file__).resolve().parent.parent / "build" / "model"


# Field tables

def _build_tables():
    exp = [0] * 510
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY
    for power in range(255, 510):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = _build_tables()
EXP_ARRAY = np.array(EXP, dtype=np.int64)
LOG_ARRAY = np.array(LOG, dtype=np.int64)

MUL = np.zeros((256, 256), dtype=np.uint8)
MUL[1:, 1:] = EXP_ARRAY[LOG_ARRAY[1:, None] + LOG_ARRAY[None, 1:]]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    # inv(0) = 0, as in the hardware
    if a == 0:
        return 0
    return EXP[(255 - LOG[a]) % 255]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def gf_pow(a, n):
    if n == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % 255]


def alpha_pow(n):
    return EXP[n % 255]


def position_of(value):
    """Position p with alpha^p = value, or None for zero."""
    if value == 0:
        return None
    return LOG[value]


def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


# Evaluation points alpha^(-p) for p = 0..127, by power
POSITIONS = np.arange(LINE_BITS)
INVERSE_POWERS = [np.ones(LINE_BITS, dtype=np.int64)]
for _degree in range(1, 7):
    INVERSE_POWERS.append(EXP_ARRAY[(-_degree * POSITIONS) % 255])


def find_roots(coefficients):
    """Positions p in 0..127 with coefficients(alpha^(-p)) = 0, ascending."""
    value = np.zeros(LINE_BITS, dtype=np.uint8)
    for degree, coefficient in enumerate(coefficients):
        value ^= MUL[coefficient][INVERSE_POWERS[degree]]
    return [int(p) for p in np.flatnonzero(value == 0)]


# Line syndromes

def _syndrome_bit_matrix():
    position = LINE_BITS - 1 - np.arange(LINE_BITS)
    matrix = np.zeros((LINE_BITS, 24), dtype=np.int64)
    for group, power in enumerate((1, 3, 5)):
        element = EXP_ARRAY[(power * position) % 255]
        for bit in range(8):
            matrix[:, 8 * group + bit] = (element >> bit) & 1
    return matrix


SYNDROME_BITS = _syndrome_bit_matrix()
BYTE_WEIGHTS = 1 << np.arange(8, dtype=np.int64)


def line_syndromes(lines):
    """S1, S3 and S5 of each line; bit b of a line sits at position 127 - b."""
    lines = np.atleast_2d(lines).astype(np.int64)
    bits = (lines @ SYNDROME_BITS) & 1
    values = bits.reshape(-1, 3, 8) @ BYTE_WEIGHTS
    return values[:, 0], values[:, 1], values[:, 2]


def position_syndromes(positions):
    s1 = s3 = s5 = 0
    for p in positions:
        s1 ^= alpha_pow(p)
        s3 ^= alpha_pow(3 * p)
        s5 ^= alpha_pow(5 * p)
    return s1, s3, s5


# Inner BCH decode

def bch_locator(level, s1, s3, s5):
    """Locator coefficients [1, L1, L2, L3] or None, and the branch taken."""
    if level == 1:
        if s1 == 0:
            return [1], "zero"
        return [1, s1], "single"

    if level == 2:
        if s1 == 0 and s3 == 0:
            return [1], "zero"
        if s1 == 0:
            return None, "s1_zero"
        delta = s3 ^ gf_pow(s1, 3)
        if delta == 0:
            return [1, s1], "single"
        return [1, s1, gf_div(delta, s1)], "double"

    if s1 == 0 and s3 == 0 and s5 == 0:
        return [1], "zero"
    delta = gf_pow(s1, 3) ^ s3
    if delta == 0:
        if s1 != 0 and s5 == gf_pow(s1, 5):
            return [1, s1], "single"
        return None, "degenerate"
    l2 = gf_div(gf_mul(gf_mul(s1, s1), s3) ^ s5, delta)
    l3 = delta ^ gf_mul(s1, l2)
    if l3 == 0:
        return [1, s1, l2], "double"
    return [1, s1, l2, l3], "triple"


def bch_decode(level, s1, s3, s5):
    """Returns (ok, line indices ascending, branch). Syndromes above the level are ignored."""
    if level < 2:
        s3 = 0
    if level < 3:
        s5 = 0
    locator, branch = bch_locator(level, s1, s3, s5)
    if locator is None:
        return False, [], branch + "_fail"
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    degree = len(locator) - 1
    if degree == 0:
        return True, [], branch
    roots = find_roots(locator)
    if len(roots) != degree:
        return False, [], branch + "_fail"
    return True, sorted(LINE_BITS - 1 - p for p in roots), branch


# Outer RS code

RS_WEIGHTS = [None] + [EXP_ARRAY[(m * (LINES - 1 - np.arange(LINES))) % 255] for m in range(1, 7)]


def rs_syndromes(vector, t):
    """R_1 .. R_2t of a 128-symbol vector; symbol k sits at position 127 - k."""
    vector = np.asarray(vector, dtype=np.int64)
    return [int(np.bitwise_xor.reduce(MUL[vector, RS_WEIGHTS[m]])) for m in range(1, 2 * t + 1)]


def rs_error_syndromes(errors, t):
    syndromes = [0] * (2 * t)
    for index, value in errors:
        q = LINES - 1 - index
        for m in range(1, 2 * t + 1):
            syndromes[m - 1] ^= gf_mul(value, alpha_pow(m * q))
    return syndromes


def berlekamp_massey(syndromes):
    connection = [1]
    previous = [1]
    length = 0
    shift = 1
    last = 1
    for n, syndrome in enumerate(syndromes):
        discrepancy = syndrome
        for i in range(1, min(length, len(connection) - 1) + 1):
            discrepancy ^= gf_mul(connection[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue

        scale = gf_div(discrepancy, last)
        updated = connection + [0] * max(0, len(previous) + shift - len(connection))
        for i, coefficient in enumerate(previous):
            updated[i + shift] ^= gf_mul(scale, coefficient)
        if 2 * length <= n:
            previous = connection
            length = n + 1 - length
            last = discrepancy
            shift = 1
        else:
            shift += 1
        connection = updated

    while len(connection) > 1 and connection[-1] == 0:
        connection.pop()
    return connection, length


def rs_decode(syndromes, t):
    """Returns (ok, [(line index, value)] ascending, branch)."""
    if not any(syndromes):
        return True, [], "zero"
    locator, length = berlekamp_massey(syndromes)
    if length > t:
        return False, [], "length_fail"
    roots = find_roots(locator)
    if len(roots) != length:
        return False, [], "roots_fail"

    # Forney with roots alpha^1 .. alpha^2t
    evaluator = [0] * (2 * t)
    for i, syndrome in enumerate(syndromes):
        for j, coefficient in enumerate(locator):
            if i + j < 2 * t:
                evaluator[i + j] ^= gf_mul(syndrome, coefficient)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    errors = []
    for q in roots:
        x = alpha_pow(-q)
        value = gf_mul(poly_eval(evaluator, x), gf_inv(poly_eval(derivative, x)))
        errors.append((LINES - 1 - q, value))
    return True, sorted(errors), "success"


# Encoder

def _element_bits(exponents):
    element = EXP_ARRAY[exponents % 255]
    return np.stack([(element >> bit) & 1 for bit in range(8)]).astype(np.uint8)


def parity_check_matrix():
    """Every GF(2) check of the code, one row per check bit, variable i*128 + j."""
    position = LINE_BITS - 1 - np.arange(LINE_BITS)
    row_position = position[:, None]
    column_position = position[None, :]
    blocks = []

    # Rows and columns in C1
    line_bits = _element_bits(position)
    for i in range(LINES):
        block = np.zeros((8, LINES, LINE_BITS), dtype=np.uint8)
        block[:, i, :] = line_bits
        blocks.append(block)
    for j in range(LINE_BITS):
        block = np.zeros((8, LINES, LINE_BITS), dtype=np.uint8)
        block[:, :, j] = line_bits
        blocks.append(block)

    # Coset vectors in the outer RS codes
    for power, t in ((3, RS_T3), (5, RS_T5)):
        for m in range(1, 2 * t + 1):
            blocks.append(_element_bits(m * row_position + power * column_position))
            blocks.append(_element_bits(power * row_position + m * column_position))

    dense = np.concatenate(blocks).reshape(-1, ARRAY_BITS)
    return dense


def pack_bits(bits):
    return np.packbits(bits, axis=-1, bitorder="little").view("<u8")


class Encoder:
    """Systematic encoder from the parity checks in reduced row echelon form."""

    VERSION = "gccd-encoder-1-descending"

    def __init__(self, use_cache=True):
        digest = hashlib.sha1(f"{self.VERSION}-{FIELD_POLY:x}".encode()).hexdigest()[:12]
        cache_file = CACHE_DIR / f"encoder-{digest}.npz"
        loaded = False
        if use_cache and cache_file.exists():
            try:
                with np.load(cache_file) as data:
                    self.pivots = data["pivots"]
                    self.reduced = data["reduced"]
                loaded = True
            except (OSError, KeyError, ValueError):
                loaded = False
        if not loaded:
            self.pivots, self.reduced = self._eliminate()
            if use_cache:
                try:
                    CACHE_DIR.mkdir(parents=True, exist_ok=True)
                    np.savez(cache_file, pivots=self.pivots, reduced=self.reduced)
                except OSError:
                    pass
        self.from_cache = loaded
        is_pivot = np.zeros(ARRAY_BITS, dtype=bool)
        is_pivot[self.pivots] = True
        self.information_positions = np.flatnonzero(~is_pivot)
        self.information_bits = len(self.information_positions)

    @staticmethod
    def _eliminate():
        matrix = pack_bits(parity_check_matrix()).copy()
        rows = matrix.shape[0]
        pivots = []
        rank = 0
        for variable in range(ARRAY_BITS - 1, -1, -1):
            word = variable >> 6
            bit = np.uint64(variable & 63)
            candidates = np.flatnonzero((matrix[rank:, word] >> bit) & np.uint64(1))
            if len(candidates) == 0:
                continue
            chosen = rank + candidates[0]
            if chosen != rank:
                matrix[[rank, chosen]] = matrix[[chosen, rank]]
            hits = ((matrix[:, word] >> bit) & np.uint64(1)).astype(bool)
            hits[rank] = False
            matrix[hits] ^= matrix[rank]
            pivots.append(variable)
            rank += 1
            if rank == rows:
                break
        return np.array(pivots, dtype=np.int64), matrix[:rank].copy()

    def encode(self, information):
        """Codeword array [row][column] from information bits in ascending variable order."""
        bits = np.zeros(ARRAY_BITS, dtype=np.uint8)
        bits[self.information_positions] = np.asarray(information, dtype=np.uint8) & 1
        packed = pack_bits(bits)
        parity = np.bitwise_count(self.reduced & packed).sum(axis=1) & 1
        bits[self.pivots] = parity.astype(np.uint8)
        return bits.reshape(LINES, LINE_BITS)

    def random_codeword(self, rng):
        return self.encode(rng.integers(0, 2, self.information_bits, dtype=np.uint8))


def codeword_violations(array):
    """Names of the code's constraints that the array breaks (empty for a codeword)."""
    violations = []
    for axis, lines in (("row", array), ("column", array.T)):
        s1, s3, s5 = line_syndromes(lines)
        bad = np.flatnonzero(s1)
        if len(bad):
            violations.append(f"{axis} S1 nonzero in {len(bad)} lines")
        if any(rs_syndromes(s3, RS_T3)):
            violations.append(f"{axis} S3 vector outside RS T=3")
        if any(rs_syndromes(s5, RS_T5)):
            violations.append(f"{axis} S5 vector outside RS T=2")
    return violations


# Decoder

@dataclass
class PassReport:
    name: str
    axis: str
    level: int
    corrections: int = 0
    failures: int = 0
    rs_failed: bool = False
    flips: list = field(default_factory=list)
    failed_lines: list = field(default_factory=list)


@dataclass
class DecodeResult:
    array: np.ndarray
    uncorrectable: bool
    corrected: int
    passes: list
    reasons: list

    @property
    def status(self):
        return (int(self.uncorrectable) << 10) | self.corrected

    def pass_report(self, name):
        return next(report for report in self.passes if report.name == name)


def run_pass(array, name, axis, level):
    report = PassReport(name, axis, level)
    lines = array if axis == "row" else array.T
    s1, s3, s5 = line_syndromes(lines)

    # Coset error values from the outer codes
    e3 = np.zeros(LINES, dtype=np.int64)
    e5 = np.zeros(LINES, dtype=np.int64)
    if level >= 2:
        ok, errors, _ = rs_decode(rs_syndromes(s3, RS_T3), RS_T3)
        report.rs_failed |= not ok
        for index, value in errors:
            e3[index] = value
    if level == 3:
        ok, errors, _ = rs_decode(rs_syndromes(s5, RS_T5), RS_T5)
        report.rs_failed |= not ok
        for index, value in errors:
            e5[index] = value
    if report.rs_failed:
        return report

    # Line decodes
    for k in range(LINES):
        if s1[k] == 0 and e3[k] == 0 and e5[k] == 0:
            continue
        ok, indices, _ = bch_decode(level, int(s1[k]), int(e3[k]), int(e5[k]))
        if not ok:
            report.failures += 1
            report.failed_lines.append(k)
            continue
        for index in indices:
            lines[k, index] ^= 1
            report.flips.append((k, index) if axis == "row" else (index, k))
        report.corrections += len(indices)
    return report


def decode(received):
    """Six passes R1 C1 R2 C2 R3 C3 on a copy of the received array."""
    array = np.array(received, dtype=np.uint8, copy=True)
    reports = [run_pass(array, name, axis, level) for name, axis, level in PASSES]

    return lane_status(array, reports)


def lane_status(array, reports):
    """Status of a decoded array from its six pass reports."""
    last = reports[-1]
    reasons = []
    if last.rs_failed:
        reasons.append("C3 RS decode failed")
    if last.failures:
        reasons.append(f"C3 failed on {last.failures} columns")
    rows_left = int(np.count_nonzero(line_syndromes(array)[0]))
    if rows_left:
        reasons.append(f"{rows_left} rows with S1 nonzero after C3")
    corrected = min(sum(report.corrections for report in reports), CORRECTED_MAX)
    return DecodeResult(array, bool(reasons), corrected, reports, reasons)


def error_states(mask, result):
    """Error sets (row, column) before each pass and after the last one."""
    errors = set(zip(*np.nonzero(mask)))
    errors = {(int(i), int(j)) for i, j in errors}
    states = [set(errors)]
    for report in result.passes:
        errors ^= set(report.flips)
        states.append(set(errors))
    return states


def pass_summary(result):
    parts = []
    for report in result.passes:
        text = f"{report.name} {report.corrections}"
        if report.failures:
            text += f" ({report.failures} lines failed)"
        if report.rs_failed:
            text += " (RS failed)"
        parts.append(text)
    return ", ".join(parts)


# Error injection

def mask_from_bits(bits):
    mask = np.zeros((LINES, LINE_BITS), dtype=np.uint8)
    for i, j in bits:
        mask[i, j] ^= 1
    return mask


def random_errors(rng, count):
    chosen = rng.choice(ARRAY_BITS, size=count, replace=False)
    mask = np.zeros(ARRAY_BITS, dtype=np.uint8)
    mask[chosen] = 1
    return mask.reshape(LINES, LINE_BITS)


def row_burst(row, first_column, length):
    return mask_from_bits((row, (first_column + n) % LINE_BITS) for n in range(length))


def column_burst(column, first_row, length):
    return mask_from_bits(((first_row + n) % LINES, column) for n in range(length))


def block_errors(rows, columns):
    return mask_from_bits((i, j) for i in rows for j in columns)


def level1_fails(positions):
    """True if a t = 1 decode of errors at these line indices finds nothing."""
    s1 = 0
    for index in positions:
        s1 ^= alpha_pow(LINE_BITS - 1 - index)
    return s1 != 0 and position_of(s1) >= LINE_BITS


def corrected_exactly(codeword, result):
    return not result.uncorrectable and np.array_equal(result.array, codeword)


def search(rng, candidate, predicate, tries=20000):
    """First candidate pattern whose decode meets the predicate; decodes depend only on the errors."""
    zero = np.zeros((LINES, LINE_BITS), dtype=np.uint8)
    for _ in range(tries):
        mask, text = candidate(rng)
        result = decode(mask)
        if predicate(mask, result) and corrected_exactly(zero, result):
            return mask, text
    raise RuntimeError("no error pattern found for " + candidate.__name__)


def _distinct(rng, count, low=0, high=LINES, include=()):
    chosen = list(include)
    while len(chosen) < count:
        value = int(rng.integers(low, high))
        if value not in chosen:
            chosen.append(value)
    return chosen


# Review case R3: level-1 column miscorrection undone at level 2

def miscorrection_candidate(rng):
    rows = _distinct(rng, 2)
    columns = _distinct(rng, 3)
    bits = [(rows[0], columns[0]), (rows[0], columns[1]), (rows[1], columns[0]), (rows[1], columns[2])]
    text = (f"rows {rows[0]} and {rows[1]} with two errors each, sharing column {columns[0]} "
            f"(other columns {columns[1]} and {columns[2]})")
    return mask_from_bits(bits), text


def shows_miscorrection_undone(mask, result):
    states = error_states(mask, result)
    before_c1 = states[1]
    miscorrected = {bit for bit in result.pass_report("C1").flips if bit not in before_c1}
    return bool(miscorrected & set(result.pass_report("R2").flips))


# Review case R6: more column corrections in one row than a row list holds

def row_burst_candidate(rng, row=None, length=4):
    if row is None:
        row = int(rng.integers(0, LINES))
    first = int(rng.integers(0, LINE_BITS - length + 1))
    text = f"{length}-bit burst along row {row}, columns {first} to {first + length - 1}"
    return row_burst(row, first, length), text


def shows_row_overflow(mask, result):
    row = int(np.flatnonzero(mask.any(axis=1))[0])
    before_c1 = error_states(mask, result)[1]
    column_fixes = [bit for bit in result.pass_report("C1").flips if bit[0] == row]
    return any(bit[0] == row for bit in before_c1) and len(column_fixes) > 3


# Review case R7: corrections on the words that the next pass reads first

FIRST_SLICE_ROWS = (0, 32, 64, 96)


def row_fix_read_first(report):
    """Row-pass flips in the first slice (rows 0, 32, 64, 96 of tile column 0) of the next column pass."""
    return [bit for bit in report.flips if bit[0] in FIRST_SLICE_ROWS and bit[1] < TILE_BITS]


def column_fix_read_first(report):
    """Column-pass flips in row 0 and the last tile column, read first by the next row pass or drain."""
    return [bit for bit in report.flips if bit[0] == 0 and bit[1] >= LINE_BITS - TILE_BITS]


def level1_first_read_candidate(rng):
    single_column = int(rng.integers(0, TILE_BITS))
    pair = _distinct(rng, 2, LINE_BITS - TILE_BITS, LINE_BITS)
    bits = [(96, single_column), (0, pair[0]), (0, pair[1])]
    text = (f"single error at row 96 column {single_column}, "
            f"two errors in row 0 at columns {pair[0]} and {pair[1]}")
    return mask_from_bits(bits), text


def shows_level1_first_read(mask, result):
    return (bool(row_fix_read_first(result.pass_report("R1")))
            and bool(column_fix_read_first(result.pass_report("C1"))))


def level2_row_candidate(rng):
    rows = _distinct(rng, 2, include=(96,))
    columns = [int(rng.integers(0, TILE_BITS))]
    columns = _distinct(rng, 2, include=columns)
    text = f"2 x 2 block, rows {rows[0]} and {rows[1]}, columns {columns[0]} and {columns[1]}"
    return block_errors(rows, columns), text


def shows_level2_row_first_read(mask, result):
    return bool(row_fix_read_first(result.pass_report("R2")))


def level2_column_candidate(rng):
    rows = _distinct(rng, 2, include=(0,))
    columns = [int(rng.integers(LINE_BITS - TILE_BITS, LINE_BITS))]
    columns = _distinct(rng, 3, include=columns)
    text = f"2 x 3 block, rows {rows[0]} and {rows[1]}, columns {columns[0]}, {columns[1]} and {columns[2]}"
    return block_errors(rows, columns), text


def shows_level2_column_first_read(mask, result):
    return bool(column_fix_read_first(result.pass_report("C2")))


def _s5_free_triple(rng, include):
    """Three line indices, the first given, whose errors have S5 = 0 (so an RS T=2 decode sees none)."""
    while True:
        indices = _distinct(rng, 3, include=(include,))
        s5 = 0
        for index in indices:
            s5 ^= alpha_pow(5 * (LINE_BITS - 1 - index))
        if s5 == 0:
            return indices


def level3_row_candidate(rng):
    columns = _s5_free_triple(rng, int(rng.integers(0, TILE_BITS)))
    rows = _distinct(rng, 3, include=(96,))
    text = (f"3 x 3 block, rows {rows[0]}, {rows[1]} and {rows[2]}, columns {columns[0]}, {columns[1]} "
            f"and {columns[2]} (row pattern with S5 = 0)")
    return block_errors(rows, columns), text


def shows_level3_row_first_read(mask, result):
    return bool(row_fix_read_first(result.pass_report("R3")))


def level3_column_candidate(rng):
    rows = _s5_free_triple(rng, 0)
    columns = _distinct(rng, 3, include=(int(rng.integers(LINE_BITS - TILE_BITS, LINE_BITS)),))
    text = (f"3 x 3 block, rows {rows[0]}, {rows[1]} and {rows[2]}, columns {columns[0]}, {columns[1]} "
            f"and {columns[2]} (column pattern with S5 = 0)")
    return block_errors(rows, columns), text


def shows_level3_column_first_read(mask, result):
    return bool(column_fix_read_first(result.pass_report("C3")))


# Uncorrectable patterns

def square_block(first_row, first_column, size):
    rows = range(first_row, first_row + size)
    columns = range(first_column, first_column + size)
    return block_errors(rows, columns)
