#!/usr/bin/env python3
# =============================================================================
# liberty_derate.py
# Derates on the timing model's clock-to-output arcs
# =============================================================================

import argparse
import re
import sys

ARRIVAL = re.compile(r"^(\S+)\s+(\S+)\s+(rise|fall)\s+(derated|plain)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
PIN = re.compile(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', re.S)
GROUP = re.compile(r"\n      timing\(\) \{\n(.*?)\n      \}", re.S)
TABLE = re.compile(r"(cell_rise|cell_fall)(\(\w+\) \{\s*values\()([^;]*?)(\);)", re.S)
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}


def fail(message):
    print(f"liberty_derate: FAIL {message}")
    sys.exit(1)


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def read_factors(path):
    arrivals = {}
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = ARRIVAL.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        port, clock, edge, timing = match.group(1, 2, 3, 4)
        try:
            times = [float(value) for value in match.group(5, 6, 7, 8)]
        except ValueError:
            fail(f"{path}: unparsed line: {line}")
        arrivals.setdefault((port, clock, edge), {})[timing] = times

    # Factors by rise and fall of the output, early and late
    factors = {}
    for key, timings in arrivals.items():
        if set(timings) != {"derated", "plain"}:
            fail(f"{path}: {' '.join(key)} lacks the derated or the plain arrival")
        if min(timings["plain"]) <= 0:
            fail(f"{path}: {' '.join(key)} has an arrival of 0 or less")
        ratios = [derated / plain for derated, plain in zip(timings["derated"], timings["plain"])]
        factors[key] = {"early": {"cell_rise": ratios[0], "cell_fall": ratios[2]},
                        "late": {"cell_rise": ratios[1], "cell_fall": ratios[3]}}
    if not factors:
        fail(f"{path}: no arrivals")
    return factors


def scale_group(group, factors):
    def scale(match):
        kind, head, values, tail = match.groups()
        rows = re.findall(r'"([^"]*)"', values)
        if not rows:
            fail(f"unparsed {kind} table: {values.strip()[:60]}")
        try:
            scaled = [",".join(number(float(value) * factors[kind]) for value in row.split(",")) for row in rows]
        except ValueError:
            fail(f"unparsed {kind} table: {values.strip()[:60]}")
        return kind + head + ",\\\n ".join(f'"{row}"' for row in scaled) + tail

    group, count = TABLE.subn(scale, group)
    if count != 2:
        fail(f"expected cell_rise and cell_fall in a clock-to-output arc, found {count} tables")
    return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    factors = read_factors(arguments.arrivals)
    try:
        with open(arguments.liberty) as source:
            library = source.read()
    except OSError as error:
        fail(f"cannot read {arguments.liberty}: {error.strerror}")

    used = set()
    scaled_arcs = 0

    def pin(match):
        name, body = match.groups()
        if "direction : output;" not in body:
            return match.group(0)

        def group(group_match):
            nonlocal scaled_arcs
            text = group_match.group(1)
            timing_type = re.search(r"timing_type : (\w+);", text)
            if not timing_type or timing_type.group(1) not in EDGES:
                return group_match.group(0)
            related = re.search(r'related_pin : "([^"]+)";', text)
            if not related:
                fail(f"{name}: clock-to-output arc without related_pin")
            key = (name, related.group(1), EDGES[timing_type.group(1)])
            if key not in factors:
                fail(f"{name}: no measured arrival from {related.group(1)} {key[2]}")
            used.add(key)
            side = "early" if "sdf_cond" in text else "late"
            ratio = factors[key][side]
            note = (f"        /* {side} derate {ratio['cell_rise']:.4f} rise, "
                    f"{ratio['cell_fall']:.4f} fall, added by liberty_derate.py */\n")
            scaled_arcs += 1
            return "\n      timing() {\n" + note + scale_group(text, ratio) + "\n      }"

        # The early and late tables are scaled apart, so each clock needs both.
        sides = {}
        for text in GROUP.findall(body):
            if re.search(r"timing_type : (rising|falling)_edge;", text):
                related = re.search(r'related_pin : "([^"]+)";', text)
                side = "early" if "sdf_cond" in text else "late"
                sides.setdefault(related.group(1) if related else "", []).append(side)
        for clock, found in sides.items():
            if sorted(found) != ["early", "late"]:
                fail(f"{name}: expected one early and one late arc from {clock or 'its clock'}, found {found}")
        return f'\n    pin("{name}") {{\n' + GROUP.sub(group, body) + "\n    }"

    library = PIN.sub(pin, library)
    unused = sorted(set(factors) - used)
    if unused:
        fail(f"arrivals at outputs without a clock-to-output arc: {unused[:5]}")
    if scaled_arcs == 0:
        fail(f"{arguments.liberty}: no clock-to-output arc")

    # The note goes in after the writer's own first line.
    note = ("/* Clock-to-output arcs scaled by liberty_derate.py. The model writer leaves the\n"
            "   OCV derates of the func constraints out of these arcs, so each table is\n"
            "   multiplied by the derated over the underated arrival at its output,\n"
            "   taken in the views session. */\n")
    first, rest = library.split("\n", 1)
    with open(arguments.output, "w") as output:
        output.write(first + "\n" + note + rest)
    print(f"liberty_derate: {scaled_arcs} clock-to-output arcs of {len(used)} outputs derated, {arguments.output}")


if __name__ == "__main__":
    main()
