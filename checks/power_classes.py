#!/usr/bin/env python3
#==============================================================================
# power_classes.py    Workload power of a sign-off run, by class
#==============================================================================
#
# Reads what a sign-off run leaves in its folder: the power of each instance
# on the workload (power/instances.tsv), the block's total (report.json) and
# the workload's activity (activity/activity.tcl). Writes tables in
# reStructuredText:
#   - power by class, each with its leakage; the assumed macro power is the
#     block's total less the sum over instances, since the sign-off adds it
#     to each macro on top of the macro's view;
#   - each SRAM's enable share (the share of cycles with ce_in high), the
#     share of clock edges that reach its clock pin, and its view's power;
#   - each clock gate's share of clock edges passed, with the registers and
#     power of the group behind it when a netlist is given.
# With two runs (--before), each table gives both. It fails on a missing
# file, section or column.

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLASSES = ["SRAM views", "assumed SRAM power", "registers", "clock tree and gates",
           "hold buffers", "other logic"]


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def instance_class(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM views"
    if re.match(r"^(DFF|SDF|DLL|DHL|ASYNC)", cell):
        return "registers"
    if cell.startswith("ICG") or re.match(r"^(clkbuf|clkload|sram_clock_buffer)", name):
        return "clock tree and gates"
    if re.match(r"^(hold|port_hold)", name):
        return "hold buffers"
    return "other logic"


class Run:
    def __init__(self, folder):
        folder = Path(folder)
        self.folder = folder
        table = folder / "power" / "instances.tsv"
        report = folder / "report.json"
        activity = folder / "activity" / "activity.tcl"
        for path in (table, report, activity):
            if not path.is_file():
                raise ReadError(f"{path} is missing")
        with open(table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows or not {"instance", "cell", "leakage_w", "total_w"} <= set(rows[0]):
            raise ReadError(f"{table} lacks its columns")
        self.instances = {unescape(row["instance"]): (row["cell"], float(row["total_w"]) * 1e3,
                                                      float(row["leakage_w"]) * 1e3) for row in rows}
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" not in figures or "workload_energy_nj" not in figures:
            raise ReadError(f"{report} lacks power_mw or workload_energy_nj")
        self.power_mw = float(figures["power_mw"])
        self.energy_nj = float(figures["workload_energy_nj"])
        # One line a pin or port, then the block that applies them
        self.activity = {}
        trailer = False
        with open(activity) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("foreach {objects setter}"):
                    trailer = True
                    break
                match = ACTIVITY.match(line.strip())
                if not match:
                    raise ReadError(f"{activity}:{number} unread line: {line.strip()[:100]}")
                self.activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        if not trailer or not self.activity:
            raise ReadError(f"{activity} is cut short")

    def classes(self):
        power = defaultdict(float)
        leakage = defaultdict(float)
        for name, (cell, total, leak) in self.instances.items():
            kind = instance_class(name, cell)
            power[kind] += total
            leakage[kind] += leak
        power["assumed SRAM power"] = self.power_mw - sum(total for _, total, _ in self.instances.values())
        return power, leakage

    def srams(self):
        found = {}
        for name, (cell, total, _) in self.instances.items():
            if cell.startswith("fakeram"):
                enable = self.activity.get(f"{name}.ce_in")
                clock = self.activity.get(f"{name}.clk")
                if enable is None or clock is None:
                    raise ReadError(f"{self.folder}: no activity of {name}.ce_in or .clk")
                found[name] = (cell, enable[1], clock[0], total)
        return found

    def gates(self):
        found = {}
        for name, (cell, total, _) in self.instances.items():
            if cell.startswith("ICG"):
                clock = self.activity.get(f"{name}.CLK")
                gated = self.activity.get(f"{name}.GCLK")
                if clock is None or gated is None:
                    raise ReadError(f"{self.folder}: no activity of {name}.CLK or .GCLK")
                found[name] = (cell, gated[0] / clock[0] if clock[0] else 0.0, total)
        return found


def group_registers(netlist_path, run):
    """Registers behind each clock gate, through clock buffers, and their power."""
    text = re.sub(r"//[^\n]*", "", Path(netlist_path).read_text())
    pins = {}
    masters = {}
    for statement in text.split(";"):
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            name = unescape(match.group(2))
            masters[name] = match.group(1)
            pins[name] = {pin: net.strip().lstrip("\\") for pin, net in
                          re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)) if net.strip()}
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))
    groups = {}
    for name, master in masters.items():
        if not master.startswith("ICG"):
            continue
        registers = []
        nets = [pins[name].get("GCLK")]
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, []):
                if re.match(r"^(BUF|INV|CKINV)", masters[load]) and pin == "A":
                    nets.append(pins[load].get("Y"))
                elif re.match(r"^(DFF|SDF|DLL|DHL)", masters[load]) and pin == "CLK":
                    registers.append(load)
        power = sum(run.instances.get(register, ("", 0.0, 0.0))[1] for register in registers)
        groups[name] = (len(registers), power)
    return groups


