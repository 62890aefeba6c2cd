#!/usr/bin/env python3
# ==============================================================================
# spare_patch.py    ECO 2 mapped onto release 1.3's spare cells
# ==============================================================================
"""Write the connection changes of ECO 2 on release 1.3's final layout.

The changed logic is given below as gates of the spare types. Every net that
a gate reads is found by its function over named registers, the nearest copy
to the gate's spare cell first, and every pin that moves is found by the
registers and macros that it feeds. The result is a Tcl file of connection
changes for the layout database and a change list.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from cone_patch import read_directions  # noqa: E402
from def_reader import read_lefs, transformed  # noqa: E402
from net_functions import FlatNetlist, FunctionError, NetValues, read_functions  # noqa: E402

PATTERNS = 8192
SEED = 2

# Register map words of the configuration slave
WORD_STATUS = 0x002
WORD_POSITION = 0x004
LOCAL_WORDS = (0x000, 0x001, 0x003, 0x005)

# Slave states, as encoded in the RTL
DECODE = 3
CORE_WAIT = 4


class PatchError(Exception):
    pass


# ==============================================================================
# Layout
# ==============================================================================

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_places(def_path):
    """Lower-left corner of every placed component, in DEF units."""
    places = {}
    masters = {}
    orients = {}
    in_components = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
                    masters[name] = match.group(2)
                    orients[name] = match.group(5)
    if not places:
        raise PatchError(f"{def_path}: no placed component")
    return places, masters, orients


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# ==============================================================================
# Functions of the registers
# ==============================================================================

class Design:
    def __init__(self, options):
        self.netlist = FlatNetlist(options.netlist)
        functions, _ = read_functions(options.liberty)
        self.outputs, _ = read_directions(options.lef)
        self.places, self.masters, self.orients = read_places(options.def_path)
        self.library = read_lefs(options.lef)

        # Address words are drawn from the register map, so that each decode
        # of the slave is true in many patterns.
        generator = __import__("random").Random(SEED)
        choices = [WORD_STATUS, WORD_STATUS, WORD_POSITION, *LOCAL_WORDS]
        words = []
        for _ in range(PATTERNS):
            kind = generator.randrange(4)
            if kind == 0:
                words.append(generator.choice(choices))
            elif kind == 1:
                words.append(0x100 + generator.randrange(256))
            elif kind == 2:
                words.append(0x200 + generator.randrange(256))
            else:
                words.append(generator.randrange(1024))
        fixed = {}
        for bit in range(10):
            fixed[self.register(f"u_config.access_word[{bit}]")] = sum(
                ((word >> bit) & 1) << index for index, word in enumerate(words))
        self.values = NetValues(self.netlist, functions, self.outputs, seed=SEED,
                                patterns=PATTERNS, registers=fixed)
        self.mask = self.values.mask

        self.loads = defaultdict(list)
        for name, (master, pins) in self.netlist.cells.items():
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs.get(master, ()) or pin in self.outputs.get(master, ())

    def register(self, rtl_name):
        pattern = re.compile(re.escape(rtl_name) + r"\$_[A-Z0-9_]+_$")
        found = [name for name in self.netlist.cells if pattern.match(name)]
        if len(found) != 1:
            raise PatchError(f"register {rtl_name}: {len(found)} matches")
        return found[0]

    def bit(self, rtl_name):
        return self.values.register_value(self.register(rtl_name))

    def invert(self, value):
        return ~value & self.mask

    def place(self, name):
        if name not in self.places:
            raise PatchError(f"{name} is not placed")
        return self.places[name]

    def pin_place(self, cell, pin):
        """Centre of a pin's first shape, in DEF units."""
        master = self.masters.get(cell)
        boxes = self.library.pin_boxes.get(master, {}).get(pin)
        if master is None or not boxes:
            raise PatchError(f"no shape of pin {cell}/{pin}")
        orient = self.orients[cell]
        width, height = self.library.sizes[master]
        outline = transformed((0.0, 0.0, width, height), orient)
        box = transformed(boxes[0][1], orient)
        x, y = self.place(cell)
        return (x + 1000 * ((box[0] + box[2]) / 2 - outline[0]),
                y + 1000 * ((box[1] + box[3]) / 2 - outline[1]))

    def net_place(self, net):
        """Places of the pins on a net."""
        spots = []
        driver = self.values.driver.get(net)
        if driver:
            spots.append(self.pin_place(*driver))
        spots.extend(self.pin_place(cell, pin) for cell, pin in self.loads.get(net, []))
        return spots

    def nearest_net(self, value, spot, label):
        """The net of this function nearest to spot, driven by a cell."""
        equal, _ = self.values.find(value)
        candidates = [net for net in equal if net in self.values.driver
                      and not self.netlist.cells[self.values.driver[net][0]][0].startswith("TIE")]
        if not candidates:
            raise PatchError(f"no net computes {label}")
        return min(candidates, key=lambda net: min(distance(spot, place) for place in self.net_place(net)))

    def feeds_only(self, cell, pin, targets, depth=32):
        """Whether a load pin feeds target cells, and no other register or
        macro, through gates alone."""
        reached = set()
        front = [(cell, pin)]
        seen = set()
        for _ in range(depth):
            following = []
            for load_cell, _ in front:
                master, pins = self.netlist.cells[load_cell]
                if re.match(r"^(DFF|SDF|ICG|fakeram|DHL|DLL)", master):
                    reached.add(load_cell)
                    continue
                for out_pin, out_net in pins.items():
                    if self.is_output(master, out_pin) and out_net not in seen:
                        seen.add(out_net)
                        following.extend(self.loads.get(out_net, []))
            front = following
        if front:
            raise PatchError(f"the cone of {cell}/{pin} is deeper than {depth} gates")
        return bool(reached) and reached <= targets


