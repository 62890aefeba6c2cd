#!/usr/bin/env python3
#==============================================================================
# scan_shift.py    Scan chains traced through a layout netlist
#==============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from cell_models import read_models

SCAN_FLOP   = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
LOCKUP      = re.compile(r"^DLLx\d+_ASAP7_75t_[A-Z]+$")
BUFFER      = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")
INVERTER    = re.compile(r"^INV\w*_ASAP7_75t_[A-Z]+$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")

INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN     = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")
REPORT     = re.compile(r"^chain (\d+) length (\d+) lockups (\d+) first (\S+) last (\S+)$")


class NetlistError(Exception):
    pass


#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.directions = directions
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\b", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
        for statement in text.split(";"):
            self.read_statement(statement)
        for instance, pins in self.pins.items():
            master = self.masters[instance]
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    self.loads[self.root(net)].append((instance, pin))

    def read_statement(self, statement):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire"):
            return
        match = ASSIGN.match(statement)
        if match:
            target, source = (self.net_name(name) for name in match.groups())
            self.alias[target] = source
            return
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {' '.join(words)[:120]}")
        master, name, body = match.groups()
        name = self.net_name(name)
        self.masters[name] = master
        self.pins[name] = {pin: self.net_name(net) for pin, net in CONNECTION.findall(body) if net}

    @staticmethod
    def net_name(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        base = CELL_SUFFIX.sub("", master)
        return self.directions.get(base, {}).get(pin)

    def net_of(self, instance, pin):
        net = self.pins[instance].get(pin)
        if net is None:
            raise NetlistError(f"{instance} ({self.masters[instance]}) has no net on {pin}")
        return self.root(net)


#------------------------------------------------------------------------------
# Tracing
#------------------------------------------------------------------------------

# Ends of a shift path: a scan input, a lockup latch or a scan output port.
# Buffers and inverters between them are passed, the inverters counted.
def next_stop(netlist, net, port_nets):
    stops = []
    queue = deque([(net, 0)])
    seen = {net}
    while queue:
        net, inverted = queue.popleft()
        if net in port_nets:
            stops.append(("port", port_nets[net], inverted))
        for instance, pin in netlist.loads[net]:
            master = netlist.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif LOCKUP.match(master) and pin == "D":
                stops.append(("lockup", instance, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = netlist.net_of(instance, "Y")
                if output not in seen:
                    seen.add(output)
                    queue.append((output, inverted ^ bool(INVERTER.match(master))))
    return stops


def trace_chain(netlist, chain, scan_in, port_nets):
    net = netlist.root(f"{scan_in}[{chain}]")
    members = []
    lockups = 0
    inverted = 0
    visited = set()
    while True:
        stops = next_stop(netlist, net, port_nets)
        if len(stops) != 1:
            where = f"after {members[-1]}" if members else "at its scan input"
            found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
            raise NetlistError(f"chain {chain} {where} reaches {found}")
        kind, name, path_inverted = stops[0]
        inverted ^= path_inverted
        if kind == "port":
            if name != chain:
                raise NetlistError(f"chain {chain} ends on scan output {name}")
            return members, lockups, inverted
        if name in visited:
            raise NetlistError(f"chain {chain} loops at {name}")
        visited.add(name)
        if kind == "flop":
            members.append(name)
            inverted ^= 1
            net = netlist.net_of(name, "QN")
        else:
            lockups += 1
            net = netlist.net_of(name, "Q")


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = REPORT.match(line.strip())
        if not match:
            raise NetlistError(f"{path}: unparsed line: {line}")
        chain, length, lockups, first, last = match.groups()
        chains[int(chain)] = (int(length), int(lockups), first.replace("\\", ""), last.replace("\\", ""))
    return chains


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist for the shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's standard-cell Verilog")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", help="chain report of the stitching, compared when given")
    parser.add_argument("--plusargs", required=True, help="file to write the chains' plusargs into")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.report):
            if path and not Path(path).is_file():
                raise NetlistError(f"missing {path}")
        directions = {base: {port: direction for direction, port in ports}
                      for base, ports in read_models(args.models).items()}
        netlist = Netlist(args.netlist, directions)

        port_nets = {}
        for chain in range(args.chains):
            net = netlist.root(f"{args.scan_out}[{chain}]")
            if net in port_nets:
                raise NetlistError(f"scan outputs {port_nets[net]} and {chain} share net {net}")
            port_nets[net] = chain

        results = []
        for chain in range(args.chains):
            results.append(trace_chain(netlist, chain, args.scan_in, port_nets))

        scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
        on_chains = [flop for members, _, _ in results for flop in members]
        if len(on_chains) != len(scan_flops) or set(on_chains) != scan_flops:
            raise NetlistError(f"{len(scan_flops)} scan flops, {len(on_chains)} on the chains")
        lockup_cells = sum(1 for master in netlist.masters.values() if LOCKUP.match(master))
        if lockup_cells != sum(lockups for _, lockups, _ in results):
            raise NetlistError(f"{lockup_cells} lockup latches, not all on the chains")

        if args.report:
            reported = read_report(args.report)
            if sorted(reported) != list(range(args.chains)):
                raise NetlistError(f"{args.report} lists chains {sorted(reported)}")
            for chain, (members, lockups, _) in enumerate(results):
                traced = (len(members), lockups, members[0], members[-1])
                if traced != reported[chain]:
                    raise NetlistError(f"chain {chain} traced as {traced}, reported as {reported[chain]}")
    except (NetlistError, OSError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1

    print(f"{'chain':>5}  {'length':>6}  {'lockups':>7}  {'inverted':>8}  first flop")
    plusargs = []
    for chain, (members, lockups, inverted) in enumerate(results):
        print(f"{chain:>5}  {len(members):>6}  {lockups:>7}  {inverted:>8}  {members[0]}")
        plusargs += [f"+chain_length_{chain}={len(members)}", f"+chain_inverted_{chain}={inverted}"]
    Path(args.plusargs).write_text(" ".join(plusargs) + "\n")
    print(f"scan_shift: {len(on_chains)} flops on {args.chains} chains, plusargs in {args.plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
