# GF(64) arithmetic
import numpy as np

POLYNOMIAL = 0b1000011
ORDER = 63

# build the log and antilog tables
EXP = [0] * (2 * ORDER)
LOG = [0] * 64
value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x40:
        value ^= POLYNOMIAL
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("0 has no inverse in GF(64)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def divide(a, b):
    return multiply(a, inverse(b))


# build full tables
PRODUCT = [[multiply(a, b) for b in range(64)] for a in range(64)]
INVERSE = [0] + [inverse(a) for a in range(1, 64)]
PRODUCT_ARRAY = np.array(PRODUCT, dtype=np.uint8)
INVERSE_ARRAY = np.array(INVERSE, dtype=np.uint8)


def matrix_vector(matrix, vector):
    vector = np.asarray(vector, dtype=np.uint8)
    return np.bitwise_xor.reduce(PRODUCT_ARRAY[matrix, vector[None, :]], axis=1)


def invert_matrix(matrix):
    """Return the inverse of a square GF(64) matrix, or None if it is singular."""
    size = matrix.shape[0]
    work = np.concatenate([matrix.astype(np.uint8), np.eye(size, dtype=np.uint8)], axis=1)
    for column in range(size):
        pivots = np.nonzero(work[column:, column])[0]
        if len(pivots) == 0:
            return None
        pivot = column + pivots[0]
        if pivot != column:
            work[[column, pivot]] = work[[pivot, column]]
        work[column] = PRODUCT_ARRAY[INVERSE[work[column, column]], work[column]]

        # clear the column in every other row
        factors = work[:, column].copy()
        factors[column] = 0
        rows = np.nonzero(factors)[0]
        work[rows] ^= PRODUCT_ARRAY[factors[rows][:, None], work[column][None, :]]
    return work[:, size:]
