# Long scrambling code against 3GPP TS 25.213, section 4.3.2.2

import numpy as np
import pytest

from model import scrambling
from model.scrambling import (C2_SHIFT, FRAME_CHIPS, CodeGenerator, code_chips, frame_chips,
                              initial_state, matrix_apply, matrix_power, state_at)

# Figures typed from the standard
X_POLYNOMIAL = (25, 3, 0)
Y_POLYNOMIAL = (25, 3, 2, 1, 0)
SHIFT = 16_777_232
PERIOD = 2**25 - 1
CODES = (0, 1, 0x5A5A5A, 0xFFFFFF, 0x123456)


def sequence(first_values, polynomial, length):
    """x(i + 25) as the sum of x(i + e) for the lower exponents e of the polynomial."""
    values = list(first_values)
    lower = [exponent for exponent in polynomial if exponent < 25]
    while len(values) < length:
        i = len(values) - 25
        values.append(sum(values[i + exponent] for exponent in lower) % 2)
    return values


def standard_x(code, length):
    return sequence([(code >> bit) & 1 for bit in range(24)] + [1], X_POLYNOMIAL, length)


def standard_y(length):
    return sequence([1] * 25, Y_POLYNOMIAL, length)


def feedback_mask(polynomial):
    return sum(1 << exponent for exponent in polynomial if exponent < 25)


def test_polynomials():
    print("check the feedback of both generators")
    assert scrambling.X_FEEDBACK == feedback_mask(X_POLYNOMIAL)
    assert scrambling.Y_FEEDBACK == feedback_mask(Y_POLYNOMIAL)

    # The state steps as the recursion of the standard
    x, y = initial_state(0x3A5C11)
    reference_x = standard_x(0x3A5C11, 200)
    reference_y = standard_y(200)
    for i in range(150):
        assert [(x >> bit) & 1 for bit in range(25)] == reference_x[i:i + 25]
        assert [(y >> bit) & 1 for bit in range(25)] == reference_y[i:i + 25]
        x, y = scrambling.step(x, y)


@pytest.mark.parametrize("code", CODES)
def test_initial_states(code):
    print(f"check the initial state of code {code:#08x}")
    x, y = initial_state(code)
    assert [(x >> bit) & 1 for bit in range(24)] == [(code >> bit) & 1 for bit in range(24)]
    assert x >> 24 == 1
    assert y == 2**25 - 1
    assert state_at(code, 0) == (x, y)


def shifted_combination(polynomial, shift):
    """Bits of x(i) .. x(i + 24) whose sum is x(i + shift), from a GF(2) matrix power."""
    matrix = scrambling.transition_matrix(feedback_mask(polynomial))
    return matrix_power(matrix, shift)[0]


def test_c2_taps_are_c1_shifted():
    print(f"raise both step matrices to the power {SHIFT}")
    assert C2_SHIFT == SHIFT
    assert shifted_combination(X_POLYNOMIAL, SHIFT) == scrambling.C2_X_TAPS
    assert shifted_combination(Y_POLYNOMIAL, SHIFT) == scrambling.C2_Y_TAPS

    # Same check on the sequences themselves, the far end reached by a jump
    rng = np.random.default_rng(1)
    x_jump = matrix_power(scrambling.X_STEP, SHIFT)
    y_jump = matrix_power(scrambling.Y_STEP, SHIFT)
    for _ in range(20):
        x = int(rng.integers(1, 2**25))
        y = int(rng.integers(1, 2**25))
        far_x = matrix_apply(x_jump, x)
        far_y = matrix_apply(y_jump, y)
        assert scrambling.c2(x, y) == scrambling.c1(far_x, far_y)


def test_state_jump_matches_steps():
    print("compare a jump of 1,000 chips with single steps")
    x, y = initial_state(0x0F0F0F)
    for _ in range(1000):
        x, y = scrambling.step(x, y)
    assert state_at(0x0F0F0F, 1000) == (x, y)


@pytest.mark.parametrize("code", CODES[:3])
def test_complex_chip(code):
    print(f"build the complex chips of code {code:#08x} from the standard")
    length = 300
    z = np.array(standard_x(code, length)) ^ np.array(standard_y(length))

    # Second sequence at i + 16,777,232, jumped to from the state at 0
    x0, y0 = initial_state(code)
    far_x = matrix_apply(matrix_power(scrambling.X_STEP, SHIFT % PERIOD), x0)
    far_y = matrix_apply(matrix_power(scrambling.Y_STEP, SHIFT % PERIOD), y0)
    x_values = sequence([(far_x >> bit) & 1 for bit in range(25)], X_POLYNOMIAL, length)
    y_values = sequence([(far_y >> bit) & 1 for bit in range(25)], Y_POLYNOMIAL, length)
    far = np.array(x_values) ^ np.array(y_values)

    # C(i) = c1(i) (1 + j (-1)^i c2(2 floor(i/2))), bit 0 as +1 and bit 1 as -1
    index = np.arange(length)
    c1 = 1 - 2 * z
    c2 = 1 - 2 * far[2 * (index // 2)]
    imaginary = c1 * (-1) ** index * c2

    cr, ci = code_chips(x0, y0, code, 0, length)
    assert np.array_equal(1 - 2 * cr.astype(int), c1)
    assert np.array_equal(1 - 2 * ci.astype(int), imaginary)


def test_frame_restart():
    print(f"run the generator across the end of the {FRAME_CHIPS}-chip frame")
    code = 0x2B00D5
    x, y = initial_state(code)
    cr, ci = code_chips(x, y, code, 0, FRAME_CHIPS + 500)
    assert np.array_equal(cr[FRAME_CHIPS:], cr[:500])
    assert np.array_equal(ci[FRAME_CHIPS:], ci[:500])

    # Without the restart, the sequences go on differently
    for _ in range(FRAME_CHIPS):
        x, y = scrambling.step(x, y)
    assert (x, y) != initial_state(code)

    # A seed near the end wraps onto the start of the frame
    frame_cr, frame_ci = frame_chips(code)
    x, y = state_at(code, FRAME_CHIPS - 10)
    cr, ci = code_chips(x, y, code, FRAME_CHIPS - 10, 30)
    expected = np.r_[FRAME_CHIPS - 10:FRAME_CHIPS, 0:20]
    assert np.array_equal(cr, frame_cr[expected])
    assert np.array_equal(ci, frame_ci[expected])


def test_seed_index_must_be_even():
    print("refuse a generator seeded at an odd code index")
    with pytest.raises(ValueError):
        CodeGenerator(1, 1, 0, 101)
