# Uplink long scrambling code

from functools import lru_cache

import numpy as np

STATE_BITS = 25
STATE_MASK = (1 << STATE_BITS) - 1
CODE_NUMBER_MASK = (1 << 24) - 1
FRAME_CHIPS = 38400

# Feedback of X^25 + X^3 + 1 and X^25 + X^3 + X^2 + X + 1
X_FEEDBACK = (1 << 0) | (1 << 3)
Y_FEEDBACK = (1 << 0) | (1 << 1) | (1 << 2) | (1 << 3)

# Taps that give the second code, shifted by C2_SHIFT chips
C2_X_TAPS = (1 << 4) | (1 << 7) | (1 << 18)
C2_Y_TAPS = (1 << 4) | (1 << 6) | (1 << 17)
C2_SHIFT = 16777232


def parity(value):
    return bin(value).count("1") & 1


def initial_state(code):
    return (1 << 24) | (code & CODE_NUMBER_MASK), STATE_MASK


def step(x, y):
    x_new = parity(x & X_FEEDBACK)
    y_new = parity(y & Y_FEEDBACK)
    return (x >> 1) | (x_new << 24), (y >> 1) | (y_new << 24)


def c1(x, y):
    return (x ^ y) & 1


def c2(x, y):
    return parity(x & C2_X_TAPS) ^ parity(y & C2_Y_TAPS)


class CodeGenerator:
    """Chip source of one partition, loaded with the state at an even code index."""

    def __init__(self, x, y, code, index):
        if index & 1:
            raise ValueError("code index must be even")
        self.x = x & STATE_MASK
        self.y = y & STATE_MASK
        self.code = code & CODE_NUMBER_MASK
        self.index = index
        self.held_c2 = 0

    def next(self):
        # Hold c2 from the even index for the odd index after it
        if self.index & 1 == 0:
            self.held_c2 = c2(self.x, self.y)
        cr = c1(self.x, self.y)
        ci = cr ^ (self.index & 1) ^ self.held_c2

        if self.index == FRAME_CHIPS - 1:
            self.index = 0
            self.x, self.y = initial_state(self.code)
        else:
            self.index += 1
            self.x, self.y = step(self.x, self.y)
        return cr, ci


def code_chips(x, y, code, index, count):
    generator = CodeGenerator(x, y, code, index)
    chips = np.zeros((2, count), dtype=np.uint8)
    for position in range(count):
        chips[0, position], chips[1, position] = generator.next()
    return chips[0], chips[1]


@lru_cache(maxsize=64)
def frame_chips(code):
    x, y = initial_state(code)
    cr, ci = code_chips(x, y, code, 0, FRAME_CHIPS)
    cr.setflags(write=False)
    ci.setflags(write=False)
    return cr, ci


# GF(2) matrices over the 25-bit state, one integer per row
def transition_matrix(feedback):
    rows = [1 << (bit + 1) for bit in range(STATE_BITS - 1)]
    rows.append(feedback)
    return rows


def matrix_multiply(left, right):
    product = []
    for row in left:
        value = 0
        for bit in range(STATE_BITS):
            if (row >> bit) & 1:
                value ^= right[bit]
        product.append(value)
    return product


def matrix_power(matrix, exponent):
    result = [1 << bit for bit in range(STATE_BITS)]
    base = list(matrix)
    while exponent:
        if exponent & 1:
            result = matrix_multiply(result, base)
        base = matrix_multiply(base, base)
        exponent >>= 1
    return result


def matrix_apply(matrix, state):
    value = 0
    for bit, row in enumerate(matrix):
        value |= parity(row & state) << bit
    return value


X_STEP = transition_matrix(X_FEEDBACK)
Y_STEP = transition_matrix(Y_FEEDBACK)


def state_at(code, index):
    """State (x, y) of code number `code` at a code index inside the frame."""
    if not 0 <= index < FRAME_CHIPS:
        raise ValueError("code index outside the frame")
    x, y = initial_state(code)
    return (matrix_apply(matrix_power(X_STEP, index), x),
            matrix_apply(matrix_power(Y_STEP, index), y))
