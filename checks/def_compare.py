#!/usr/bin/env python3
# ==============================================================================
# def_compare.py    Nets changed between two DEFs of one layout
# ==============================================================================
"""Compare a metal-only change's DEF with its start.

Every line outside the NETS and VIAS sections must be equal, the start's via
definitions must stand unchanged, and a net whose connections or wiring differ
must be on the change list. The report gives the nets rerouted and the layers
whose shapes changed.
"""

import argparse
import re
import sys
from collections import Counter


class CompareError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    parts = {"outside": [], "NETS": {}, "VIAS": {}}
    section = None
    current = None
    for line in lines:
        if section is None:
            match = re.match(r"^(NETS|VIAS)\s+\d+\s*;", line)
            if match:
                section = match.group(1)
                parts["outside"].append(f"{section} section")
                continue
            parts["outside"].append(line)
            continue
        if line.startswith(f"END {section}"):
            section = None
            current = None
            continue
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            if current in parts[section]:
                raise CompareError(f"{path}: {section} holds {current} twice")
            parts[section][current] = [line.strip()]
        elif current is None:
            raise CompareError(f"{path}: unread line in {section}: {line.strip()}")
        else:
            parts[section][current].append(line.strip())
    if section is not None:
        raise CompareError(f"{path}: {section} has no end")
    if not parts["NETS"]:
        raise CompareError(f"{path}: no NETS section")
    return parts


def wiring_layers(entry):
    """Count of route points on each layer in a net's entry."""
    layers = Counter()
    text = " ".join(entry)
    for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", text):
        layers[match.group(1)] += 1
    return layers


def segments(entry):
    """Route statements of a net, each with its layer."""
    text = " ".join(entry)
    found = set()
    for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)([^+;]*?)(?=\s+NEW\s|\s*\+|\s*;|$)", text):
        found.add((match.group(1), " ".join(match.group(2).split())))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True, help="change list, one net a line")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        start = read_def(options.start)
        final = read_def(options.final)
    except (CompareError, OSError) as error:
        sys.exit(f"def_compare: FAIL {error}")
    with open(options.changed) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not changed:
        sys.exit("def_compare: FAIL the change list is empty")

    faults = []

    # Everything but nets and vias
    if start["outside"] != final["outside"]:
        count = 0
        for index, (before, after) in enumerate(zip(start["outside"], final["outside"])):
            if before != after:
                count += 1
                if count <= 5:
                    faults.append(f"line {index} outside NETS differs: '{before[:60]}' against '{after[:60]}'")
        if len(start["outside"]) != len(final["outside"]):
            faults.append(f"{len(start['outside'])} lines outside NETS against {len(final['outside'])}")
        if count > 5:
            faults.append(f"{count - 5} more lines outside NETS differ")

    for name, entry in start["VIAS"].items():
        if final["VIAS"].get(name) != entry:
            faults.append(f"via definition {name} changed or removed")
    added_vias = sorted(set(final["VIAS"]) - set(start["VIAS"]))

    # Nets
    differing = []
    for name in sorted(set(start["NETS"]) | set(final["NETS"])):
        before = start["NETS"].get(name)
        after = final["NETS"].get(name)
        if before != after:
            differing.append(name)
            if name not in changed:
                faults.append(f"net {name} changed but is not on the change list")
    unchanged_listed = sorted(changed - set(differing))
    for name in unchanged_listed:
        if name not in final["NETS"]:
            faults.append(f"listed net {name} is not in the final DEF")

    layer_changes = Counter()
    rerouted = 0
    for name in differing:
        before = segments(start["NETS"].get(name, []))
        after = segments(final["NETS"].get(name, []))
        if after and before != after:
            rerouted += 1
        for layer, _ in before ^ after:
            layer_changes[layer] += 1

    with open(options.report, "w") as report:
        report.write(f"start DEF                {options.start}\n")
        report.write(f"final DEF                {options.final}\n")
        report.write(f"nets in the final DEF    {len(final['NETS'])}\n")
        report.write(f"nets on the change list  {len(changed)}\n")
        report.write(f"nets that differ         {len(differing)}\n")
        report.write(f"nets rerouted            {rerouted}\n")
        report.write(f"via definitions added    {len(added_vias)}\n")
        report.write("route statements changed, by layer\n")
        for layer in sorted(layer_changes):
            report.write(f"  {layer:6s} {layer_changes[layer]}\n")
        if unchanged_listed:
            report.write(f"listed nets that did not change: {' '.join(unchanged_listed)}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
        report.write("def_compare: " + ("FAIL\n" if faults else "PASS\n"))

    for fault in faults[:20]:
        print(f"def_compare: FAIL {fault}")
    if faults:
        return 1
    print(f"def_compare: PASS, {len(differing)} nets differ, all on the change list, {rerouted} rerouted, "
          f"layers {' '.join(sorted(layer_changes))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
