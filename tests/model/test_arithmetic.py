# ============================================================================
# test_arithmetic.py : rounding, saturation and datapath arithmetic
# ============================================================================

import random
from fractions import Fraction
from math import floor

import pytest

from poteau_model.arithmetic import (COS_ONE, advance_entry, mac, output_byte, requantize,
                                     rotate, round_half_even, round_to_odd)

TRIG_MAX = (1 << 20) - 1
TRIG_MIN = -(1 << 20)


def exact_round_half_even(value):
    quotient = floor(value)
    remainder = value - quotient
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and quotient % 2):
        quotient += 1
    return quotient


# ----------------------------------------------------------------------------
# Round half to even
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, expected", [
    (40, 4, 2),      # 2.5
    (56, 4, 4),      # 3.5
    (8, 4, 0),       # 0.5
    (24, 4, 2),      # 1.5
    (-40, 4, -2),    # -2.5
    (-56, 4, -4),    # -3.5
    (-8, 4, 0),      # -0.5
    (-24, 4, -2),    # -1.5
    (41, 4, 3),
    (39, 4, 2),
    (-41, 4, -3),
    (-39, 4, -2),
    (3 << 22, 23, 2),
    (-(3 << 22), 23, -2),
    (5 << 22, 23, 2),
    (-(5 << 22), 23, -2),
    (7, 0, 7),
])
def test_round_half_even(value, shift, expected):
    assert round_half_even(value, shift) == expected


# ----------------------------------------------------------------------------
# Round to odd
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, expected", [
    (81, 1, 41),
    (80, 1, 40),
    (82, 2, 21),     # 20.5 keeps the sticky bit
    (84, 2, 21),     # exact
    (80, 2, 20),     # exact and even
    (-81, 1, -41),
    (-82, 2, -21),
    (-86, 2, -21),   # floor -22, sticky
    (-80, 2, -20),
    (1, 31, 1),
    (-1, 31, -1),
    (0, 31, 0),
    (-5, 0, -5),
])
def test_round_to_odd(value, shift, expected):
    assert round_to_odd(value, shift) == expected


# ----------------------------------------------------------------------------
# Requantizer
# ----------------------------------------------------------------------------

def test_sum_81_gives_3():
    x = requantize(81, 1, 1)
    assert x == 41
    assert rotate(x, x, COS_ONE, 0) == (3, 3)


def test_shift_zero_is_exact():
    assert requantize(12345, 7, 0) == 86415
    assert requantize(-12345, 7, 0) == -86415


def test_shift_31():
    assert requantize(1 << 25, 0xFFFF, 31) == 1023
    assert requantize(-(1 << 25), 0xFFFF, 31) == -1023
    assert requantize(1 << 25, 1, 31) == 1
    assert requantize(-(1 << 25), 1, 31) == -1
    assert requantize(1 << 25, 0x8000, 31) == 1 << 9


@pytest.mark.parametrize("total, multiplier, expected", [
    (131071, 1, 131071),
    (131072, 1, 131071),
    (1 << 25, 0xFFFF, 131071),
    (-131072, 1, -131072),
    (-131073, 1, -131072),
    (-(1 << 25), 0xFFFF, -131072),
])
def test_requantizer_saturates(total, multiplier, expected):
    assert requantize(total, multiplier, 0) == expected


def test_zero_multiplier():
    assert requantize(1 << 25, 0, 0) == 0
    assert requantize(-(1 << 25), 0, 31) == 0


def test_requantizer_rejects_wide_sum():
    with pytest.raises(ValueError):
        requantize(1 << 27, 1, 0)


# ----------------------------------------------------------------------------
# Output rounding and rotation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("x, expected", [
    (2039, 127),     # 127.4375
    (2040, 127),     # 127.5 rounds to 128 and saturates
    (131071, 127),
    (-2048, -128),
    (-2056, -128),   # -128.5 rounds to -128
    (-2057, -128),   # -128.5625 rounds to -129 and saturates
    (-131072, -128),
])
def test_output_saturates(x, expected):
    assert rotate(x, 0, COS_ONE, 0)[0] == expected
    assert output_byte(x << 19) == expected


def test_rotation_by_quarter_turn():
    assert rotate(160, 48, 0, COS_ONE) == (-3, 10)
    assert rotate(160, 48, COS_ONE, 0) == (10, 3)


def test_rotator_extremes():
    assert rotate(131071, 0, TRIG_MAX, TRIG_MIN) == (127, -128)
    assert rotate(-131072, 0, TRIG_MAX, TRIG_MIN) == (-128, 127)
    assert rotate(-131072, -131072, TRIG_MIN, TRIG_MAX) == (127, 0)
    assert rotate(131071, 131071, TRIG_MAX, TRIG_MIN) == (127, 0)


def test_value_rows_round_once():
    generator = random.Random(0x5EED)
    for _ in range(20000):
        total = generator.randint(-(1 << 25), 1 << 25)
        if generator.random() < 0.2:
            total = generator.randint(-200, 200)
        multiplier = generator.randint(0, 0xFFFF)
        shift = generator.randint(0, 31)
        single = exact_round_half_even(Fraction(total * multiplier, 1 << (shift + 4)))
        expected = min(max(single, -128), 127)
        x = requantize(total, multiplier, shift)
        assert rotate(x, x, COS_ONE, 0) == (expected, expected), (total, multiplier, shift)


def test_value_rows_round_once_at_ties():
    for total in range(-300, 301):
        for shift in range(0, 6):
            single = exact_round_half_even(Fraction(total, 1 << (shift + 4)))
            expected = min(max(single, -128), 127)
            assert output_byte(requantize(total, 1, shift) << 19) == expected


# ----------------------------------------------------------------------------
# Multiply-accumulate
# ----------------------------------------------------------------------------

def test_mac_extremes():
    assert mac([-128] * 2048, [-128] * 2048) == 1 << 25
    assert mac([127] * 2048, [-128] * 2048) == -127 << 18
    assert mac([3, -4, 5], [7, 8, -9]) == 21 - 32 - 45


def test_mac_rejects_wide_operand():
    with pytest.raises(ValueError):
        mac([128], [1])


# ----------------------------------------------------------------------------
# Position advance
# ----------------------------------------------------------------------------

def test_advance_quarter_turn():
    assert advance_entry(COS_ONE, 0, 0, COS_ONE) == (0, COS_ONE)
    assert advance_entry(0, COS_ONE, 0, COS_ONE) == (-COS_ONE, 0)


def test_advance_rounds_half_even():
    # 3 * 2^18 / 2^19 is 1.5, and 5 * 2^18 / 2^19 is 2.5
    assert advance_entry(3, 0, 1 << 18, 0) == (2, 0)
    assert advance_entry(5, 0, 1 << 18, 0) == (2, 0)
    assert advance_entry(-3, 0, 1 << 18, 0) == (-2, 0)
    assert advance_entry(-5, 0, 1 << 18, 0) == (-2, 0)


def test_advance_saturates():
    assert advance_entry(TRIG_MAX, TRIG_MIN, TRIG_MAX, TRIG_MAX) == (TRIG_MAX, -2)
    assert advance_entry(TRIG_MIN, TRIG_MAX, TRIG_MAX, TRIG_MAX) == (TRIG_MIN, -2)
    assert advance_entry(TRIG_MIN, TRIG_MIN, TRIG_MIN, TRIG_MAX) == (TRIG_MAX, 2)
    assert advance_entry(TRIG_MAX, TRIG_MAX, TRIG_MAX, TRIG_MAX) == (0, TRIG_MAX)
