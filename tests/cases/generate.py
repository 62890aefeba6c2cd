#!/usr/bin/env python3
# ============================================================================
# generate.py : writes and checks the model's test cases
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

CASES_ROOT = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_ROOT.parents[1] / "model"))

from poteau_model.arithmetic import COS_ONE, make_scale
from poteau_model.block import Reseed
from poteau_model.casefile import Case, check_folder, render_case
from poteau_model.header import (KIND_KEY, KIND_QUERY, KIND_VALUE, Descriptor,
                                 Flags, Header)
from poteau_model.stimulus import (MODE_CONSTANT, ActivationSource,
                                   WeightSource, xorshift32)
from poteau_model.tables import PAGES, state_tables, step_tables

LANES = 64
TRIG_MAX = (1 << 20) - 1
TRIG_MIN = -(1 << 20)

# Mean square of a uniform signed byte, for the spread of a random sum
BYTE_POWER = sum(value * value for value in range(-128, 128)) / 256


class Draw:
    def __init__(self, seed):
        self.state = seed

    def word(self):
        self.state = xorshift32(self.state)
        return self.state

    def below(self, limit):
        return self.word() % limit

    def uniform(self, low, high):
        return low + (high - low) * (self.word() / 2 ** 32)


# ----------------------------------------------------------------------------
# Building blocks
# ----------------------------------------------------------------------------

def spread(vector, low=0, high=2047):
    """Standard deviation of a random-weight sum over a column window."""
    elements = vector.elements()[low:high + 1]
    return (BYTE_POWER * sum(value * value for value in elements)) ** 0.5


def spread_scales(draw, sigma, target, shifts):
    """Scales that bring a sum of spread sigma to a spread of about target."""
    scales = []
    for _ in range(LANES):
        shift = shifts[draw.below(len(shifts))]
        factor = draw.uniform(0.75, 1.3)
        multiplier = round(target / sigma * factor * 2 ** (shift + 4))
        scales.append(make_scale(min(multiplier, 0xFFFF), shift))
    return tuple(scales)


def header(scales, groups, first=False, last=False, advance=False, layer=0):
    descriptors = tuple(Descriptor(kind, head, i0) for kind, head, i0 in groups)
    return Header(tuple(scales), descriptors, Flags(first, last, advance, layer))


def page_table(draw):
    return [draw.word() >> 4 for _ in range(PAGES)]


def seeds(draw, count):
    return [draw.word() for _ in range(count)]


# ----------------------------------------------------------------------------
# layer64: one full layer in the weight compiler's order
# ----------------------------------------------------------------------------

def case_layer64():
    draw = Draw(0x6C617931)
    order = []
    for kind, heads in ((KIND_QUERY, 16), (KIND_KEY, 4), (KIND_VALUE, 4)):
        for head in range(heads):
            for half in range(2):
                order.append([(kind, head, 32 * half + 8 * group) for group in range(4)])

    vector = ActivationSource(draw.word())
    passes = []
    for index, groups in enumerate(order):
        scales = spread_scales(draw, spread(vector), 42.0, (18, 19, 20, 21))
        flags = dict(first=index == 0, last=index == len(order) - 1,
                     advance=index == len(order) - 1, layer=7)
        passes.append((header(scales, groups, **flags), WeightSource(draw.word())))

    state_cos, state_sin = state_tables(37)
    step_cos, step_sin = step_tables()
    return Case(lanes=LANES, passes=passes, vectors=[vector],
                state_cos=state_cos, state_sin=state_sin, step_cos=step_cos,
                step_sin=step_sin, pages=page_table(draw), position=37)


# ----------------------------------------------------------------------------
# short3: three short layers with sparse columns and mixed groups
# ----------------------------------------------------------------------------

