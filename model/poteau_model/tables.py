# ============================================================================
# tables.py : rotary state, step and page tables
# ============================================================================

import math

from .arithmetic import TRIG_BITS, TRIG_FRACTION, check_signed

FREQUENCIES = 64
PAGES = 256
PAGE_BITS = 28
ROPE_BASE = 10000.0


def frequency(index):
    return ROPE_BASE ** (-index / FREQUENCIES)


def fixed_point(value):
    word = math.floor(value * (1 << TRIG_FRACTION) + 0.5)
    check_signed(word, TRIG_BITS, "table entry")
    return word


def state_tables(position):
    """Cosine and sine state seeded for a position."""
    cosines = [fixed_point(math.cos(position * frequency(i))) for i in range(FREQUENCIES)]
    sines = [fixed_point(math.sin(position * frequency(i))) for i in range(FREQUENCIES)]
    return cosines, sines


def step_tables():
    return state_tables(1)


def check_table(values, name):
    if len(values) != FREQUENCIES:
        raise ValueError(f"{name} holds {len(values)} entries, {FREQUENCIES} expected")
    for value in values:
        check_signed(value, TRIG_BITS, name)


def check_pages(pages):
    if len(pages) != PAGES:
        raise ValueError(f"page table holds {len(pages)} entries, {PAGES} expected")
    for page in pages:
        if not 0 <= page < 1 << PAGE_BITS:
            raise ValueError(f"page base {page:#x} outside 28 bits")
