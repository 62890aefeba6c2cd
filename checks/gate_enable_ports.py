#!/usr/bin/env python3
#==============================================================================
# gate_enable_ports.py    Input ports in the same-cycle cone of each enable
#==============================================================================
#
# Reads a flat netlist and lists, for every clock gate, the input ports that
# reach its enable through logic alone in the same cycle, stopping at
# registers, latches, clock gates and macros. An enable with such a port is a
# port path, timed against that port's budget. The report names every gate,
# so a gate without ports is listed as "none". Fails on a netlist it cannot
# read or a cell without a model.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from cell_models import read_models
from scan_shift import CELL_SUFFIX, Netlist, NetlistError

STATE = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")


def main():
    parser = argparse.ArgumentParser(description="Input ports in each clock-gate enable's cone")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's standard-cell Verilog")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        directions = {base: {port: direction for direction, port in ports}
                      for base, ports in read_models(args.models).items()}
        netlist = Netlist(args.netlist, directions)
        text = Path(args.netlist).read_text()
        inputs = set()
        for declaration in re.findall(r"^\s*input\s+([^;]+);", text, re.M):
            for name in declaration.replace("\n", " ").split(","):
                inputs.add(name.split()[-1].lstrip("\\"))
        drivers = {}
        for instance, pins in netlist.pins.items():
            master = netlist.masters[instance]
            if master.startswith("fakeram"):
                continue
            for pin, net in pins.items():
                direction = netlist.direction(master, pin)
                if direction is None:
                    raise NetlistError(f"{instance} ({master}) pin {pin} has no direction in the models")
                if direction == "output":
                    drivers[netlist.root(net)] = instance
        rows = []
        for gate in sorted(name for name, master in netlist.masters.items() if master.startswith("ICG")):
            ports = set()
            seen = set()
            nets = [netlist.net_of(gate, "ENA")]
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                base = re.sub(r"\[\d+\]$", "", net)
                if net in inputs or base in inputs:
                    ports.add(net)
                    continue
                driver = drivers.get(net)
                if driver is None or STATE.match(netlist.masters[driver]):
                    continue
                master = netlist.masters[driver]
                for pin, source in netlist.pins[driver].items():
                    if netlist.direction(master, pin) == "input":
                        nets.append(netlist.root(source))
            rows.append((gate, sorted(ports)))
    except (NetlistError, OSError, KeyError) as error:
        print(f"gate_enable_ports: FAIL {error}")
        return 1

    lines = [f"# Input ports in the same-cycle cone of each clock gate's enable, {args.netlist}"]
    for gate, ports in rows:
        lines.append(f"{gate:64} {' '.join(ports) if ports else 'none'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    fed = sum(1 for _, ports in rows if ports)
    print(f"gate_enable_ports: {len(rows)} clock gates, {fed} with input ports in their enable's cone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
