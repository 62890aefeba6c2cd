#!/usr/bin/env python3
#==============================================================================
# make_order.py    Every layout's sources exist before a step reads them
#==============================================================================
#
# Each ECO, grade and later release builds from a patched copy of the
# sources in its own build folder (FOLDER/src). A step that runs a second
# make on such a copy reads the copy's files when its command line is built,
# so the copy must be a prerequisite of that step. This check asks make for
# the commands of the given targets on an empty build folder, with every
# target taken as out of date (make -n -B), and fails where a command reads
# a copy before the command that makes the copy, or where a copy that a
# command reads is never made.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# The copy step of a patched source folder, and the reads of one
COPY = re.compile(r"^mkdir -p (\S+/src)$")
READS = [re.compile(r'RTL_FILES="(\S+?/src)/'),
         re.compile(r"\bls (\S+?/src)/model/")]


# A layout that starts from another's result names that result as a file
# which only the other layout's own make writes, so a dry run stops on it.
# Such a result is put in place empty, and the dry run starts again; a
# source copy is never put in place.
MISSING = re.compile(r"No rule to make target '([^']+)'")
PLACED_LIMIT = 50


def make_commands(makefile, targets, build, threads):
    command = ["make", "-f", makefile, "-n", "-B", f"BUILD={build}", f"THREADS={threads}"] + targets
    placed = []
    while True:
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == 0:
            return result.stdout.splitlines(), placed
        missing = MISSING.search(result.stderr)
        if (not missing or not missing.group(1).startswith(build) or "/src/" in missing.group(1)
                or len(placed) >= PLACED_LIMIT):
            raise RuntimeError(f"{' '.join(command)} stopped ({result.returncode}):\n{result.stderr[-2000:]}")
        path = Path(missing.group(1))
        path.parent.mkdir(parents=True, exist_ok=True)
        path.touch()
        placed.append(missing.group(1))


def check(lines, build):
    made = set()
    findings = []
    reads = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = COPY.match(text)
        if match:
            made.add(match.group(1))
            continue
        folders = {folder for pattern in READS for folder in pattern.findall(text) if folder.startswith(build)}
        for folder in sorted(folders):
            reads += 1
            if folder not in made:
                findings.append(f"command {number} reads {folder} before it is made: {text[:160]}")
    return reads, sorted(made), findings


def main():
    parser = argparse.ArgumentParser(description="Patched source copies are made before they are read")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()
    # A dry run still runs every command line that starts a second make, and
    # the sign-off target's lines also run the sign-off: only the targets
    # that build views are asked for.
    if "signoff" in args.targets:
        print("make_order: FAIL the signoff target runs the sign-off in a dry run; give its prerequisites")
        return 1

    with tempfile.TemporaryDirectory(prefix="make_order.") as build:
        try:
            lines, placed = make_commands(args.makefile, args.targets, build, args.threads)
        except (RuntimeError, OSError) as error:
            print(f"make_order: FAIL {error}")
            return 1
        reads, made, findings = check(lines, build)

    report = [f"# make -n -B {' '.join(args.targets)} of {args.makefile} on an empty build folder",
              f"commands {len(lines)}", f"reads of source copies {reads}"]
    report += [f"given {path.replace(build, '$BUILD')}" for path in placed]
    report += [f"copy {folder.replace(build, '$BUILD')}" for folder in made]
    report += [f"FAIL {finding.replace(build, '$BUILD')}" for finding in findings]
    if reads == 0:
        report.append("FAIL no command reads a source copy, so the check judged nothing")
        findings.append("nothing judged")
    verdict = "FAIL" if findings else "PASS"
    report.append(f"make_order: {verdict} {len(made)} source copies, {len(findings)} findings")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    for line in report:
        if line.startswith("FAIL"):
            print(f"make_order: {line}")
    print(report[-1])
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
