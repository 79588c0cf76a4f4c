# Code table and table checks
import argparse
import sys
from functools import cached_property

import numpy as np

from . import gf64

CIRCULANT = 96
ROWS = 4
BLOCKS = 36
DATA_BLOCKS = 32
LANES = 12
WORDS_PER_BLOCK = CIRCULANT // LANES
WORDS = BLOCKS * WORDS_PER_BLOCK
SYMBOLS = BLOCKS * CIRCULANT
DATA_SYMBOLS = DATA_BLOCKS * CIRCULANT
CHECKS = ROWS * CIRCULANT
MAX_STEP = 12
SEPARATION = 7

# block: missing row, offsets of rows 0..3, coefficients of rows 0..3
TABLE = (
    (1, (19, 82, 7, 38), (1, 0, 41, 39)),
    (0, (24, 86, 16, 39), (0, 30, 63, 16)),
    (2, (26, 91, 18, 42), (40, 51, 0, 62)),
    (0, (30, 7, 25, 47), (0, 48, 15, 14)),
    (3, (34, 12, 34, 54), (46, 9, 36, 0)),
    (3, (38, 18, 41, 59), (38, 26, 9, 0)),
    (3, (43, 25, 47, 69), (38, 55, 45, 0)),
    (3, (49, 30, 48, 73), (10, 11, 23, 0)),
    (1, (53, 35, 53, 75), (44, 0, 55, 54)),
    (0, (62, 40, 57, 79), (0, 55, 4, 24)),
    (3, (69, 46, 67, 91), (2, 48, 60, 0)),
    (0, (69, 53, 69, 5), (0, 44, 43, 32)),
    (3, (71, 61, 73, 6), (29, 6, 3, 0)),
    (3, (73, 61, 83, 17), (45, 46, 29, 0)),
    (0, (77, 66, 83, 19), (0, 51, 9, 25)),
    (3, (80, 68, 84, 31), (61, 42, 18, 0)),
    (2, (83, 72, 0, 41), (50, 4, 0, 3)),
    (1, (84, 74, 2, 48), (34, 0, 3, 12)),
    (0, (0, 78, 13, 53), (0, 15, 40, 47)),
    (2, (9, 87, 23, 61), (19, 34, 0, 8)),
    (0, (17, 89, 23, 64), (0, 49, 37, 20)),
    (0, (26, 1, 23, 69), (0, 12, 3, 38)),
    (0, (29, 12, 28, 69), (0, 7, 31, 10)),
    (0, (37, 23, 33, 69), (0, 49, 58, 17)),
    (3, (43, 25, 33, 70), (58, 56, 8, 0)),
    (1, (54, 27, 35, 72), (36, 0, 51, 53)),
    (3, (57, 34, 41, 79), (6, 44, 22, 0)),
    (0, (66, 44, 48, 86), (0, 9, 52, 15)),
    (1, (68, 54, 57, 0), (15, 0, 22, 38)),
    (3, (76, 56, 57, 8), (29, 52, 23, 0)),
    (3, (83, 58, 63, 9), (37, 50, 62, 0)),
    (1, (89, 60, 71, 15), (46, 0, 43, 1)),
    (0, (4, 61, 80, 15), (0, 37, 59, 5)),
    (1, (7, 70, 86, 24), (47, 0, 18, 37)),
    (2, (8, 74, 87, 35), (36, 54, 0, 12)),
    (3, (18, 77, 1, 37), (1, 48, 35, 0)),
)


class Code:
    def __init__(self, table=TABLE):
        self.table = tuple((missing, tuple(offsets), tuple(coefs)) for missing, offsets, coefs in table)
        self.missing = [entry[0] for entry in self.table]
        self.offset = [[entry[1][row] for entry in self.table] for row in range(ROWS)]
        self.coef = [[entry[2][row] for entry in self.table] for row in range(ROWS)]
        self.rows = [[row for row in range(ROWS) if row != missing] for missing in self.missing]

        # list each variable's checks in row order (a, b, c)
        self.variable_checks = []
        self.variable_coefs = []
        for block in range(BLOCKS):
            for index in range(CIRCULANT):
                self.variable_checks.append(tuple(
                    row * CIRCULANT + (index + self.offset[row][block]) % CIRCULANT
                    for row in self.rows[block]))
                self.variable_coefs.append(tuple(self.coef[row][block] for row in self.rows[block]))

    def step(self, row, block):
        return (self.offset[row][(block + 1) % BLOCKS] - self.offset[row][block]) % CIRCULANT

    def syndrome(self, symbols):
        syndrome = [0] * CHECKS
        product = gf64.PRODUCT
        for checks, coefs, symbol in zip(self.variable_checks, self.variable_coefs, symbols):
            if symbol:
                for check, coef in zip(checks, coefs):
                    syndrome[check] ^= product[coef][symbol]
        return syndrome

    @cached_property
    def matrix(self):
        matrix = np.zeros((CHECKS, SYMBOLS), dtype=np.uint8)
        for variable, (checks, coefs) in enumerate(zip(self.variable_checks, self.variable_coefs)):
            for check, coef in zip(checks, coefs):
                matrix[check, variable] = coef
        return matrix

    @cached_property
    def parity_inverse(self):
        return gf64.invert_matrix(self.matrix[:, DATA_SYMBOLS:])


