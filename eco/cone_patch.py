#!/usr/bin/env python3
# ==============================================================================
# cone_patch.py    Register cones that a functional ECO brings in
# ==============================================================================
"""Compare the released and the patched synthesized netlists register by
register and write the cones that the layout must take over.

A register of the patched netlist is taken when it is new, or when its
fan-in cone reads a new register. Its whole cone, back to registers, macros,
clock gates and ports, is copied under new names, so the released layout
keeps every cell it has. The result is a Tcl file for the ECO stage and a
report of what it holds.
"""

import argparse
import collections
import gzip
import re
import sys

# ==============================================================================
# Netlist reading
# ==============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def plain_name(token):
    """Verilog identifier without its escape."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        with open(path) as source:
            text = source.read()
        for line in text.splitlines():
            match = PORT.match(line)
            if match:
                direction, _, msb, lsb, name = match.groups()
                if msb is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "input", "output", "inout", "wire", "endmodule")):
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"cone_patch: {path}: assignments are not handled: {statement[:80]}")
            head, _, rest = statement.partition("(")
            words = head.split(None, 1)
            if len(words) != 2:
                raise SystemExit(f"cone_patch: {path}: unread statement: {statement[:80]}")
            master, name = words[0], plain_name(words[1])
            pins = {}
            for pin, net in PIN.findall("(" + rest):
                if net.startswith("{"):
                    bits = [plain_name(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = plain_name(net)
            if not pins:
                raise SystemExit(f"cone_patch: {path}: instance {name} has no pins")
            self.cells[name] = (master, pins)


def read_directions(lef_paths):
    """Output pins of every master, from its LEF."""
    outputs = collections.defaultdict(set)
    known = set()
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    known.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs, known


# ==============================================================================
# Cell classes
# ==============================================================================

def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeram")


def is_boundary(master):
    return is_register(master) or is_clock_gate(master) or is_macro(master)


# ==============================================================================
# Cones
# ==============================================================================

def drivers(netlist, outputs):
    driver = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    raise SystemExit(f"cone_patch: net {net} has two drivers")
                driver[net] = (name, pin)
    for port, direction in netlist.ports.items():
        if direction == "input":
            driver[port] = (None, port)
    return driver


def cone(netlist, outputs, driver, net):
    """Combinational cells behind a net, and the boundary nets they read."""
    cells = set()
    boundary = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = driver.get(current)
        if source is None:
            raise SystemExit(f"cone_patch: net {current} has no driver")
        name, _ = source
        if name is None or is_boundary(netlist.cells[name][0]):
            boundary.add(current)
            continue
        cells.add(name)
        master, pins = netlist.cells[name]
        for pin, input_net in pins.items():
            if pin not in outputs[master]:
                stack.append(input_net)
    return cells, boundary


def data_pins(master, pins, outputs):
    """Inputs of a register that its cone feeds (the clock is mapped apart)."""
    return [pin for pin in pins if pin not in outputs[master] and pin != "CLK"]


# ==============================================================================
# Tcl output
# ==============================================================================

def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise SystemExit(f"cone_patch: name {text!r} can't be written")
    return "{" + text + "}"


def database_name(name):
    """Instance name as the layout database keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True, help="summary of the patch")
    options = parser.parse_args()

    outputs, known = read_directions(options.lef)
    released = Netlist(options.released)
    patched = Netlist(options.patched)
    for netlist in (released, patched):
        unknown = {master for master, _ in netlist.cells.values()} - known
        if unknown:
            raise SystemExit(f"cone_patch: masters without a LEF: {sorted(unknown)[:5]}")
    if released.ports != patched.ports:
        raise SystemExit("cone_patch: the patched netlist changes the ports")

    patched_driver = drivers(patched, outputs)

    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items() if is_register(master)}

    old_registers = registers(released)
    new_registers = registers(patched)
    added = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    if dropped:
        raise SystemExit(f"cone_patch: registers of the release are gone: {dropped[:10]}")
    for name in new_registers & old_registers:
        if released.cells[name][0] != patched.cells[name][0]:
            pass

    # Registers whose cone reads a new one, until no more are found
    added_nets = set()
    for name in added:
        master, pins = patched.cells[name]
        added_nets.update(net for pin, net in pins.items() if pin in outputs[master])

    register_cones = {}
    for name in new_registers:
        master, pins = patched.cells[name]
        cells, boundary = set(), set()
        for pin in data_pins(master, pins, outputs):
            pin_cells, pin_boundary = cone(patched, outputs, patched_driver, pins[pin])
            cells |= pin_cells
            boundary |= pin_boundary
        register_cones[name] = (cells, boundary)

    changed = sorted(name for name in new_registers & old_registers
                     if register_cones[name][1] & added_nets)
    targets = added + changed

    # Nothing else may read a new register.
    for name, (master, pins) in patched.cells.items():
        if is_register(master):
            continue
        if is_clock_gate(master) or is_macro(master):
            for pin, net in pins.items():
                if pin in outputs[master]:
                    continue
                _, boundary = cone(patched, outputs, patched_driver, net)
                if boundary & added_nets:
                    raise SystemExit(f"cone_patch: {name}/{pin} reads a new register")
    for port, direction in patched.ports.items():
        if direction == "output" and port in patched_driver:
            _, boundary = cone(patched, outputs, patched_driver, port)
            if boundary & added_nets:
                raise SystemExit(f"cone_patch: output {port} reads a new register")

    copied = set()
    for name in targets:
        copied |= register_cones[name][0]

    # New nets are those driven by copied cells or new registers.
    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{options.prefix}_net{len(new_nets)}"
        return new_nets[net]

    new_cells = {}
    for index, name in enumerate(sorted(copied)):
        new_cells[name] = f"{options.prefix}_cell{index}"

    def reference(net):
        """Where a net of the patched netlist is found in the layout."""
        source = patched_driver[net]
        owner, pin = source
        if owner is None:
            return ["port", pin]
        if owner in new_cells or owner in added:
            return ["net", new_net(net)]
        master = patched.cells[owner][0]
        if is_clock_gate(master):
            raise SystemExit(f"cone_patch: data net {net} comes from clock gate {owner}")
        return ["pin", database_name(owner), pin]

    lines = []
    lines.append("# Generated by eco/cone_patch.py from the released and the patched")
    lines.append("# synthesized netlists. Do not edit.")
    lines.append("")
    lines.append(f"set eco_prefix {options.prefix}")
    lines.append("")

    cell_rows = []
    for name in sorted(copied):
        master, pins = patched.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                connections.append(f"{{{pin} net {new_net(net)}}}")
            else:
                connections.append("{" + " ".join([pin] + [tcl_word(word) for word in reference(net)]) + "}")
        cell_rows.append(f"    {{{new_cells[name]} {master} {{{' '.join(connections)}}}}}")

    register_rows = []
    clock_groups = collections.defaultdict(set)
    for name in added:
        master, pins = patched.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                connections.append(f"{{{pin} net {new_net(net)}}}")
            elif pin == "CLK":
                connections.append(f"{{{pin} clock {tcl_word(net)}}}")
                clock_groups[net]
            else:
                connections.append("{" + " ".join([pin] + [tcl_word(word) for word in reference(net)]) + "}")
        register_rows.append(f"    {{{tcl_word(database_name(name))} {master} {{{' '.join(connections)}}}}}")

    # Registers of the release on the same clock net stand for the clock.
    for name in sorted(old_registers):
        master, pins = patched.cells[name]
        if pins.get("CLK") in clock_groups:
            clock_groups[pins["CLK"]].add(database_name(name))
    for net, members in clock_groups.items():
        if not members:
            raise SystemExit(f"cone_patch: no register of the release shares clock net {net}")

    rewire_rows = []
    for name in changed:
        master, pins = patched.cells[name]
        for pin in data_pins(master, pins, outputs):
            rewire_rows.append("    {" + " ".join([tcl_word(database_name(name)), pin]
                                                  + [tcl_word(word) for word in reference(pins[pin])]) + "}")

    lines.append("# Copied cells: name, master, pin connections")
    lines.append("set eco_cells {")
    lines.extend(cell_rows)
    lines.append("}")
    lines.append("")
    lines.append("# New registers, under their RTL names")
    lines.append("set eco_registers {")
    lines.extend(register_rows)
    lines.append("}")
    lines.append("")
    lines.append("# Registers of the release whose data pins move to a copied cone")
    lines.append("set eco_rewired {")
    lines.extend(rewire_rows)
    lines.append("}")
    lines.append("")
    lines.append("# Registers of the release on the clock net of each new register")
    lines.append("set eco_clock_groups {")
    for net in sorted(clock_groups):
        members = " ".join(tcl_word(member) for member in sorted(clock_groups[net]))
        lines.append(f"    {tcl_word(net)} {{{members}}}")
    lines.append("}")
    with open(options.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")

    masters = collections.Counter(patched.cells[name][0] for name in copied)
    with open(options.report, "w") as report:
        report.write(f"{'figure':28s} {'value':>8s}\n")
        report.write(f"{'registers released':28s} {len(old_registers):8d}\n")
        report.write(f"{'registers patched':28s} {len(new_registers):8d}\n")
        report.write(f"{'registers added':28s} {len(added):8d}\n")
        report.write(f"{'registers rewired':28s} {len(changed):8d}\n")
        report.write(f"{'logic cells copied':28s} {len(copied):8d}\n")
        report.write(f"{'new nets':28s} {len(new_nets):8d}\n")
        report.write("\nAdded registers\n")
        for name in added:
            report.write(f"  {name}\n")
        report.write("\nRewired registers\n")
        for name in changed:
            report.write(f"  {name}\n")
        report.write("\nCopied cells by master\n")
        for master, count in masters.most_common():
            report.write(f"  {master:28s} {count:6d}\n")
    print(open(options.report).read().split("\nAdded")[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
