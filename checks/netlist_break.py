#!/usr/bin/env python3
#==============================================================================
# netlist_break.py    Known faults put into a netlist copy
#==============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

from cell_models import read_models
from scan_shift import Netlist, NetlistError, trace_chain

# Faults
#   scan-in      a flop in mid-chain takes its scan input from a constant, so
#                the chain no longer traces
#   scan-enable  a flop in mid-chain has its scan enable held low, so the
#                chain traces but does not shift
#   float-port   an output port loses its driver and floats
#   gate-enable  the clock gate of the first SRAM, by name, is held open:
#                its enable is tied high instead of the SRAM's ce_in net
#   gate-port    the same gate's enable is taken from the input port --port
#   spare-gated  the first spare register, by name, takes its clock from the
#                same gate's output
#   gate-unknown the same gate's enable is an unknown constant


def instance_span(text, name):
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"no instance {name}")
    return match.start(), text.index(";", match.start())


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise NetlistError(f"{name} has {count} connections of {pin}")
    return text[:start] + statement + text[end:]


def middle_flop(args):
    directions = {base: {port: direction for direction, port in ports}
                  for base, ports in read_models(args.models).items()}
    netlist = Netlist(args.netlist, directions)
    port_nets = {netlist.root(f"scan_out[{chain}]"): chain for chain in range(args.chains)}
    members, _, _ = trace_chain(netlist, args.chain, "scan_in", port_nets)
    return members[len(members) // 2]


def first_sram_gate(text):
    netlist = netlist_of_text(text)
    macros = sorted(name for name, master in netlist.masters.items() if master.startswith("fakeram"))
    if not macros:
        raise NetlistError("no SRAM in the netlist")
    clock = netlist.net_of(macros[0], "clk")
    for instance, pins in netlist.pins.items():
        if pins.get("GCLK") is not None and netlist.root(pins["GCLK"]) == clock:
            return macros[0], instance
    raise NetlistError(f"no clock gate drives the clock of {macros[0]}")


def netlist_of_text(text):
    # Block comments, such as a synthesized netlist's header, hold no cell.
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    with tempfile.NamedTemporaryFile("w", suffix=".v") as handle:
        handle.write(text)
        handle.flush()
        return Netlist(handle.name, {})


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one known fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", required=True, choices=["scan-in", "scan-enable", "float-port", "gate-enable", "gate-port", "spare-gated", "gate-unknown"])
    parser.add_argument("--models", help="folder of the kit's standard-cell Verilog, for chain faults")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--port", default="qry_valid")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        if args.fault == "float-port":
            drivers = re.findall(r"\.(Y|QN?)\s*\(\s*" + re.escape(args.port) + r"\s*\)", text)
            if len(drivers) != 1:
                raise NetlistError(f"{len(drivers)} cell outputs drive {args.port}")
            text = re.sub(r"\.(Y|QN?)\s*\(\s*" + re.escape(args.port) + r"\s*\)",
                          lambda match: f".{match.group(1)}()", text)
            where = f"port {args.port}"
        elif args.fault == "gate-enable":
            macro, gate = first_sram_gate(text)
            text = reconnect(text, gate, "ENA", "1'b1")
            where = f"ENA of {gate}, the clock gate of {macro}"
        elif args.fault == "spare-gated":
            macro, gate = first_sram_gate(text)
            netlist = netlist_of_text(text)
            spare = sorted(name for name, master in netlist.masters.items()
                           if name.startswith("spare_") and master.startswith("SDF"))[0]
            text = reconnect(text, spare, "CLK", netlist.pins[gate]["GCLK"])
            where = f"CLK of {spare} on the output of {gate}"
        elif args.fault == "gate-unknown":
            macro, gate = first_sram_gate(text)
            text = reconnect(text, gate, "ENA", "1'bx")
            where = f"ENA of {gate}, the clock gate of {macro}, unknown"
        elif args.fault == "gate-port":
            macro, gate = first_sram_gate(text)
            text = reconnect(text, gate, "ENA", args.port)
            where = f"ENA of {gate}, the clock gate of {macro}, on port {args.port}"
        else:
            if not args.models:
                raise NetlistError("chain faults need --models")
            flop = middle_flop(args)
            pin = "SI" if args.fault == "scan-in" else "SE"
            text = reconnect(text, flop, pin, "1'b0")
            where = f"chain {args.chain}, {pin} of {flop}"
    except (NetlistError, OSError) as error:
        print(f"netlist_break: FAIL {error}")
        return 1

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"netlist_break: {args.fault} at {where}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
