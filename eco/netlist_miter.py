#!/usr/bin/env python3
# ==============================================================================
# netlist_miter.py    Two gate netlists prepared for a sequential proof
# ==============================================================================
"""Write two flat gate netlists of one block as modules gold and gate, with
every macro cut out, and the Yosys script that builds their miter.

A macro's outputs become inputs of the module and its inputs outputs, named
by instance and pin, so that the proof compares what reaches each macro and
lets both designs read the same values from it. The scan enable is held low
and the scan outputs are left out, since the chains exist in one netlist
only. The clock gates get a latch model, and both clocks are sampled as
inputs, so that the proof holds for any order of their edges.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone_patch import read_directions  # noqa: E402
from net_functions import FlatNetlist, FunctionError  # noqa: E402

CLOCK_GATE = """module {name} (input ENA, input SE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def escaped(name):
    if name.startswith("1'b") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def cut_macros(source, output, module, macro_outputs, scan_enable, scan_outputs):
    netlist = FlatNetlist(source)
    inputs = [port for port, direction in netlist.ports.items()
              if direction == "input" and port != scan_enable]
    outputs = [port for port, direction in netlist.ports.items()
               if direction == "output" and not port.startswith(scan_outputs)]
    if scan_enable not in netlist.ports:
        raise FunctionError(f"{source}: no port {scan_enable}")
    macro_in = []
    macro_out = []
    lines = []
    nets = set()
    gates = set()
    macros = 0
    for name, (master, pins) in sorted(netlist.cells.items()):
        if master.startswith("fakeram"):
            macros += 1
            for pin, net in sorted(pins.items()):
                port = re.sub(r"[^A-Za-z0-9_]", "_", f"{name}__{pin}")
                if pin.split("[")[0] in macro_outputs.get(master, ()):
                    macro_in.append((port, net))
                else:
                    macro_out.append((port, net))
            continue
        if master.startswith("ICG"):
            gates.add(master)
        connections = []
        for pin, net in pins.items():
            if net == scan_enable:
                net = "1'b0"
            connections.append(f".{pin}({escaped(net)})")
            if not net.startswith("1'b"):
                nets.add(net)
        lines.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
    if macros == 0:
        raise FunctionError(f"{source}: no macro")
    ports = ([("input", port) for port in inputs] + [("output", port) for port in outputs]
             + [("input", port) for port, _ in macro_in] + [("output", port) for port, _ in macro_out])
    port_names = {port for _, port in ports}
    with open(output, "w") as handle:
        handle.write(f"module {module} ({', '.join(escaped(port) for _, port in ports)});\n")
        for direction, port in ports:
            handle.write(f"  {direction} {escaped(port)};\n")
        for net in sorted(nets - port_names):
            handle.write(f"  wire {escaped(net)};\n")
        for port, net in macro_in:
            handle.write(f"  assign {escaped(net)} = {escaped(port)};\n")
        for port, net in macro_out:
            handle.write(f"  assign {escaped(port)} = {escaped(net)};\n")
        for target, value in netlist.assigns.items():
            if not target.startswith(scan_outputs):
                handle.write(f"  assign {escaped(target)} = {escaped(value)};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    return gates, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--folder", required=True)
    options = parser.parse_args()

    folder = Path(options.folder)
    folder.mkdir(parents=True, exist_ok=True)
    macro_outputs, _ = read_directions(options.lef)
    try:
        gates = set()
        for source, module in ((options.gold, "gold"), (options.gate, "gate")):
            found, macros = cut_macros(source, folder / f"{module}.v", module, macro_outputs,
                                       options.scan_enable, options.scan_outputs)
            gates |= found
            print(f"netlist_miter: {source}: {macros} macros cut out")
    except (FunctionError, OSError) as error:
        sys.exit(f"netlist_miter: {error}")

    with open(folder / "clock_gates.v", "w") as handle:
        for name in sorted(gates):
            handle.write(CLOCK_GATE.format(name=name))
    script = [f"read_liberty -overwrite -ignore_miss_func {path}" for path in options.liberty]
    script += [
        "read_verilog clock_gates.v",
        "read_verilog gold.v",
        "read_verilog gate.v",
        "hierarchy -check",
        "proc",
        "flatten gold gate",
        "miter -equiv -flatten -ignore_gold_x gold gate miter",
        "hierarchy -top miter",
        "opt_clean",
        "setundef -undriven -zero",
        "dffunmap",
        "clk2fflogic",
        "async2sync",
        "setundef -init -zero",
        "opt -fast",
        "delete t:$scopeinfo",
        "techmap",
        "opt -fast",
        "aigmap",
        "write_aiger -zinit miter.aig",
    ]
    with open(folder / "miter.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    print(f"netlist_miter: {folder / 'miter.ys'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
