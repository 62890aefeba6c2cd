#!/usr/bin/env python3
# =============================================================================
# flow_gate.py
# Holds a layout stage's figures to zero misses
# =============================================================================
"""Read the gate report that a layout stage writes and fail on any miss.

Each line of the report is ``NAME VALUE``. A miss is let through only when
the list of open items has a row whose key is ``CONFIG/flow_NAME``, for the
sign-off configuration whose layout the report describes; the row must then
still be needed, or the gate fails too. Rows of other configurations are
left alone.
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


def read_pending(path, config):
    keys = set()
    try:
        pending = open(path)
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    with pending:
        for line in pending:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            key = line.split()[0]
            owner, _, figure = key.rpartition("/")
            if owner == config and figure.startswith("flow_"):
                keys.add(figure[len("flow_"):])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--config", required=True,
                        help="name of the sign-off configuration of this layout")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--require", nargs="*", default=[],
                        help="figures that the report must hold")
    args = parser.parse_args()

    figures = read_report(args.report)
    pending = read_pending(args.pending, args.config)

    failures = []
    for name in args.require:
        if name not in figures:
            failures.append(f"{name}: missing from {args.report}")

    for name in sorted(pending - set(figures)):
        failures.append(f"{args.config}/flow_{name} in {args.pending} names no figure of {args.report}")

    for name, value in sorted(figures.items()):
        missed = RULES[name](value)
        listed = name in pending
        if missed and not listed:
            failures.append(f"{name} = {value:g}, not listed in {args.pending} as {args.config}/flow_{name}")
        elif not missed and listed:
            failures.append(f"{name} = {value:g} is met, so {args.config}/flow_{name} must leave {args.pending}")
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