def case_short3():
    draw = Draw(0x73683373)
    layers = [
        [dict(window=(0, 0), groups=[(KIND_QUERY, 3, 0), (KIND_KEY, 1, 8),
                                     (KIND_VALUE, 2, 16), (KIND_QUERY, 15, 60)]),
         dict(window=(2047, 2047), groups=[(KIND_VALUE, 0, 0), (KIND_QUERY, 0, 8),
                                           (KIND_KEY, 3, 56), (KIND_KEY, 0, 5)])],
        [dict(window=(1000, 1127), groups=[(KIND_KEY, 2, 24), (KIND_QUERY, 7, 40),
                                           (3, 1, 48), (KIND_QUERY, 8, 16)]),
         dict(window=(0, 2047), groups=[(KIND_QUERY, 9, 32), (KIND_VALUE, 3, 24),
                                        (KIND_KEY, 2, 32), (KIND_QUERY, 12, 63)])],
        [dict(window=(0, 2047), groups=[(KIND_VALUE, 1, 56), (KIND_KEY, 0, 40),
                                        (KIND_QUERY, 5, 0), (KIND_QUERY, 5, 8)]),
         dict(window=(1, 2046), groups=[(KIND_QUERY, 1, 48), (KIND_QUERY, 2, 56),
                                        (KIND_KEY, 3, 0), (KIND_VALUE, 2, 8)])],
    ]

    vectors = [ActivationSource(seed) for seed in seeds(draw, len(layers))]
    passes = []
    for layer, pass_list in enumerate(layers):
        for index, settings in enumerate(pass_list):
            low, high = settings["window"]
            columns = high - low + 1
            shifts = (6, 7, 8, 9) if columns < 16 else (14, 15, 16) if columns < 256 \
                else (18, 19, 20, 21)
            sigma = spread(vectors[layer], low, high)
            scales = spread_scales(draw, sigma, 45.0, shifts)
            flags = dict(first=index == 0, last=index == len(pass_list) - 1, layer=layer)
            passes.append((header(scales, settings["groups"], **flags),
                           WeightSource(draw.word(), low, high)))

    state_cos, state_sin = state_tables(100)
    step_cos, step_sin = step_tables()
    return Case(lanes=LANES, passes=passes, vectors=vectors,
                state_cos=state_cos, state_sin=state_sin, step_cos=step_cos,
                step_sin=step_sin, pages=page_table(draw), position=100)


# ----------------------------------------------------------------------------
# advance: one layer a token across page and reseed boundaries
# ----------------------------------------------------------------------------

def case_advance():
    draw = Draw(0x61647631)
    tokens = 7
    reseed_layer = 3
    layer_fields = [0, 21, 42, 63, 20, 41, 62]

    vectors = [ActivationSource(seed) for seed in seeds(draw, tokens)]
    passes = []
    for token in range(tokens):
        rotate = 8 * token
        first_groups = [(KIND_QUERY, token, rotate % 64), (KIND_QUERY, token, (rotate + 32) % 64),
                        (KIND_KEY, token % 4, (rotate + 16) % 64),
                        (KIND_KEY, (token + 1) % 4, (rotate + 48) % 64)]
        value_groups = [(KIND_VALUE, token % 4, rotate % 64),
                        (KIND_VALUE, token % 4, (rotate + 32) % 64),
                        (KIND_VALUE, (token + 2) % 4, (rotate + 8) % 64),
                        (KIND_VALUE, (token + 3) % 4, (rotate + 56) % 64)]
        layer = layer_fields[token]
        sigma = spread(vectors[token])
        passes.append((header(spread_scales(draw, sigma, 42.0, (19, 20, 21)), first_groups,
                              first=True, layer=layer), WeightSource(draw.word())))
        passes.append((header(spread_scales(draw, sigma, 42.0, (19, 20, 21)), value_groups,
                              last=True, advance=True, layer=layer), WeightSource(draw.word())))

    state_cos, state_sin = state_tables(14)
    step_cos, step_sin = step_tables()
    reseed_cos, reseed_sin = state_tables(1022)
    return Case(lanes=LANES, passes=passes, vectors=vectors,
                state_cos=state_cos, state_sin=state_sin, step_cos=step_cos,
                step_sin=step_sin, pages=page_table(draw), position=14,
                reseeds=[Reseed(reseed_layer, 1022, tuple(reseed_cos), tuple(reseed_sin))])


# ----------------------------------------------------------------------------
# extremes: saturation, ties, shifts 0 and 31, table limits
# ----------------------------------------------------------------------------

