#!/usr/bin/env python3
#==============================================================================
# cell_models.py    Kit cell models under the netlist's cell names
#==============================================================================

import argparse
import re
import sys
from pathlib import Path

# The platform models only the RVT cells, and its empty.v the cells without
# signal pins (taps, fillers, decaps). The L and SL cells share their
# function and pins, so each gets a wrapper around its RVT model.
MODEL_SUFFIX = "_ASAP7_75t_R"
NETLIST_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

# Flip-flop outputs change a little after the clock edge. Clock buffers have
# no delay here, so without it a flop on a deeper branch of the tree could
# take its neighbour's new value in the same edge.
FLOP_CELL = re.compile(r"^(DFF|SDF)")
DEFAULT_CLOCK_TO_Q_PS = 10

MODULE = re.compile(r"^\s*module\s+(\w+)" + MODEL_SUFFIX + r"\s*(\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_models(model_dir):
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*.v")) + [Path(model_dir) / "empty.v"]
    if len(files) < 2 or not files[-1].is_file():
        raise SystemExit(f"cell_models: no asap7sc7p5t_*.v or empty.v models in {model_dir}")
    cells = {}
    for path in files:
        text = path.read_text()
        for match in MODULE.finditer(text):
            name = match.group(1)
            body = text[match.end():text.index("endmodule", match.end())]
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                raise SystemExit(f"cell_models: {path.name}: {name} has no direction for {missing}")
            cells[name] = [(directions[port], port) for port in ports]
    return cells


def wrapper(base, suffix, ports, delay_ps):
    name = base + suffix
    if not ports:
        return f"module {name};\nendmodule\n"
    declarations = ",\n".join(f"  {direction} {port}" for direction, port in ports)
    delayed = bool(FLOP_CELL.match(base))
    lines = [f"module {name} (\n{declarations}\n);"]
    if delayed:
        outputs = [port for direction, port in ports if direction == "output"]
        lines.append("  wire " + ", ".join(f"{port}_cell" for port in outputs) + ";")
        for port in outputs:
            lines.append(f"  assign #({delay_ps / 1000.0:.3f}) {port} = {port}_cell;")
    connections = []
    for direction, port in ports:
        net = f"{port}_cell" if delayed and direction == "output" else port
        connections.append(f".{port}({net})")
    lines.append(f"  {base}{MODEL_SUFFIX} model ({', '.join(connections)});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write L and SL wrappers of the kit's RVT cell models")
    parser.add_argument("--models", required=True, help="folder of the kit's standard-cell Verilog")
    parser.add_argument("--output", required=True, help="wrapper file to write")
    parser.add_argument("--clock-to-q-ps", type=float, default=DEFAULT_CLOCK_TO_Q_PS)
    args = parser.parse_args()

    cells = read_models(args.models)
    flops = [name for name in cells if FLOP_CELL.match(name)]
    if not flops or "ICGx1" not in cells or "DLLx1" not in cells:
        raise SystemExit(f"cell_models: the models in {args.models} lack flops, ICGx1 or DLLx1")

    text = ["`timescale 1ns/1ps\n"]
    for base in sorted(cells):
        for suffix in NETLIST_SUFFIXES:
            text.append(wrapper(base, suffix, cells[base], args.clock_to_q_ps))
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text))

    print(f"cell_models: {len(cells)} cells, {len(flops)} flops, {len(cells) * len(NETLIST_SUFFIXES)} wrappers in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
