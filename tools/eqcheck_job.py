#!/usr/bin/env python3
# ==============================================================================
# eqcheck_job.py    Equivalence job folder for a netlist against RTL
# ==============================================================================

import argparse
import os
import re
import shutil
import sys

# Findings of the reference that leave values of the RTL open
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    sys.exit(f"eqcheck_job: {message}")


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;",
                       text, re.S)
    if not header:
        fail(f"module {top} not found in the netlist")

    items = [item.strip() for item in header.group(2).split(",")]
    kept = []
    removed = []
    wires = []
    for item in items:
        words = item.split()
        if not words or words[-1] not in ports:
            kept.append(item)
            continue
        removed.append(words[-1])
        if words[0] in ("output", "input", "inout"):
            wires.append("  wire " + " ".join(words[1:]) + ";")
    missing = set(ports) - set(removed)
    if missing:
        fail(f"port {', '.join(sorted(missing))} not found on {top}")

    start, end = header.span(2)
    text = text[:start] + ",\n    ".join(kept) + text[end:]
    body_start = text.index(";", start) + 1
    if wires:
        return text[:body_start] + "\n" + "\n".join(wires) + text[body_start:]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" +
                                 re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count == 0:
            fail(f"declaration of output {port} not found")
    return text


def yaml_list(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    # Reference
    for suffix in ("", ".boxes"):
        source = args.reference + suffix
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        shutil.copyfile(source, os.path.join(inputs, "ref.v" + suffix))

    # Netlist without the ports that the reference lacks
    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.remove_port:
        netlist = remove_ports(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # Synthesis stages as hints
    hints = []
    if args.stages:
        if not os.path.isdir(args.stages):
            fail(f"{args.stages} is missing")
        target = os.path.join(inputs, "stages")
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(args.stages, target, symlinks=False)
        hints.append("in/stages")

    # The job keeps golden_x free, which proves the netlist for every value
    # that an x of the RTL may take. The findings that would need dont_care
    # are printed, so that a failure can be read against them.
    if args.findings:
        with open(args.findings) as handle:
            findings = [line.split(None, 1) for line in handle if line.strip()]
        if any(finding[0] == "stop" for finding in findings):
            fail(f"the reference was not written: see {args.findings}")
        for finding in findings:
            if finding[0] in LOOSE_FINDINGS:
                print(f"eqcheck_job: reference finding {' '.join(finding).strip()}")

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