# Multiplier and shift of each value lane. With the constant sums of this
# case they give both saturations, zero scales, ties of either parity and
# sticky bits.
VALUE_SCALES = [
    (0xFFFF, 0), (0, 0), (0, 31), (0xFFFF, 31), (1, 31), (1, 0), (1, 1), (8, 0),
    (24, 0), (1, 22), (3, 22), (5, 22), (7, 22), (3, 26), (5, 26), (1, 15),
    (1, 14), (1, 13), (1, 16), (3, 17), (0xFFFF, 16), (0xFFFF, 20), (40000, 24), (12345, 5),
    (2, 1), (3, 1), (5, 1), (1, 2), (1, 3), (1, 4), (0xFFFF, 25), (0x8000, 28),
]

# Multiplier and shift of x and y in each rotated pair
PAIR_SCALES = [
    ((0xFFFF, 0), (0xFFFF, 0)), ((0xFFFF, 0), (0, 0)), ((0, 0), (0xFFFF, 0)),
    ((1, 15), (1, 15)), ((1, 14), (1, 16)), ((3, 22), (5, 22)), ((1, 1), (1, 1)),
    ((24, 0), (8, 0)), ((1, 17), (1, 13)), ((0xFFFF, 31), (1, 31)), ((7, 22), (3, 17)),
    ((2, 1), (5, 1)), ((40000, 24), (12345, 5)), ((1, 0), (1, 2)), ((1, 3), (1, 4)),
    ((0x8000, 28), (0xFFFF, 25)),
]

# Cosine and sine of frequencies 0 to 7 and 56 to 63
TRIG_ENTRIES = [
    (TRIG_MIN, 0), (TRIG_MAX, 0), (0, TRIG_MIN), (0, TRIG_MAX),
    (TRIG_MAX, TRIG_MAX), (TRIG_MIN, TRIG_MIN), (TRIG_MIN, TRIG_MAX), (COS_ONE, 0),
    (1 << 18, 0), (-(1 << 18), 1 << 18), (TRIG_MAX, TRIG_MIN), (-COS_ONE, 0),
    (COS_ONE, COS_ONE), (1, -1), (0, 0), (-COS_ONE, -COS_ONE),
]

# Steps that drive the advanced state into both 21-bit saturations
STEP_ENTRIES = [
    (TRIG_MAX, TRIG_MAX), (TRIG_MAX, TRIG_MIN), (TRIG_MIN, TRIG_MAX), (TRIG_MIN, TRIG_MIN),
    (TRIG_MAX, 0), (0, TRIG_MAX), (COS_ONE, 0), (TRIG_MIN, 0),
]


def extreme_scales():
    scales = [make_scale(*scale) for scale in VALUE_SCALES]
    for x_scale, y_scale in PAIR_SCALES:
        scales += [make_scale(*x_scale), make_scale(*y_scale)]
    return tuple(scales)


def case_extremes():
    draw = Draw(0x65787472)
    groups = [(KIND_VALUE, 3, 0), (3, 1, 8), (KIND_QUERY, 15, 0), (KIND_KEY, 3, 56)]
    layers = [
        (ActivationSource(draw.word(), MODE_CONSTANT, -128),
         [WeightSource(draw.word(), 0, 2047, MODE_CONSTANT, -128),
          WeightSource(draw.word(), 0, 2047, MODE_CONSTANT, 127)]),
        (ActivationSource(draw.word(), MODE_CONSTANT, 1),
         [WeightSource(draw.word(), 0, 80, MODE_CONSTANT, 1),
          WeightSource(draw.word(), 0, 80, MODE_CONSTANT, -1)]),
    ]
    layer_fields = [63, 62]

    passes = []
    scales = extreme_scales()
    for layer, (_, sources) in enumerate(layers):
        for index, source in enumerate(sources):
            flags = dict(first=index == 0, last=index == 1, advance=index == 1,
                         layer=layer_fields[layer])
            passes.append((header(scales, groups, **flags), source))

    state_cos, state_sin = state_tables(4095)
    step_cos, step_sin = step_tables()
    for index, (cosine, sine) in enumerate(TRIG_ENTRIES):
        entry = index if index < 8 else index + 48
        state_cos[entry], state_sin[entry] = cosine, sine
    for index, (cosine, sine) in enumerate(STEP_ENTRIES):
        step_cos[index], step_sin[index] = cosine, sine

    pages = page_table(draw)
    pages[0] = 0
    pages[255] = (1 << 28) - 1
    return Case(lanes=LANES, passes=passes, vectors=[vector for vector, _ in layers],
                state_cos=state_cos, state_sin=state_sin, step_cos=step_cos,
                step_sin=step_sin, pages=pages, position=4095,
                kv_attr=(31 << 16) | (5 << 4) | 7)