# check the table, each check returning its faults

def check_form(code):
    faults = []
    if len(code.table) != BLOCKS:
        faults.append(f"{len(code.table)} blocks, expected {BLOCKS}")
    for block, (missing, offsets, coefs) in enumerate(code.table):
        if missing not in range(ROWS):
            faults.append(f"block {block}: missing row {missing} out of range")
        for row in range(ROWS):
            if offsets[row] not in range(CIRCULANT):
                faults.append(f"block {block} row {row}: offset {offsets[row]} out of range")
            if row == missing and coefs[row] != 0:
                faults.append(f"block {block} row {row}: unused row has coefficient {coefs[row]}")
            if row != missing and coefs[row] not in range(1, 64):
                faults.append(f"block {block} row {row}: coefficient {coefs[row]} out of range")
    return faults


def check_steps(code):
    faults = []
    for row in range(ROWS):
        for block in range(BLOCKS):
            step = code.step(row, block)
            if step > MAX_STEP:
                faults.append(f"row {row} block {block} -> {(block + 1) % BLOCKS}: step {step} above {MAX_STEP}")
    return faults


def schedule_words(code):
    """Return, per check, the words that touch it in schedule order."""
    words = [[] for _ in range(CHECKS)]
    for variable, checks in enumerate(code.variable_checks):
        block, index = divmod(variable, CIRCULANT)
        for check in checks:
            words[check].append(block * WORDS_PER_BLOCK + index // LANES)
    return [sorted(touching) for touching in words]


def neighbour_distances(code):
    """Yield (check, word, next word, distance) around each check's cycle, wrap included."""
    for check, touching in enumerate(schedule_words(code)):
        for position, word in enumerate(touching):
            following = touching[(position + 1) % len(touching)]
            distance = (following - word) % WORDS if len(touching) > 1 else WORDS
            yield check, word, following, distance


def check_separation(code):
    return [f"check {check} (row {check // CIRCULANT}): words {word} and {following} are {distance} apart"
            for check, word, following, distance in neighbour_distances(code) if distance < SEPARATION]


def minimum_separation(code):
    return min(distance for *_, distance in neighbour_distances(code))


def check_parity(code):
    if code.parity_inverse is None:
        return ["parity part (blocks 32..35) is singular over GF(64)"]
    return []


def four_cycles(code):
    """Yield (block1, block2, row1, row2, product) for every 4-cycle of circulants."""
    for block1 in range(BLOCKS):
        for block2 in range(block1 + 1, BLOCKS):
            shared = [row for row in code.rows[block1] if row in code.rows[block2]]
            for first in range(len(shared)):
                for second in range(first + 1, len(shared)):
                    row1, row2 = shared[first], shared[second]
                    shift = (code.offset[row1][block1] - code.offset[row2][block1]
                             - code.offset[row1][block2] + code.offset[row2][block2]) % CIRCULANT
                    if shift:
                        continue
                    product = gf64.divide(
                        gf64.multiply(code.coef[row1][block1], code.coef[row2][block2]),
                        gf64.multiply(code.coef[row2][block1], code.coef[row1][block2]))
                    yield block1, block2, row1, row2, product


def check_cycles(code):
    return [f"blocks {block1},{block2} rows {row1},{row2}: 4-cycle with coefficient product 1"
            for block1, block2, row1, row2, product in four_cycles(code) if product == 1]


CHECKS_BY_NAME = {
    "form": check_form,
    "steps": check_steps,
    "separation": check_separation,
    "parity": check_parity,
    "cycles": check_cycles,
}


# break the table for one check at a time

def _edit(table, block, missing=None, offsets=None, coefs=None):
    rows = [list(entry) for entry in table]
    entry = rows[block]
    if missing is not None:
        entry[0] = missing
    if offsets is not None:
        entry[1] = tuple(offsets)
    if coefs is not None:
        entry[2] = tuple(coefs)
    return tuple(tuple(entry) for entry in rows)


def _determinant(matrix):
    # expand along the first row; signs vanish in characteristic 2
    if len(matrix) == 1:
        return matrix[0][0]
    total = 0
    for column, value in enumerate(matrix[0]):
        if value:
            minor = [row[:column] + row[column + 1:] for row in matrix[1:]]
            total ^= gf64.multiply(value, _determinant(minor))
    return total


def broken_table(kind):
    code = Code()
    table = TABLE
    if kind == "form":
        # give block 0 a coefficient on its unused row
        missing, offsets, coefs = table[0]
        coefs = list(coefs)
        coefs[missing] = 7
        return _edit(table, 0, coefs=coefs)

    if kind == "steps":
        # move the ring offset of row 1 at block 0, which block 0 does not use
        offsets = list(table[0][1])
        offsets[1] = (offsets[1] + 40) % CIRCULANT
        return _edit(table, 0, offsets=offsets)

    if kind == "separation":
        # shift row 1 of block 1 by half a circulant, the case where a flip stays invisible
        offsets = list(table[1][1])
        offsets[1] = (offsets[1] + 48) % CIRCULANT
        return _edit(table, 1, offsets=offsets)

    if kind == "parity":
        # choose one parity coefficient that makes the 4x4 coefficient matrix singular, and with it the parity part
        for block in range(DATA_BLOCKS, BLOCKS):
            for row in code.rows[block]:
                coefficients = [[code.coef[r][b] for b in range(DATA_BLOCKS, BLOCKS)] for r in range(ROWS)]
                column = block - DATA_BLOCKS
                coefficients[row][column] = 0
                rest = _determinant(coefficients)
                coefficients[row][column] = 1
                cofactor = rest ^ _determinant(coefficients)
                if rest and cofactor:
                    coefs = list(table[block][2])
                    coefs[row] = gf64.divide(rest, cofactor)
                    candidate = _edit(table, block, coefs=coefs)
                    if not check_cycles(Code(candidate)):
                        return candidate
        raise RuntimeError("no single parity coefficient makes the parity part singular")

    if kind == "cycles":
        # give the first data-block 4-cycle a coefficient product of 1
        for block1, block2, row1, row2, _ in four_cycles(code):
            if block2 < DATA_BLOCKS:
                coefs = list(table[block1][2])
                coefs[row1] = gf64.divide(gf64.multiply(code.coef[row2][block1], code.coef[row1][block2]),
                                          code.coef[row2][block2])
                return _edit(table, block1, coefs=coefs)
        raise RuntimeError("no 4-cycle among the data blocks")

    raise ValueError(f"unknown broken table {kind!r}")


def run_checks(code, verbose=True):
    """Run every check, print the outcome and return the names of the failing checks."""
    failed = []
    for name, check in CHECKS_BY_NAME.items():
        faults = check(code)
        if verbose:
            print(f"check {name:<10} {'FAIL' if faults else 'pass'}"
                  + (f" ({len(faults)} faults)" if faults else ""))
            for fault in faults[:5]:
                print(f"    {fault}")
            if len(faults) > 5:
                print(f"    ... {len(faults) - 5} more")
        if faults:
            failed.append(name)
    return failed


def describe(code):
    sums = [sum(code.step(row, block) for block in range(BLOCKS)) for row in range(ROWS)]
    cycles = list(four_cycles(code))
    pairs = {(block1, block2) for block1, block2, *_ in cycles}
    print(f"step sums per row: {sums}")
    print(f"largest step: {max(code.step(r, b) for r in range(ROWS) for b in range(BLOCKS))}")
    print(f"closest words sharing a check: {minimum_separation(code)}")
    print(f"4-cycles: {len(cycles)} row pairs in {len(pairs)} block pairs, "
          f"products {sorted({cycle[4] for cycle in cycles})}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model check", description="Check the code table.")
    parser.add_argument("--broken", choices=sorted(CHECKS_BY_NAME),
                        help="run the checks on a table broken for one check (must fail)")
    arguments = parser.parse_args(argv)

    if arguments.broken:
        print(f"table broken for check {arguments.broken}")
        code = Code(broken_table(arguments.broken))
    else:
        code = Code()
    describe(code)
    failed = run_checks(code)
    print(f"{len(CHECKS_BY_NAME) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
