#!/usr/bin/env python3
#==============================================================================
# gate_enable_check.py    Each SRAM's clock gate and its chip enable
#==============================================================================
#
# In release 1.5 each SRAM's clock pin is driven by a clock gate of its own,
# whose enable is the net on the SRAM's ce_in. The proof against release
# 1.4's synthesis holds the gates open on that ground, so this check reads
# the final netlist and fails unless, for every SRAM:
#   - one clock gate drives the SRAM's clock pin, and nothing else;
#   - the gate's enable and the SRAM's ce_in are one net;
#   - the gate is of drive 4 or more, the tap buffer's strength;
# and, with --spares, unless every spare register (spare_*) takes its clock
# from a clock port through buffers and inverters alone, on an ungated
# branch, so that a later metal-only fix can use it in any cycle.
# It also fails on a netlist it cannot read, or with another SRAM count.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from scan_shift import Netlist, NetlistError

MACRO      = re.compile(r"^fakeram")
BUFFER     = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"^ICGx(\d+)(p\d+)?(DC)?_ASAP7_75t_[A-Z]+$")


def check(netlist, macros_expected, min_drive):
    findings = []
    rows = []
    # Every pin on each net, by the net's root name
    pins_on = defaultdict(list)
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            pins_on[netlist.root(net)].append((instance, pin))

    macros = sorted(name for name, master in netlist.masters.items() if MACRO.match(master))
    if len(macros) != macros_expected:
        findings.append(f"{len(macros)} SRAMs in the netlist, expected {macros_expected}")
    gates_used = set()
    for macro in macros:
        clock = netlist.net_of(macro, "clk")
        enable = netlist.net_of(macro, "ce_in")
        drivers = [(instance, pin) for instance, pin in pins_on[clock] if pin == "GCLK"]
        others = [(instance, pin) for instance, pin in pins_on[clock]
                  if (instance, pin) != (macro, "clk") and pin != "GCLK"]
        if len(drivers) != 1:
            findings.append(f"{macro}: {len(drivers)} clock gates drive its clock net {clock}")
            rows.append((macro, "-", "-", enable, "-", "FAIL"))
            continue
        gate = drivers[0][0]
        master = netlist.masters[gate]
        gate_enable = netlist.net_of(gate, "ENA")
        status = "pass"
        match = CLOCK_GATE.match(master)
        if not match:
            findings.append(f"{macro}: {gate} ({master}) is not a clock gate")
            status = "FAIL"
        elif int(match.group(1)) < min_drive:
            findings.append(f"{macro}: gate {gate} is {master}, below drive {min_drive}")
            status = "FAIL"
        if others:
            findings.append(f"{macro}: its gated clock {clock} also reaches "
                            + ", ".join(f"{i}/{p}" for i, p in others[:4]))
            status = "FAIL"
        if gate in gates_used:
            findings.append(f"{macro}: gate {gate} serves another SRAM too")
            status = "FAIL"
        gates_used.add(gate)
        if gate_enable != enable:
            findings.append(f"{macro}: gate {gate} has enable net {gate_enable}, the SRAM's ce_in is {enable}")
            status = "FAIL"
        rows.append((macro, gate, master, enable, gate_enable, status))
    return rows, findings


def check_spares(netlist):
    findings = []
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "Q", "QN"):
                drivers[netlist.root(net)] = instance
    counts = defaultdict(int)
    for name, master in sorted(netlist.masters.items()):
        if not (name.startswith("spare_") and master.startswith("SDF")):
            continue
        net = netlist.net_of(name, "CLK")
        source = None
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                source = net
                break
            if not BUFFER.match(netlist.masters[driver]):
                findings.append(f"spare register {name} takes its clock from {driver} "
                                f"({netlist.masters[driver]}), not through buffers from a port")
                break
            net = netlist.net_of(driver, "A")
        if source is not None:
            counts[source] += 1
    if not counts and not findings:
        findings.append("no spare register found")
    return dict(counts), findings


def main():
    parser = argparse.ArgumentParser(description="Each SRAM's clock gate is enabled by the SRAM's ce_in net")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--macros", type=int, default=15)
    parser.add_argument("--min-drive", type=int, default=4)
    parser.add_argument("--spares", action="store_true", help="also check the spare registers' clocks")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, {})
        rows, findings = check(netlist, args.macros, args.min_drive)
        spare_counts = {}
        if args.spares:
            spare_counts, spare_findings = check_spares(netlist)
            findings += spare_findings
    except (NetlistError, OSError, KeyError) as error:
        print(f"gate_enable_check: FAIL {error}")
        return 1

    lines = [f"# SRAM clock gates of {args.netlist}",
             f"{'sram':56} {'gate':64} {'cell':22} {'ce_in net':40} {'gate enable net':40} status"]
    for row in rows:
        lines.append("%-56s %-64s %-22s %-40s %-40s %s" % row)
    for source, count in sorted(spare_counts.items()):
        lines.append(f"spare registers on the ungated {source} tree: {count}")
    for finding in findings:
        lines.append(f"FAIL {finding}")
    verdict = "FAIL" if findings else "PASS"
    lines.append(f"gate_enable_check: {verdict} {len(rows)} SRAMs, {len(findings)} findings")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    for finding in findings:
        print(f"gate_enable_check: FAIL {finding}")
    print(lines[-1])
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
