# ============================================================================
# stimulus.py : xorshift weight and activation sources
# ============================================================================

import struct
from dataclasses import dataclass

from .arithmetic import ACC_BITS, wrap

COLUMNS = 2048
BEAT_LANES = 64
WORDS_PER_COLUMN = BEAT_LANES // 4
ACT_BEATS = 128
MODE_RANDOM = 0
MODE_CONSTANT = 1
MASK32 = 0xFFFFFFFF
COLUMN_WORDS = struct.Struct(f"<{WORDS_PER_COLUMN}I")
COLUMN_BYTES = struct.Struct(f"<{BEAT_LANES}b")


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def xorshift_stream(seed, count):
    if not 0 < seed <= MASK32:
        raise ValueError(f"xorshift seed {seed:#x} must be a nonzero 32-bit value")
    state = seed
    for _ in range(count):
        state = xorshift32(state)
        yield state


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def word_bytes(word):
    return [signed_byte(word >> (8 * index)) for index in range(4)]


# ----------------------------------------------------------------------------
# Weight source of one pass
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class WeightSource:
    seed: int
    col_lo: int = 0
    col_hi: int = COLUMNS - 1
    mode: int = MODE_RANDOM
    const: int = 0

    def __post_init__(self):
        if not 0 < self.seed <= MASK32:
            raise ValueError(f"weight seed {self.seed:#x} must be nonzero")
        if self.mode not in (MODE_RANDOM, MODE_CONSTANT):
            raise ValueError(f"weight mode {self.mode}")
        if not -128 <= self.const <= 127:
            raise ValueError(f"weight constant {self.const}")
        if not (0 <= self.col_lo < 1 << 16 and 0 <= self.col_hi < 1 << 16):
            raise ValueError("column window outside 16 bits")

    def record(self):
        return ((self.const & 0xFF) << 72) | (self.mode << 64) | (self.seed << 32) \
            | (self.col_lo << 16) | self.col_hi

    @classmethod
    def from_record(cls, record):
        return cls(seed=(record >> 32) & MASK32, col_lo=(record >> 16) & 0xFFFF,
                   col_hi=record & 0xFFFF, mode=(record >> 64) & 0xFF,
                   const=signed_byte(record >> 72))

    def columns(self):
        """Weights of all 64 beat lanes, one list a column."""
        draws = xorshift_stream(self.seed, COLUMNS * WORDS_PER_COLUMN)
        for column in range(COLUMNS):
            words = [next(draws) for _ in range(WORDS_PER_COLUMN)]
            if not self.col_lo <= column <= self.col_hi:
                yield [0] * BEAT_LANES
            elif self.mode == MODE_CONSTANT:
                yield [self.const] * BEAT_LANES
            else:
                yield list(COLUMN_BYTES.unpack(COLUMN_WORDS.pack(*words)))

    def beats(self):
        for weights in self.columns():
            yield pack_bytes(weights)


# ----------------------------------------------------------------------------
# Activation vector
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class ActivationSource:
    seed: int
    mode: int = MODE_RANDOM
    const: int = 0

    def __post_init__(self):
        if not 0 < self.seed <= MASK32:
            raise ValueError(f"activation seed {self.seed:#x} must be nonzero")
        if self.mode not in (MODE_RANDOM, MODE_CONSTANT):
            raise ValueError(f"activation mode {self.mode}")
        if not -128 <= self.const <= 127:
            raise ValueError(f"activation constant {self.const}")

    def record(self):
        return ((self.const & 0xFF) << 40) | (self.mode << 32) | self.seed

    @classmethod
    def from_record(cls, record):
        return cls(seed=record & MASK32, mode=(record >> 32) & 0xFF,
                   const=signed_byte(record >> 40))

    def elements(self):
        if self.mode == MODE_CONSTANT:
            return [self.const] * COLUMNS
        return [byte for word in xorshift_stream(self.seed, COLUMNS // 4)
                for byte in word_bytes(word)]

    def beats(self):
        elements = self.elements()
        return [pack_bytes(elements[16 * beat:16 * beat + 16]) for beat in range(ACT_BEATS)]


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


# ----------------------------------------------------------------------------
# Lane sums
# ----------------------------------------------------------------------------

def lane_sums(source, activations, lanes):
    """Accumulator of every lane after the pass's last column."""
    sums = [0] * lanes
    for column, weights in enumerate(source.columns()):
        activation = activations[column]
        if activation:
            sums = [total + weight * activation for total, weight in zip(sums, weights)]
    return [wrap(total, ACC_BITS) for total in sums]