# ==============================================================================
# Spare cells
# ==============================================================================

class Spares:
    def __init__(self, design):
        self.design = design
        self.free = {}
        self.tie_of = {}
        self.used = []
        for name, master in design.masters.items():
            match = re.match(r"^(spare_(?:clk|cfg)_\d+)_(cell\d+|tie)$", name)
            if not match:
                continue
            if match.group(2) == "tie":
                self.tie_of[match.group(1)] = name
            else:
                self.free[name] = master
        if not self.free:
            raise PatchError("the layout holds no spare cell")

    def group_with(self, needs, spot):
        """The grid group nearest to spot with every spare type of needs free."""
        groups = defaultdict(Counter)
        for name, master in self.free.items():
            if name.startswith("spare_clk_"):
                groups[self.group(name)][master.split("_")[0]] += 1
        fitting = [group for group, masters in groups.items()
                   if all(masters[prefix] >= count for prefix, count in needs.items())]
        if not fitting:
            raise PatchError(f"no grid group holds {dict(needs)}")
        return min(fitting, key=lambda group: distance(spot, self.design.place(self.tie_of[group])))

    def take(self, master_prefix, spot, kind="clk", group=None):
        """The free spare of this type nearest to spot."""
        candidates = [name for name, master in self.free.items()
                      if master.startswith(master_prefix) and name.startswith(f"spare_{kind}_")
                      and (group is None or self.group(name) == group)]
        if not candidates:
            raise PatchError(f"no free {kind} spare {master_prefix}")
        name = min(candidates, key=lambda cell: distance(spot, self.design.place(cell)))
        master = self.free.pop(name)
        self.used.append((name, master))
        return name, master

    def group(self, name):
        return name.rsplit("_", 1)[0]


def centre(spots):
    return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))


# ==============================================================================
# The change
# ==============================================================================

