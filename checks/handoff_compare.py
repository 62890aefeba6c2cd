#!/usr/bin/env python3
# =============================================================================
# handoff_compare.py
# Port-group slacks of the timing model against flat timing
# =============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^group\s+(\S+)\s+(input|output)\s+(\d+)\s+setup\s+(\S+)\s+hold\s+(\S+)$")
REFERENCE = re.compile(r"^reference\s+(\S+)\s+(\S+)\s+(\S+)$")


def fail(message):
    print(f"handoff_compare: FAIL {message}")
    sys.exit(1)


def read_report(path):
    groups = {}
    references = {}
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if match:
            prefix, direction, count, setup, hold = match.groups()
            groups[(prefix, direction)] = (int(count), setup, hold)
            continue
        match = REFERENCE.match(line)
        if match:
            references[match.group(1)] = match.group(2, 3)
            continue
        fail(f"{path}: unparsed line: {line}")
    if not groups:
        fail(f"{path}: no port groups")
    return groups, references


def slack(path, key, check, value):
    try:
        return float(value)
    except ValueError:
        fail(f"{path}: {key[0]} {key[1]} has no {check} path ({value})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("CORNER", "FLAT", "MODEL"))
    parser.add_argument("--groups", nargs="+", required=True)
    parser.add_argument("--optimism", type=float, required=True)
    parser.add_argument("--pessimism", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Difference is model slack less flat slack, so an optimistic model is positive.
    rows = []
    misses = []
    for corner, flat_path, model_path in arguments.pair:
        flat, flat_references = read_report(flat_path)
        model, model_references = read_report(model_path)
        if set(flat) != set(model):
            fail(f"{corner}: the groups differ ({sorted(set(flat) ^ set(model))})")
        for prefix in arguments.groups:
            for direction in ("input", "output"):
                if (prefix, direction) not in flat:
                    fail(f"{corner}: no {prefix} {direction} group in {flat_path} or {model_path}")
        if flat_references != model_references:
            fail(f"{corner}: the reports count budgets from different clock arrivals")
        for key in flat:
            if flat[key][0] != model[key][0]:
                fail(f"{corner}: {key[0]} {key[1]} has {flat[key][0]} ports flat and {model[key][0]} in the model")
            for index, check in ((1, "setup"), (2, "hold")):
                flat_slack = slack(flat_path, key, check, flat[key][index])
                model_slack = slack(model_path, key, check, model[key][index])
                difference = model_slack - flat_slack
                if difference > arguments.optimism:
                    verdict = "OPTIMISTIC"
                    misses.append(f"{corner} {key[0]} {key[1]} {check} is {difference:.2f} ps optimistic")
                elif -difference > arguments.pessimism:
                    verdict = "PESSIMISTIC"
                    misses.append(f"{corner} {key[0]} {key[1]} {check} is {-difference:.2f} ps pessimistic")
                else:
                    verdict = "ok"
                rows.append((corner, key[0], key[1], check, flat_slack, model_slack, difference, verdict))

    optimistic = max(rows, key=lambda row: row[6])
    pessimistic = min(rows, key=lambda row: row[6])
    with open(arguments.output, "w") as output:
        output.write(f"# Port-group slack (ps), timing model against flat timing. The model may be at most "
                     f"{arguments.optimism:g} ps better and {arguments.pessimism:g} ps worse.\n")
        output.write(f"{'corner':<7} {'group':<8} {'ports':<7} {'check':<6} {'flat':>9} {'model':>9} {'model-flat':>11}  verdict\n")
        for corner, prefix, direction, check, flat_slack, model_slack, difference, verdict in rows:
            output.write(f"{corner:<7} {prefix:<8} {direction:<7} {check:<6} {flat_slack:9.2f} {model_slack:9.2f} "
                         f"{difference:11.2f}  {verdict}\n")
        for label, row in (("most optimistic", optimistic), ("most pessimistic", pessimistic)):
            output.write(f"# {label} {row[6]:.2f} ps ({row[0]} {row[1]} {row[2]} {row[3]})\n")
        output.write("# " + ("FAIL " + "; ".join(misses) if misses else "PASS") + "\n")

    if misses:
        for miss in misses:
            print(f"handoff_compare: {miss}")
        fail(f"{len(misses)} port-group slacks outside +{arguments.optimism:g} and -{arguments.pessimism:g} ps, "
             f"see {arguments.output}")
    print(f"handoff_compare: PASS {len(rows)} slacks within +{arguments.optimism:g} and -{arguments.pessimism:g} ps, "
          f"most optimistic {optimistic[6]:.2f} ps, most pessimistic {pessimistic[6]:.2f} ps, see {arguments.output}")


if __name__ == "__main__":
    main()
