# ============================================================================
# arithmetic.py : bit-exact datapath arithmetic
# ============================================================================

ACC_BITS = 28
PRODUCT_BITS = 44
REQUANT_BITS = 18
REQUANT_FRACTION = 4
TRIG_BITS = 21
TRIG_FRACTION = 19
ROTATE_SHIFT = REQUANT_FRACTION + TRIG_FRACTION
MULTIPLIER_BITS = 16
SHIFT_BITS = 5
COS_ONE = 1 << TRIG_FRACTION


# ----------------------------------------------------------------------------
# Integer formats
# ----------------------------------------------------------------------------

def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low, high = signed_range(bits)
    return min(max(value, low), high)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def check_signed(value, bits, name):
    low, high = signed_range(bits)
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {bits}-bit signed range")


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_to_odd(value, shift):
    quotient = value >> shift
    if value - (quotient << shift):
        quotient |= 1
    return quotient


# ----------------------------------------------------------------------------
# Multiply-accumulate
# ----------------------------------------------------------------------------

def mac(weights, activations):
    """Sum of products as the 28-bit lane accumulator holds it."""
    if len(weights) != len(activations):
        raise ValueError("weight and activation columns differ in length")
    accumulator = 0
    for weight, activation in zip(weights, activations):
        check_signed(weight, 8, "weight")
        check_signed(activation, 8, "activation")
        accumulator = wrap(accumulator + weight * activation, ACC_BITS)
    return accumulator


# ----------------------------------------------------------------------------
# Requantizer
# ----------------------------------------------------------------------------

def split_scale(scale):
    return scale & 0xFFFF, (scale >> MULTIPLIER_BITS) & 0x1F


def make_scale(multiplier, shift):
    if not 0 <= multiplier < 1 << MULTIPLIER_BITS:
        raise ValueError(f"multiplier {multiplier} outside 16 bits")
    if not 0 <= shift < 1 << SHIFT_BITS:
        raise ValueError(f"shift {shift} outside 5 bits")
    return (shift << MULTIPLIER_BITS) | multiplier


def requantize(total, multiplier, shift):
    """18-bit value with 4 fraction bits, rounded to odd then saturated."""
    check_signed(total, ACC_BITS, "sum")
    product = total * multiplier
    check_signed(product, PRODUCT_BITS, "requantizer product")
    return saturate(round_to_odd(product, shift), REQUANT_BITS)


# ----------------------------------------------------------------------------
# Rotator
# ----------------------------------------------------------------------------

def output_byte(value):
    return saturate(round_half_even(value, ROTATE_SHIFT), 8)


def rotate(x, y, cosine, sine):
    """Signed output pair (a, b) for dimensions i and i+64."""
    check_signed(x, REQUANT_BITS, "x")
    check_signed(y, REQUANT_BITS, "y")
    check_signed(cosine, TRIG_BITS, "cosine")
    check_signed(sine, TRIG_BITS, "sine")
    first = x * cosine - y * sine
    second = y * cosine + x * sine
    return output_byte(first), output_byte(second)


# ----------------------------------------------------------------------------
# Position advance
# ----------------------------------------------------------------------------

def advance_entry(cosine, sine, step_cosine, step_sine):
    """Cosine and sine of one frequency one position later."""
    for value, name in ((cosine, "cosine"), (sine, "sine"),
                        (step_cosine, "step cosine"), (step_sine, "step sine")):
        check_signed(value, TRIG_BITS, name)
    next_cosine = cosine * step_cosine - sine * step_sine
    next_sine = sine * step_cosine + cosine * step_sine
    return (saturate(round_half_even(next_cosine, TRIG_FRACTION), TRIG_BITS),
            saturate(round_half_even(next_sine, TRIG_FRACTION), TRIG_BITS))