class Change:
    def __init__(self, design, spares, prefix):
        self.design = design
        self.spares = spares
        self.prefix = prefix
        self.commands = []
        self.changed_nets = []
        self.gates = []
        self.moved_pins = []

    def mark(self, net):
        if net not in self.changed_nets:
            self.changed_nets.append(net)

    def new_net(self, label):
        name = f"{self.prefix}_{label}"
        self.commands.append(f"eco_new_net {{{name}}}")
        self.mark(name)
        return name

    def join(self, cell, pin, net):
        """Take a spare input off its tie and join it to net."""
        master, pins = self.design.netlist.cells[cell]
        old = pins.get(pin)
        if old is None:
            raise PatchError(f"{cell}/{pin} is not connected")
        tie = self.spares.tie_of[self.spares.group(cell)]
        tie_net = self.design.netlist.cells[tie][1]["L"]
        if old != tie_net:
            raise PatchError(f"{cell}/{pin} is on {old}, not on its group's tie")
        self.commands.append(f"eco_move_pin {{{cell}}} {pin} {{{old}}} {{{net}}}")
        self.mark(old)
        self.mark(net)

    def drive(self, cell, pin, net):
        master, pins = self.design.netlist.cells[cell]
        if pins.get(pin) is not None:
            raise PatchError(f"spare output {cell}/{pin} is already on {pins[pin]}")
        self.commands.append(f"eco_connect {{{cell}}} {pin} {{{net}}}")

    def move(self, cell, pin, net):
        """Move a load pin to net."""
        old = self.design.netlist.cells[cell][1][pin]
        self.commands.append(f"eco_move_pin {{{cell}}} {pin} {{{old}}} {{{net}}}")
        self.moved_pins.append((cell, pin, old, net))
        self.mark(old)
        self.mark(net)

    def gate(self, label, master_prefix, spot, inputs, kind="clk", group=None):
        """A spare gate at spot; inputs maps pins to nets, the rest stay tied."""
        cell, master = self.spares.take(master_prefix, spot, kind, group)
        for pin, net in inputs.items():
            self.join(cell, pin, net)
        if master.startswith("SDF"):
            return cell, master, None
        output = self.new_net(label)
        self.drive(cell, "Y", output)
        self.gates.append((label, cell, master, inputs, output))
        return cell, master, output

    def gate_loads(self, label, signal, loads, not_reset_value, inverted_loads=()):
        """AND of signal with the inverted configuration reset for some loads.

        loads take the gated signal and inverted_loads its complement.
        """
        spots = [self.design.pin_place(cell, pin) for cell, pin in list(loads) + list(inverted_loads)]
        spot = centre(spots)
        not_reset = self.design.nearest_net(not_reset_value, spot, "the inverted configuration reset")
        for prefix, pins in (("AO21", ("A1", "A2")), ("OA21", ("A1", "B"))):
            if any(m.startswith(prefix) and n.startswith("spare_clk_") for n, m in self.spares.free.items()):
                break
        cell, master, gated = self.gate(label, prefix, spot, {pins[0]: signal, pins[1]: not_reset})
        for load_cell, load_pin in loads:
            self.move(load_cell, load_pin, gated)
        if inverted_loads:
            inverse_spot = centre([self.design.pin_place(cell, pin) for cell, pin in inverted_loads])
            _, _, inverse = self.gate(f"{label}_n", "INV", inverse_spot, {"A": gated})
            for load_cell, load_pin in inverted_loads:
                self.move(load_cell, load_pin, inverse)
        return gated


def macro_instance(design, suffix):
    found = [name for name, (master, _) in design.netlist.cells.items()
             if master.startswith("fakeram") and name.endswith(suffix)]
    if len(found) != 1:
        raise PatchError(f"macro {suffix}: {len(found)} matches")
    return found[0]


