#!/usr/bin/env python3
# ==============================================================================
# net_functions.py    Logic functions of a flat netlist's nets
# ==============================================================================
"""Random-pattern values of every net of a flat gate netlist.

Register outputs, macro outputs, input ports and tie cells are the sources;
every other net takes the Liberty function of its driver. Two nets with the
same values over all patterns are candidates for the same function, which an
equivalence proof must then confirm.
"""

import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone_patch import PIN, PORT, is_boundary, plain_name, read_directions  # noqa: E402

PATTERNS = 1024

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN_START = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


class FunctionError(Exception):
    pass


# ==============================================================================
# Netlist
# ==============================================================================

class FlatNetlist:
    """Cells, ports and assignments of a flat Verilog netlist."""

    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.assigns = {}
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
                target, _, value = statement[len("assign"):].partition("=")
                self.assigns[plain_name(target)] = plain_name(value)
                continue
            head, _, rest = statement.partition("(")
            words = head.split(None, 1)
            if len(words) != 2:
                raise FunctionError(f"{path}: unread statement: {statement[:80]}")
            master, name = words[0], plain_name(words[1])
            pins = {}
            for pin, net in PIN.findall("(" + rest):
                if net.startswith("{"):
                    bits = [plain_name(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = plain_name(net)
            self.cells[name] = (master, pins)


# ==============================================================================
# Liberty
# ==============================================================================

def read_functions(lib_paths):
    """Output functions and input pins of every cell."""
    functions = {}
    inputs = {}
    for path in lib_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, set())
                    continue
                match = PIN_START.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and cell and pin and match.group(1) == "input":
                    inputs[cell].add(pin)
                    continue
                match = FUNCTION.match(line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions, inputs


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_&|~^() ]", text):
        raise FunctionError(f"unread Liberty function '{function}'")
    return text


# ==============================================================================
# Simulation
# ==============================================================================

class NetValues:
    def __init__(self, netlist, functions, outputs, seed=1, patterns=PATTERNS, registers=None):
        self.netlist = netlist
        self.mask = (1 << patterns) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.source = {}

        def is_output(master, pin):
            return pin.split("[")[0] in outputs.get(master, ()) or pin in outputs.get(master, ())

        generator = random.Random(seed)
        compiled = {}
        driver = {}
        loads = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in functions and not is_boundary(master):
                raise FunctionError(f"no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if is_output(master, pin):
                    driver[net] = (name, pin)
        self.driver = driver

        # Sources
        for net, direction in netlist.ports.items():
            if direction == "input":
                self.values[net] = random.Random(f"{seed}:{net}").getrandbits(patterns)
                self.source[net] = ("port", net)
        order = []
        for name, (master, pins) in netlist.cells.items():
            cell_functions = functions.get(master, {})
            boundary = is_boundary(master) or not cell_functions or master.startswith("TIE")
            for pin, net in pins.items():
                if not is_output(master, pin):
                    continue
                if master.startswith("TIEHI"):
                    self.values[net] = self.mask
                elif master.startswith("TIELO"):
                    self.values[net] = 0
                elif boundary:
                    self.values[net] = random.Random(f"{seed}:{name}:{pin}").getrandbits(patterns)
                    self.source[net] = (name, pin)
                    if registers and name in registers:
                        stored = registers[name] & self.mask
                        self.values[net] = stored if pin == "Q" else ~stored & self.mask
            if not boundary:
                order.append(name)

        # Gates in topological order
        pending = {}
        waiting = {}
        ready = []
        for name in order:
            master, pins = netlist.cells[name]
            needed = {net for pin, net in pins.items()
                      if not is_output(master, pin) and net not in self.values}
            pending[name] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(name)
            if not needed:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = netlist.cells[name]
            scope = {pin: self.values[net] for pin, net in pins.items()
                     if not is_output(master, pin)}
            for pin, function in functions[master].items():
                net = pins.get(pin)
                if net is None:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(python_expression(function), key[0], "eval")
                self.values[net] = eval(compiled[key], {}, scope) & self.mask
                for load in waiting.get(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if done != len(order):
            raise FunctionError(f"{len(order) - done} gates lie on loops or undriven nets")
        for target, value in netlist.assigns.items():
            if value not in self.values:
                raise FunctionError(f"assignment of {target} from unknown net {value}")
            self.values[target] = self.values[value]

    def register_value(self, register):
        """Stored value of a register, from its Q or QN net."""
        master, pins = self.netlist.cells[register]
        if "Q" in pins:
            return self.values[pins["Q"]]
        if "QN" in pins:
            return ~self.values[pins["QN"]] & self.mask
        raise FunctionError(f"register {register} has no output")

    def find(self, value):
        """Nets equal to value, and nets equal to its complement."""
        value &= self.mask
        inverse = ~value & self.mask
        equal = [net for net, bits in self.values.items() if bits == value]
        complement = [net for net, bits in self.values.items() if bits == inverse]
        return equal, complement