# ----------------------------------------------------------------------------
# long3: a long first layer with two address keys, then two short layers
# ----------------------------------------------------------------------------

def case_long3():
    draw = Draw(0x6C6F6E33)
    query_passes = 15
    first_layer = [
        dict(groups=[(KIND_QUERY, 0, 0), (KIND_KEY, 1, 8), (KIND_QUERY, 0, 32), (KIND_VALUE, 1, 16)]),
        dict(groups=[(KIND_QUERY, 1, 0), (KIND_QUERY, 1, 32), (KIND_KEY, 1, 40), (KIND_VALUE, 1, 48)],
             advance=True),
    ]
    for index in range(query_passes):
        head = 2 + index % 14
        base = 32 * (index % 2)
        first_layer.append(dict(groups=[(KIND_QUERY, head, base + 8 * group) for group in range(4)]))
    first_layer.append(dict(groups=[(KIND_KEY, 2, 0), (KIND_VALUE, 2, 8), (KIND_QUERY, 3, 48),
                                    (KIND_QUERY, 3, 56)]))
    layers = [
        first_layer,
        [dict(groups=[(KIND_QUERY, 4, 0), (KIND_KEY, 0, 0), (KIND_VALUE, 0, 0), (KIND_QUERY, 4, 32)])],
        [dict(groups=[(KIND_VALUE, 3, 56), (KIND_QUERY, 5, 8), (KIND_KEY, 3, 16), (KIND_QUERY, 5, 40)])],
    ]
    layer_fields = [5, 6, 7]

    vectors = [ActivationSource(seed) for seed in seeds(draw, len(layers))]
    passes = []
    for layer, pass_list in enumerate(layers):
        sigma = spread(vectors[layer])
        for index, settings in enumerate(pass_list):
            flags = dict(first=index == 0, last=index == len(pass_list) - 1,
                         advance=settings.get("advance", False), layer=layer_fields[layer])
            passes.append((header(spread_scales(draw, sigma, 42.0, (19, 20, 21)), settings["groups"],
                                  **flags), WeightSource(draw.word())))

    state_cos, state_sin = state_tables(15)
    step_cos, step_sin = step_tables()
    return Case(lanes=LANES, passes=passes, vectors=vectors,
                state_cos=state_cos, state_sin=state_sin, step_cos=step_cos,
                step_sin=step_sin, pages=page_table(draw), position=15)


# ----------------------------------------------------------------------------
# handover: one layer whose first KV words come from the last group
# ----------------------------------------------------------------------------

def case_handover():
    draw = Draw(0x68616E64)
    layer = [
        [(KIND_QUERY, 6, 0), (KIND_QUERY, 6, 32), (KIND_QUERY, 6, 8), (KIND_KEY, 2, 24)],
        [(KIND_VALUE, 2, 24), (KIND_QUERY, 6, 40), (KIND_KEY, 2, 56), (KIND_VALUE, 2, 56)],
    ]

    vector = ActivationSource(draw.word())
    sigma = spread(vector)
    passes = []
    for index, groups in enumerate(layer):
        flags = dict(first=index == 0, last=index == len(layer) - 1, layer=9)
        passes.append((header(spread_scales(draw, sigma, 42.0, (19, 20, 21)), groups, **flags),
                       WeightSource(draw.word())))

    state_cos, state_sin = state_tables(203)
    step_cos, step_sin = step_tables()
    return Case(lanes=LANES, passes=passes, vectors=[vector],
                state_cos=state_cos, state_sin=state_sin, step_cos=step_cos,
                step_sin=step_sin, pages=page_table(draw), position=203)


# ----------------------------------------------------------------------------
# errors: two tokens, a third address key and passes for framing faults
# ----------------------------------------------------------------------------

