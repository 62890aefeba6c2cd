#!/usr/bin/env python3
# ==============================================================================
# def_splice.py    Routed changed nets spliced into the patched DEF
# ==============================================================================
"""Copy the wiring of the changed nets from the scratch routing's DEF into the
patched DEF, with the via definitions that it uses, and leave every other
line of the patched DEF as it is."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(lines, name):
    """Index of the first and last line of a DEF section."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each a list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            found[current] = [line]
            order.append(current)
        elif current is not None:
            found[current].append(line)
        else:
            raise SpliceError(f"unread line in section: {line.strip()}")
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.nets) as handle:
        changed = [line.strip().replace("\\", "") for line in handle if line.strip()]
    with open(options.patched) as handle:
        patched = handle.read().splitlines(keepends=True)
    with open(options.routed) as handle:
        routed = handle.read().splitlines(keepends=True)

    try:
        net_start, net_end = sections(patched, "NETS")
        patched_nets, net_order = entries(patched, net_start, net_end)
        routed_start, routed_end = sections(routed, "NETS")
        routed_nets, _ = entries(routed, routed_start, routed_end)
        via_start, via_end = sections(patched, "VIAS")
        patched_vias, via_order = entries(patched, via_start, via_end)
        routed_via_start, routed_via_end = sections(routed, "VIAS")
        routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
    except SpliceError as error:
        sys.exit(f"def_splice: {error}")

    for name in changed:
        if name not in patched_nets:
            sys.exit(f"def_splice: changed net {name} is not in {options.patched}")
        if name not in routed_nets:
            sys.exit(f"def_splice: changed net {name} is not in {options.routed}")
        patched_nets[name] = routed_nets[name]

    # Via definitions that the router made for the changed nets
    used = set()
    for name in changed:
        for line in routed_nets[name]:
            used.update(re.findall(r"\)\s+(\S+)", line))
    added_vias = [name for name in routed_via_order if name in used and name not in patched_vias]
    for name in added_vias:
        patched_vias[name] = routed_vias[name]
        via_order.append(name)

    output = patched[:via_start]
    output.append(f"VIAS {len(via_order)} ;\n")
    for name in via_order:
        output.extend(patched_vias[name])
    output.extend(patched[via_end:net_start])
    output.append(patched[net_start])
    for name in net_order:
        output.extend(patched_nets[name])
    output.extend(patched[net_end:])
    with open(options.output, "w") as handle:
        handle.writelines(output)
    print(f"def_splice: {len(changed)} nets spliced, {len(added_vias)} via definitions added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