def build_change(design, spares, prefix):
    change = Change(design, spares, prefix)
    bit = design.bit
    invert = design.invert
    mask = design.mask
    not_reset = invert(bit("cfg_rst"))

    # Page table: the macro's write enable
    page = macro_instance(design, "u_kv_writer.u_page.u_macro")
    page_we = design.netlist.cells[page][1]["we_in"]
    change.gate_loads("page_write", page_we, [(page, "we_in")], not_reset)

    # State and step tables: the access's write flag where it meets the fires
    tables = {macro_instance(design, f"u_rope_tables.{table}.u_macro")
              for table in ("u_state_cos", "u_state_sin", "u_step_cos", "u_step_sin")}
    access_we = design.nearest_net(bit("u_rope_tables.access_we"),
                                   design.place(design.register("u_rope_tables.access_we")), "access_we")
    table_loads = [(cell, pin) for cell, pin in design.loads[access_we]
                   if design.feeds_only(cell, pin, tables)]
    change.gate_loads("table_write", access_we, table_loads, not_reset)

    # Position: the forwarded write flag where it meets the position load
    position = {name for name in design.netlist.cells
                if re.match(r"^u_drain\.(position\[\d+\]|state_valid)\$", name)}
    page_we_register = design.register("u_rope_tables.page_we")
    write_flag = design.nearest_net(bit("u_rope_tables.page_we"), design.place(page_we_register), "page_we")
    write_flag_n = design.nearest_net(invert(bit("u_rope_tables.page_we")),
                                      design.place(page_we_register), "page_we inverted")
    position_loads = [(cell, pin) for cell, pin in design.loads[write_flag]
                      if design.feeds_only(cell, pin, position)]
    position_loads_n = [(cell, pin) for cell, pin in design.loads[write_flag_n]
                        if design.feeds_only(cell, pin, position)]
    change.gate_loads("position_write", write_flag, position_loads, not_reset, position_loads_n)

    # Slave: the dropped-write flag and its read
    state = [bit(f"u_config.state[{index}]") for index in range(3)]

    def state_is(code):
        value = mask
        for index in range(3):
            value &= state[index] if (code >> index) & 1 else invert(state[index])
        return value

    words = [bit(f"u_config.access_word[{index}]") for index in range(10)]

    def word_is(code):
        value = mask
        for index in range(10):
            value &= words[index] if (code >> index) & 1 else invert(words[index])
        return value

    map_core = (invert(words[9]) & words[8]) | (words[9] & invert(words[8])) | word_is(WORD_POSITION)
    access_write = bit("u_config.access_write")
    cfg_rst = bit("cfg_rst")
    core_rst = bit("rst")
    read_bit = design.register("u_config.read_data[7]")
    slave_spot = design.place(read_bit)

    flag, _, _ = change.gate("drop_flag", "SDFH", slave_spot, {}, kind="cfg")
    flag_spot = design.place(flag)
    flag_n = design.netlist.cells[flag][1]["QN"]

    def near(value, label):
        return design.nearest_net(value, flag_spot, label)

    decode_core = near(state_is(DECODE) & map_core, "decode of a core access")
    core_wait = near(state_is(CORE_WAIT), "core-wait state")
    write = near(access_write, "access_write")
    status_clear = near(state_is(DECODE) & access_write & word_is(WORD_STATUS), "status write")
    clear_bit = near(bit("u_config.access_data[7]"), "access_data[7]")
    status_read = near(state_is(DECODE) & invert(access_write) & word_is(WORD_STATUS), "status read")
    reset = near(cfg_rst, "configuration reset")
    core_reset = near(core_rst, "core reset")

    # The slave's gates come from one group, the nearest that holds them all.
    group = spares.group_with({"OA21x2": 1, "NAND2x1": 1, "INVx1": 1, "AO22x1": 1, "AO21x1": 2}, flag_spot)
    _, _, in_flight = change.gate("drop_write", "OA21", flag_spot,
                                  {"A1": decode_core, "A2": core_wait, "B": write}, group=group)
    _, _, keep = change.gate("drop_keep", "NAND2", flag_spot, {"A": status_clear, "B": clear_bit}, group=group)
    _, _, flag_true = change.gate("drop_value", "INV", flag_spot, {"A": flag_n}, group=group)
    _, _, hold_or_set = change.gate("drop_hold", "AO22", flag_spot,
                                    {"A1": reset, "A2": in_flight, "B1": flag_true, "B2": keep}, group=group)
    _, _, flag_next = change.gate("drop_next", "AO21", flag_spot,
                                  {"A1": reset, "A2": core_reset, "B": hold_or_set}, group=group)
    change.join(flag, "D", flag_next)

    read_d = design.netlist.cells[read_bit][1]["D"]
    read_cell, read_master = spares.take("AO21", slave_spot, group=group)
    read_next = change.new_net("drop_read")
    change.join(read_cell, "A1", status_read)
    change.join(read_cell, "A2", flag_true)
    change.join(read_cell, "B", read_d)
    change.drive(read_cell, "Y", read_next)
    change.gates.append(("drop_read", read_cell, read_master,
                         {"A1": status_read, "A2": flag_true, "B": read_d}, read_next))
    change.move(read_bit, "D", read_next)
    return change


# ==============================================================================
# Output
# ==============================================================================

def write_tcl(change, path):
    with open(path, "w") as tcl:
        tcl.write("# Connection changes of ECO 2, written by eco/spare_patch.py\n")
        for command in change.commands:
            tcl.write(command + "\n")
        tcl.write("set eco_changed_nets {\n")
        for net in change.changed_nets:
            tcl.write(f"    {{{net}}}\n")
        tcl.write("}\n")


def write_report(change, design, path):
    with open(path, "w") as report:
        report.write("Spare cells used\n")
        for name, master in change.spares.used:
            x, y = design.place(name)
            report.write(f"  {name:24s} {master:24s} ({x / 1000:.3f}, {y / 1000:.3f})\n")
        report.write("Gates\n")
        for label, cell, master, inputs, output in change.gates:
            report.write(f"  {label:16s} {cell:24s} -> {output}\n")
            spot = design.place(cell)
            for pin, net in inputs.items():
                spots = design.net_place(net) if net in design.values.driver else []
                reach = min((distance(spot, place) for place in spots), default=0.0) / 1000
                report.write(f"      {pin:3s} {net:24s} {len(spots):3d} pins, nearest {reach:6.1f} um\n")
        report.write("Pins moved\n")
        for cell, pin, old, new in change.moved_pins:
            report.write(f"  {cell}/{pin}: {old} -> {new}\n")
        report.write(f"Nets changed ({len(change.changed_nets)})\n")
        for net in change.changed_nets:
            report.write(f"  {net}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        design = Design(options)
        spares = Spares(design)
        change = build_change(design, spares, options.prefix)
    except (PatchError, FunctionError) as error:
        sys.exit(f"spare_patch: {error}")
    write_tcl(change, options.tcl)
    write_report(change, design, options.report)
    print(f"spare_patch: {len(change.spares.used)} spare cells, {len(change.moved_pins)} pins moved, "
          f"{len(change.changed_nets)} nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
