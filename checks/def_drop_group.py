#!/usr/bin/env python3
#==============================================================================
# def_drop_group.py    DEF copy without one spare cell group
#==============================================================================

import argparse
import re
import sys
from collections import Counter

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PIN_WITH_SPACE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\) ?")
COUNTED = ("COMPONENTS", "NETS", "SPECIALNETS")


def statement_ends(line):
    return line.split("#")[0].rstrip().endswith(";")


def drop_group(lines, group):
    member = re.compile(r"^%s_(cell\d+|tie)$" % re.escape(group))
    dropped = set()
    masters = Counter()
    removed = Counter()
    kept = {}
    output = []
    section = None
    statement = []
    for line in lines:
        words = line.split()
        if section is None:
            if len(words) >= 2 and words[0] in COUNTED and words[-1] == ";":
                section = words[0]
                kept[section] = 0
                output.append(None)
                header = len(output) - 1
                continue
            output.append(line)
            continue
        if not statement and words[:2] == ["END", section]:
            output[header] = "%s %d ;\n" % (section, kept[section])
            output.append(line)
            section = None
            continue
        statement.append(line)
        if not statement_ends(line):
            continue
        text = "".join(statement)
        statement = []
        name = text.split()[1]

        if section == "COMPONENTS" and member.match(name):
            dropped.add(name)
            masters[text.split()[2]] += 1
            continue

        # Nets lose the pins of the group's cells, and go when none is left.
        if section in ("NETS", "SPECIALNETS"):
            head, plus, tail = text.partition(" + ")
            if not plus:
                head, tail = text.rstrip().rstrip(";"), ";\n"
                plus = " "
            pins = CONNECTION.findall(head)
            gone = [pin for pin in pins if pin[0] in dropped]
            if gone:
                removed[section] += len(gone)
                if len(gone) == len(pins):
                    removed[section + " whole"] += 1
                    continue
                head = PIN_WITH_SPACE.sub(lambda match: "" if match.group(1) in dropped else match.group(0), head)
                text = head + plus + tail
        kept[section] += 1
        output.append(text)
    if section is not None or statement:
        raise ValueError("DEF ends inside %s" % section)
    return output, dropped, masters, removed


def main():
    parser = argparse.ArgumentParser(description="Copies a DEF without the cells of one spare group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--group", required=True, help="for example spare_clk_31")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    output, dropped, masters, removed = drop_group(lines, args.group)
    if not dropped:
        print("def_drop_group: no cell of %s in %s" % (args.group, args.def_file))
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print("def_drop_group: %s left out, %d cells (%s), %d net pins, %d nets of its own"
          % (args.group, len(dropped), ", ".join("%s %d" % item for item in sorted(masters.items())),
             removed["NETS"] + removed["SPECIALNETS"], removed["NETS whole"] + removed["SPECIALNETS whole"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
