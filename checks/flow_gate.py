#!/usr/bin/env python3
# =============================================================================
# flow_gate.py
# Holds a layout stage's figures to zero misses
# =============================================================================
"""Read the gate report that a layout stage writes and fail on any miss.

Each line of the report is ``NAME VALUE``. A miss is let through only when
signoff/pending has a row whose key is ``flow_NAME``; the row must then
still be needed, or the gate fails too.
"""

import argparse
import re
import sys

# Figure name, and the test that makes its value a miss
RULES = {
    "setup_wns_ps":       lambda value: value < 0,
    "setup_tns_ps":       lambda value: value < 0,
    "hold_wns_ps":        lambda value: value < 0,
    "hold_tns_ps":        lambda value: value < 0,
    "router_violations":  lambda value: value != 0,
    "unrouted_nets":      lambda value: value != 0,
    "placement_errors":   lambda value: value != 0,
    "unplaced_instances": lambda value: value != 0,
    "floating_supply":    lambda value: value != 0,
    "overflow":           lambda value: value != 0,
}


def read_report(path):
    figures = {}
    try:
        report = open(path)
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    with report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"([a-z_]+)\s+(-?[0-9.]+(?:e[-+]?[0-9]+)?)", line)
            if not match or match.group(1) not in RULES:
                sys.exit(f"FAIL {path}:{number}: unparsed line '{line}'")
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.split("#", 1)[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--require", nargs="*", default=[],
                        help="figures that the report must hold")
    args = parser.parse_args()

    figures = read_report(args.report)
    pending = read_pending(args.pending)

    failures = []
    for name in args.require:
        if name not in figures:
            failures.append(f"{name}: missing from {args.report}")

    for name, value in sorted(figures.items()):
        missed = RULES[name](value)
        listed = f"flow_{name}" in pending
        if missed and not listed:
            failures.append(f"{name} = {value:g}, not listed in {args.pending}")
        elif not missed and listed:
            failures.append(f"{name} = {value:g} is met, so flow_{name} must leave {args.pending}")
        else:
            state = "listed miss" if missed else "met"
            print(f"{name:20s} {value:12g}  {state}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {args.report}: {len(figures)} figures")


if __name__ == "__main__":
    main()