def table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by class")
    parser.add_argument("--run", required=True, help="sign-off folder of the run")
    parser.add_argument("--before", help="sign-off folder of the run to compare with")
    parser.add_argument("--netlist", help="final netlist of --run, for the registers behind each gate")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        after = Run(args.run)
        before = Run(args.before) if args.before else None
        groups = group_registers(args.netlist, after) if args.netlist else {}
    except (ReadError, OSError, ValueError) as error:
        print(f"power_classes: FAIL {error}")
        return 1

    out = [f".. Generated by checks/power_classes.py from {args.run}"
           + (f" and {args.before}" if args.before else "") + "; do not edit.", ""]

    power, leakage = after.classes()
    if before:
        old_power, old_leakage = before.classes()
        rows = [(kind, f"{old_power[kind]:.2f}", f"{old_leakage[kind]:.2f}", f"{power[kind]:.2f}",
                 f"{leakage[kind]:.2f}", f"{power[kind] - old_power[kind]:+.2f}") for kind in CLASSES]
        rows.append(("total", f"{before.power_mw:.2f}", f"{sum(old_leakage.values()):.2f}",
                     f"{after.power_mw:.2f}", f"{sum(leakage.values()):.2f}",
                     f"{after.power_mw - before.power_mw:+.2f}"))
        rows.append(("workload energy (nJ)", f"{before.energy_nj:,.0f}", "", f"{after.energy_nj:,.0f}", "",
                     f"{after.energy_nj - before.energy_nj:+,.0f}"))
        out.append(table(["Class", "Before mW", "leakage", "After mW", "leakage", "Change mW"], rows,
                         [24, 10, 8, 10, 8, 10]))
    else:
        rows = [(kind, f"{power[kind]:.2f}", f"{leakage[kind]:.2f}") for kind in CLASSES]
        rows.append(("total", f"{after.power_mw:.2f}", f"{sum(leakage.values()):.2f}"))
        out.append(table(["Class", "Power mW", "leakage"], rows, [24, 10, 8]))
    out.append("")

    srams = after.srams()
    old_srams = before.srams() if before else {}
    rows = []
    for name in sorted(srams):
        cell, share, clock_rate, total = srams[name]
        old = old_srams.get(name)
        clock_share = clock_rate / after.activity["clk"][0] if after.activity.get("clk", (0,))[0] else 0.0
        rows.append((f"``{name}``", f"{100 * share:.2f}", f"{100 * clock_share:.2f}",
                     f"{old[3]:.2f}" if old else "-", f"{total:.3f}"))
    out.append(table(["SRAM", "Enable %", "Edges %", "Before mW", "After mW"], rows, [52, 8, 7, 9, 8]))
    out.append("")

    rows = []
    for name, (cell, share, total) in sorted(after.gates().items()):
        registers, group_power = groups.get(name, (None, None))
        if registers == 0 and name.endswith("u_macro_clock_gate.u_cell"):
            registers = "SRAM"
        rows.append((f"``{name}``", re.sub(r"_ASAP7_75t_\w+$", "", cell), f"{100 * share:.2f}",
                     "-" if registers is None else str(registers),
                     "-" if group_power is None else f"{group_power:.3f}"))
    out.append(table(["Clock gate", "Cell", "Edges %", "Registers", "Group mW"], rows, [62, 6, 7, 9, 8]))
    out.append("")
    out.append("Edges % is the share of the gate's input clock edges that reach its output. Registers are the")
    out.append("flip-flops behind the gate, through clock buffers, and Group mW their workload power.")
    out.append("")

    Path(args.output).write_text("\n".join(out))
    print(f"power_classes: {len(srams)} SRAMs, {len(after.gates())} gates, total {after.power_mw:.2f} mW, "
          f"energy {after.energy_nj:,.0f} nJ, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