def case_errors():
    draw = Draw(0x65727273)
    query, key, value = KIND_QUERY, KIND_KEY, KIND_VALUE
    # Layer 0 advances twice before its last pass, so its fourth pass brings a
    # third key. Layer 3 opens with an empty column 0, and layer 4 ends the
    # first token.
    layers = [
        (3, [dict(groups=[(query, 0, 0), (key, 1, 8), (query, 0, 32), (value, 1, 16)]),
             dict(groups=[(key, 1, 40), (query, 1, 0), (value, 1, 48), (query, 1, 32)], advance=True),
             dict(groups=[(key, 2, 0), (value, 2, 8), (query, 2, 0), (query, 2, 8)], advance=True),
             dict(groups=[(query, 3, 0), (query, 3, 8), (key, 2, 32), (value, 2, 40)]),
             dict(groups=[(query, 4, 16), (value, 3, 24), (query, 4, 48), (key, 3, 56)])]),
        (4, [dict(groups=[(query, 5, 0), (key, 0, 16), (value, 0, 16), (query, 5, 32)]),
             dict(groups=[(query, 6, 8), (key, 1, 24), (value, 1, 24), (query, 6, 40)]),
             dict(groups=[(query, 7, 0), (query, 7, 32), (key, 3, 8), (value, 3, 8)])]),
        (5, [dict(groups=[(key, 0, 0), (query, 8, 0), (query, 8, 8), (value, 0, 0)]),
             dict(groups=[(query, 9, 16), (key, 3, 16), (value, 3, 16), (query, 9, 48)]),
             dict(groups=[(value, 2, 56), (query, 10, 0), (key, 2, 56), (query, 10, 32)]),
             dict(groups=[(query, 11, 0), (query, 11, 8), (query, 11, 32), (query, 11, 40)])]),
        (6, [dict(groups=[(query, 12, 0), (key, 1, 32), (value, 1, 32), (query, 12, 32)], window=(1, 2047)),
             dict(groups=[(key, 2, 48), (value, 2, 48), (query, 13, 8), (query, 13, 40)])]),
        (7, [dict(groups=[(key, 3, 0), (value, 3, 0), (query, 14, 0), (query, 14, 32)]),
             dict(groups=[(query, 15, 8), (value, 0, 40), (key, 0, 40), (query, 15, 40)], advance=True)]),
        (8, [dict(groups=[(query, 0, 8), (key, 2, 16), (value, 2, 16), (query, 0, 40)]),
             dict(groups=[(query, 1, 16), (key, 0, 24), (query, 1, 48), (value, 0, 24)]),
             dict(groups=[(key, 1, 56), (value, 1, 56), (query, 2, 24), (query, 2, 56)], advance=True)]),
    ]

    vectors = [ActivationSource(seed) for seed in seeds(draw, len(layers))]
    passes = []
    for layer, (field, pass_list) in enumerate(layers):
        sigma = spread(vectors[layer])
        for index, settings in enumerate(pass_list):
            low, high = settings.get("window", (0, 2047))
            flags = dict(first=index == 0, last=index == len(pass_list) - 1,
                         advance=settings.get("advance", False), layer=field)
            passes.append((header(spread_scales(draw, sigma, 42.0, (19, 20, 21)), settings["groups"],
                                  **flags), WeightSource(draw.word(), low, high)))

    state_cos, state_sin = state_tables(46)
    step_cos, step_sin = step_tables()
    return Case(lanes=LANES, passes=passes, vectors=vectors,
                state_cos=state_cos, state_sin=state_sin, step_cos=step_cos,
                step_sin=step_sin, pages=page_table(draw), position=46)


CASES = {
    "layer64": case_layer64,
    "short3": case_short3,
    "advance": case_advance,
    "extremes": case_extremes,
    "long3": case_long3,
    "handover": case_handover,
    "errors": case_errors,
}


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the model's test cases, or check "
                                                 "that the written ones are current.")
    parser.add_argument("--check", action="store_true",
                        help="compare the case folders with a fresh generation")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="limit to this case (repeatable)")
    parser.add_argument("--root", type=Path, default=CASES_ROOT,
                        help="folder that holds the case folders")
    arguments = parser.parse_args()

    names = arguments.case or list(CASES)
    failed = False
    for name in names:
        files = render_case(CASES[name]())
        folder = arguments.root / name
        if arguments.check:
            problems = check_folder(folder, files)
            for problem in problems:
                print(problem)
            print(f"{name}: {'FAIL' if problems else 'PASS'}")
            failed |= bool(problems)
        else:
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
            print(f"{name}: wrote {len(files)} files")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
