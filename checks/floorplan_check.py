#!/usr/bin/env python3
#==============================================================================
# floorplan_check.py    Layout held to the floorplan and scan targets
#==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

from def_reader import ReadError, contains, overlaps, placed_box, read_def, read_lefs

#------------------------------------------------------------------------------
# Targets of the specification
#------------------------------------------------------------------------------

UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO        = 1.6
NOTCH_WIDTH_SHARE   = 0.40
NOTCH_HEIGHT_SHARE  = 0.45
SHAPE_TOLERANCE     = 0.01
MACRO_AREA          = 7365.0
MACRO_COUNT         = 15
PIN_CHANNEL         = 10.0
TOP_SIGNAL_LAYER    = 7
SUPPLY_PIN_LAYER    = "M9"
SCAN_CHAINS         = 8
SCAN_BALANCE        = 0.05
SCAN_ENABLE_FANOUT  = 64
EDGE_TOLERANCE      = 0.5

# Interface, edge and pin layers
PIN_RULES = [
    (r"wgt_.*|act_.*",                                  "west",  {"M4", "M6"}),
    (r"qry_.*|m_axi_.*",                                "south", {"M5", "M7"}),
    (r"s_axil_.*|irq|clk|cfg_clk|rst_n|cfg_rst_n|scan_.*", "north", {"M5", "M7"}),
]

SETTINGS = {
    "box_width":          float,
    "box_height":         float,
    "notch_width":        float,
    "notch_height":       float,
    "core_margin":        float,
    "start_utilization":  float,
    "pin_channel":        float,
    "signal_layers":      str,
    "clock_layers":       str,
    "scan_chains":        int,
    "west_pin_layers":    str,
    "edge_pin_layers":    str,
}

REPORT_KEYS = ("cell_area_um2", "macro_area_um2", "core_area_um2", "start_utilization")

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(#.*)?$", line.strip())
                if match and match.group(1) in SETTINGS:
                    text = match.group(2).strip("{}").strip()
                    values[match.group(1)] = SETTINGS[match.group(1)](text)
    missing = sorted(set(SETTINGS) - set(values))
    if missing:
        raise ReadError("settings lack %s" % ", ".join(missing))
    return values


def read_report(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ReadError("%s:%d unread line: %s" % (path, number, line.strip()))
            figures[words[0]] = float(words[1])
    missing = [key for key in REPORT_KEYS if key not in figures]
    if missing:
        raise ReadError("%s lacks %s" % (path, ", ".join(missing)))
    return figures


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ReadError("not a metal layer: %s" % name)
    return int(match.group(1))


#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

def outline_of(design, findings):
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    if not findings.check(len(design.die) == 6 and len(xs) == 3 and len(ys) == 3,
                          "die is not an L: %s" % design.die):
        return None
    x0, xn, x1 = xs
    y0, yn, y1 = ys
    # The missing corner of the box is the notch.
    corners = {(x0, y0), (x1, y0), (x1, y1), (x0, y1)}
    missing = corners - set(design.die)
    findings.check(missing == {(x1, y1)}, "notch is not at the northeast corner: %s" % missing)
    return {"x0": x0, "y0": y0, "x1": x1, "y1": y1, "xn": xn, "yn": yn,
            "notch": (xn, yn, x1, y1)}


def check_outline(outline, units, settings, findings):
    width = (outline["x1"] - outline["x0"]) / units
    height = (outline["y1"] - outline["y0"]) / units
    notch_width = (outline["x1"] - outline["xn"]) / units
    notch_height = (outline["y1"] - outline["yn"]) / units
    figures = {
        "aspect ratio": (width / height, ASPECT_RATIO),
        "notch width share": (notch_width / width, NOTCH_WIDTH_SHARE),
        "notch height share": (notch_height / height, NOTCH_HEIGHT_SHARE),
    }
    for name, (value, target) in figures.items():
        findings.check(abs(value / target - 1) <= SHAPE_TOLERANCE,
                       "%s %.4f, target %.4f" % (name, value, target))
    for key, value in (("box_width", width), ("box_height", height), ("notch_width", notch_width),
                       ("notch_height", notch_height)):
        findings.check(abs(value - settings[key]) < 0.0005,
                       "%s %.3f um, frozen outline %.3f um" % (key, value, settings[key]))
    print("outline: W %.3f um, H %.3f um, notch %.3f x %.3f um" % (width, height, notch_width, notch_height))
    return width, height


#------------------------------------------------------------------------------
# Utilization and keep-out
#------------------------------------------------------------------------------

def core_of(outline, units, margin):
    m = round(margin * units)
    core = {key: outline[key] + (m if key in ("x0", "y0") else -m)
            for key in ("x0", "y0", "x1", "y1", "xn", "yn")}
    area = ((core["x1"] - core["x0"]) * (core["y1"] - core["y0"])
            - (core["x1"] - core["xn"]) * (core["y1"] - core["yn"])) / units ** 2
    return core, area


def check_utilization(design, library, report, core_area, target, findings):
    units = design.units
    macro_area = 0.0
    cell_area = 0.0
    spare_area = 0.0
    macros = 0
    for name, component in design.components.items():
        width, height = library.sizes[component["master"]]
        if library.classes.get(component["master"]) == "BLOCK":
            macro_area += width * height
            macros += 1
        elif not PHYSICAL.match(component["master"]):
            cell_area += width * height
            if name.startswith(SPARE_PREFIX):
                spare_area += width * height
    findings.check(macros == MACRO_COUNT, "%d macros, expected %d" % (macros, MACRO_COUNT))
    findings.check(abs(macro_area - MACRO_AREA) < 1.0, "macro area %.1f um2, expected %.0f" % (macro_area, MACRO_AREA))
    findings.check(abs(report["core_area_um2"] / core_area - 1) < 1e-3,
                   "L core area %.1f um2 differs from the floorplan's %.1f" % (core_area, report["core_area_um2"]))
    # Spare cells are placed after the floorplan and count into the start.
    start = (report["cell_area_um2"] + spare_area + report["macro_area_um2"]) / core_area
    findings.check(abs(start - target) <= UTILIZATION_TOLERANCE,
                   "starting utilization %.4f, target %.4f" % (start, target))
    placed = (cell_area + macro_area) / core_area
    print("utilization: L core %.1f um2, start %.4f (netlist %.1f um2 + spares %.1f um2 + macros %.1f um2), now %.4f"
          % (core_area, start, report["cell_area_um2"], spare_area, report["macro_area_um2"], placed))


def check_keep_out(design, library, outline, findings):
    units = design.units
    notch = outline["notch"]
    row_height = {site: round(size[1] * units) for site, size in library.sites.items()}
    rows_in_notch = [row["name"] for row in design.rows
                     if overlaps((row["x"], row["y"], row["x"] + row["count"] * row["step"],
                                  row["y"] + row_height.get(row["site"], 0)), notch)]
    findings.check(not rows_in_notch, "%d rows in the notch, first %s" % (len(rows_in_notch), rows_in_notch[:1]))

    cells_in_notch = [name for name, component in design.components.items()
                      if component["x"] is not None
                      and overlaps(placed_box(component, library, units), notch)]
    findings.check(not cells_in_notch, "%d cells in the notch, first %s" % (len(cells_in_notch), cells_in_notch[:1]))

    placement = [b for b in design.blockages if b["kind"] == "PLACEMENT" and not b["soft"] and contains(b["box"], notch)]
    findings.check(bool(placement), "no hard placement blockage covers the notch")
    blocked = {b["kind"] for b in design.blockages if b["kind"] != "PLACEMENT" and contains(b["box"], notch)}
    unblocked = [layer for layer in library.routing_layers if layer not in blocked]
    findings.check(not unblocked, "no routing blockage over the notch on %s" % ", ".join(unblocked))

    grid_in_notch = [(net, layer) for net, shapes in design.special_shapes.items()
                     for layer, box in shapes if overlaps(box, notch)]
    findings.check(not grid_in_notch, "%d supply shapes in the notch, first %s" % (len(grid_in_notch), grid_in_notch[:1]))


def check_taps(design, library, findings):
    units = design.units
    taps = [placed_box(c, library, units) for c in design.components.values()
            if c["master"].startswith("TAPCELL") and c["x"] is not None]
    by_row = defaultdict(list)
    for box in taps:
        by_row[box[1]].append(box)
    bare = []
    for row in design.rows:
        extent = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + 1)
        if not any(overlaps(extent, box) for box in by_row.get(row["y"], [])):
            bare.append(row["name"])
    findings.check(not bare, "%d of %d rows have no tap cell, first %s" % (len(bare), len(design.rows), bare[:1]))


#------------------------------------------------------------------------------
# Pins and routing layers
#------------------------------------------------------------------------------

def edge_of(pin, outline, units):
    x, y = pin["x"], pin["y"]
    tolerance = EDGE_TOLERANCE * units
    if abs(x - outline["x0"]) <= tolerance:
        return "west"
    if abs(y - outline["y0"]) <= tolerance:
        return "south"
    if abs(y - outline["y1"]) <= tolerance and x <= outline["xn"]:
        return "north"
    if abs(x - outline["x1"]) <= tolerance and y <= outline["yn"]:
        return "east"
    return "notch"


def check_pins(design, outline, findings):
    units = design.units
    counts = Counter()
    for name, pin in sorted(design.pins.items()):
        if not findings.check(pin["x"] is not None, "pin %s is not placed" % name):
            continue
        edge = edge_of(pin, outline, units)
        layers = set(pin["layers"])
        if pin["use"] in ("POWER", "GROUND"):
            findings.check(layers == {SUPPLY_PIN_LAYER}, "supply pin %s on %s" % (name, sorted(layers)))
            continue
        counts[(edge, "+".join(sorted(layers)))] += 1
        rule = [(side, allowed) for pattern, side, allowed in PIN_RULES if re.fullmatch(pattern, name.split("[")[0])]
        if not findings.check(bool(rule), "port %s belongs to no interface" % name):
            continue
        side, allowed = rule[0]
        findings.check(edge == side, "pin %s on the %s edge, expected %s" % (name, edge, side))
        findings.check(layers <= allowed, "pin %s on %s, expected %s" % (name, sorted(layers), sorted(allowed)))
        findings.check(all(layer_number(layer) <= TOP_SIGNAL_LAYER for layer in layers),
                       "pin %s above M%d" % (name, TOP_SIGNAL_LAYER))
    for edge in ("west", "south", "north", "east", "notch"):
        by_layer = {layers: count for (side, layers), count in counts.items() if side == edge}
        print("pins: %-5s %4d  %s" % (edge, sum(by_layer.values()),
                                      " ".join("%s %d" % item for item in sorted(by_layer.items()))))


def check_routing_layers(design, settings, findings):
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        findings.check(layer_number(top) <= TOP_SIGNAL_LAYER, "setting %s reaches %s" % (key, top))
    high = sorted({layer for net, layers in design.net_layers.items() for layer in layers
                   if re.fullmatch(r"M\d+", layer) and layer_number(layer) > TOP_SIGNAL_LAYER})
    findings.check(not high, "signal wires on %s" % ", ".join(high))
    for key, edge_layers in (("west_pin_layers", {"M4", "M6"}), ("edge_pin_layers", {"M5", "M7"})):
        findings.check(set(settings[key].split()) <= edge_layers, "setting %s is %s" % (key, settings[key]))


#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

def pin_side(master, library):
    """Side of the macro's signal pins in its own frame."""
    width, height = library.sizes[master]
    sides = set()
    for pin, shapes in library.pin_boxes[master].items():
        if library.pin_directions[master].get(pin) == "INOUT":
            continue
        for _, (x0, y0, x1, y1) in shapes:
            sides.add("west" if x1 < width / 2 else "east")
    if len(sides) != 1:
        raise ReadError("%s has signal pins on %s" % (master, sorted(sides)))
    return sides.pop()


def check_macros(design, library, core, core_polygon_boxes, findings):
    units = design.units
    site_width = round(min(size[0] for size in library.sites.values()) * units)
    row_height = round(min(size[1] for size in library.sites.values()) * units)
    channel = round(PIN_CHANNEL * units)
    macros = {name: c for name, c in design.components.items()
              if library.classes.get(c["master"]) == "BLOCK"}
    boxes = {name: placed_box(c, library, units) for name, c in macros.items()}
    for name, component in sorted(macros.items()):
        box = boxes[name]
        findings.check(component["status"] in ("FIXED", "FIRM", "PLACED"), "macro %s is not placed" % name)
        orient = component["orient"]
        if not findings.check(orient in ("N", "FN", "S", "FS"), "macro %s is turned (%s)" % (name, orient)):
            continue
        side = pin_side(component["master"], library)
        if orient in ("FN", "S"):
            side = "east" if side == "west" else "west"
        findings.check((box[0] - core["x0"]) % site_width == 0 and (box[1] - core["y0"]) % row_height == 0,
                       "macro %s is off the site grid" % name)
        findings.check(any(contains(part, box) for part in core_polygon_boxes), "macro %s leaves the core" % name)
        if side == "west":
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        findings.check(any(contains(part, front) for part in core_polygon_boxes),
                       "pins of %s face the core's edge" % name)
        blocking = [other for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
        findings.check(not blocking, "channel in front of %s holds %s" % (name, blocking[:1]))
        clashing = [other for other, other_box in boxes.items() if other < name and overlaps(box, other_box)]
        findings.check(not clashing, "macro %s overlaps %s" % (name, clashing[:1]))
        print("macro: %-44s %-16s %9.3f %9.3f %-2s pins %s"
              % (name, component["master"], box[0] / units, box[1] / units, orient, side))
    for net in ("VDD", "VSS"):
        joined = {instance for instance, pin in design.special_connections.get(net, ()) if pin == net}
        findings.check("*" in joined or set(macros) <= joined, "macros not joined to %s" % net)


# A grade keeps the macro placement of the layout that it replaces.
def check_macros_kept(design, library, start, findings):
    macros = {name: (c["x"], c["y"], c["orient"]) for name, c in design.components.items()
              if library.classes.get(c["master"]) == "BLOCK"}
    kept = {name: (c["x"], c["y"], c["orient"]) for name, c in start.components.items()
            if library.classes.get(c["master"]) == "BLOCK"}
    findings.check(set(macros) == set(kept), "macros %s differ from the start layout's %s"
                   % (sorted(set(macros) - set(kept))[:2], sorted(set(kept) - set(macros))[:2]))
    for name in sorted(set(macros) & set(kept)):
        findings.check(macros[name] == kept[name], "macro %s at %s, start layout %s"
                       % (name, macros[name], kept[name]))
    print("macros: %d of %d placed as in the start layout"
          % (sum(macros[name] == kept.get(name) for name in macros), len(kept)))


#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = design.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(instance, pin)] = net
                master = design.components[instance]["master"]
                direction = library.pin_directions[master].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design.components[instance]["master"]

    def through_buffers(self, net):
        """Loads reached through buffers and inverters, and the nets passed."""
        reached = []
        nets = []
        pending = [net]
        while pending:
            current = pending.pop()
            nets.append(current)
            for instance, pin in self.loads[current]:
                if instance != "PIN" and BUFFER.match(self.master(instance)):
                    for output, direction in self.library.pin_directions[self.master(instance)].items():
                        following = self.pin_net.get((instance, output)) if direction == "OUTPUT" else None
                        if following:
                            pending.append(following)
                else:
                    reached.append((instance, pin))
        return reached, nets

    def branch_source(self, net, depth=0):
        """Port or cell behind a net through buffers and inverters alone."""
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return None
        instance, pin = driver
        if instance != "PIN" and BUFFER.match(self.master(instance)):
            return self.branch_source(self.pin_net.get((instance, "A")), depth + 1)
        return pin if instance == "PIN" else instance

    def clock_root(self, net, depth=0):
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = self.master(instance)
        if master.startswith("ICG"):
            return self.clock_root(self.pin_net.get((instance, "CLK")), depth + 1)
        if BUFFER.match(master):
            return self.clock_root(self.pin_net.get((instance, "A")), depth + 1)
        return instance


def check_macro_clocks(design, library, findings):
    """Every SRAM takes the core clock through the tree's buffers and at most
    a clock gate of its own, one that drives the SRAM's clock pin alone
    (release 1.5); no other gate or logic lies on the way."""
    netlist = Netlist(design, library)
    for name, component in sorted(design.components.items()):
        if library.classes.get(component["master"]) != "BLOCK":
            continue
        clock_net = netlist.pin_net.get((name, "clk"))
        source = netlist.branch_source(clock_net)
        if source and source != "clk" and netlist.master(source).startswith("ICG"):
            own = (netlist.driver.get(clock_net) == (source, "GCLK")
                   and netlist.loads.get(clock_net) == [(name, "clk")])
            findings.check(own, "clock gate %s of %s drives more than the SRAM's clock pin" % (source, name))
            source = netlist.branch_source(netlist.pin_net.get((source, "CLK")))
        findings.check(source == "clk", "clock of %s comes from %s, not the clk port" % (name, source))


def is_scan_flop(master):
    return re.match(r"^SDF[HL]x\d+_", master) is not None


def check_scan(design, library, settings, findings):
    netlist = Netlist(design, library)
    flops = {name for name, c in design.components.items() if is_scan_flop(c["master"])}
    plain = [name for name, c in design.components.items()
             if re.match(r"^DFF", c["master"]) and name not in flops]
    findings.check(not plain, "%d flip-flops are not scan flops, first %s" % (len(plain), plain[:1]))
    findings.check(settings["scan_chains"] == SCAN_CHAINS, "setting scan_chains is %d" % settings["scan_chains"])
    stitched = sum(1 for name in flops if (name, "SI") in netlist.pin_net)
    if not findings.check(stitched > 0, "scan chains are not stitched"):
        return

    lengths = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        net = design.pins.get("scan_in[%d]" % chain, {}).get("net")
        if not findings.check(net is not None, "scan_in[%d] has no net" % chain):
            continue
        length = 0
        lockups = 0
        domain = None
        latched = False
        while True:
            reached, _ = netlist.through_buffers(net)
            steps = [(i, p) for i, p in reached
                     if (i != "PIN" and ((p == "SI" and is_scan_flop(netlist.master(i)))
                                         or (p == "D" and netlist.master(i).startswith("DLL"))))
                     or (i == "PIN" and p.startswith("scan_out"))]
            if not findings.check(len(steps) == 1, "chain %d forks or stops after %d flops: %s"
                                  % (chain, length, steps[:3])):
                break
            instance, pin = steps[0]
            if instance == "PIN":
                findings.check(pin == "scan_out[%d]" % chain, "chain %d ends on %s" % (chain, pin))
                break
            if not findings.check(instance not in seen, "chain %d meets %s twice" % (chain, instance)):
                break
            seen.add(instance)
            clock = netlist.clock_root(netlist.pin_net.get((instance, "CLK")))
            if pin == "D":
                latched = True
                lockups += 1
                net = netlist.pin_net.get((instance, "Q"))
            else:
                if domain is not None and clock != domain:
                    findings.check(latched, "chain %d passes from %s to %s at %s without a lockup latch"
                                   % (chain, domain, clock, instance))
                domain = clock
                latched = False
                length += 1
                net = netlist.pin_net.get((instance, "QN"))
            if not findings.check(net is not None, "chain %d stops at %s" % (chain, instance)):
                break
        lengths.append(length)
        print("scan: chain %d  %5d flops  %d lockup latches" % (chain, length, lockups))

    missing = len(flops - seen)
    findings.check(missing == 0, "%d scan flops on no chain" % missing)
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        findings.check(spread <= SCAN_BALANCE, "chains differ by %.1f%%" % (100 * spread))

    # Scan enable reaches every scan flop and clock gate through a buffer tree.
    net = design.pins.get("scan_en", {}).get("net")
    if not findings.check(net is not None, "scan_en has no net"):
        return
    reached, nets = netlist.through_buffers(net)
    enabled = {instance for instance, pin in reached if pin == "SE"}
    gates = {name for name, c in design.components.items() if c["master"].startswith("ICG")}
    findings.check(flops | gates <= enabled, "%d scan flops or clock gates off scan_en"
                   % len((flops | gates) - enabled))
    widest = max(len(netlist.loads[n]) for n in nets)
    findings.check(widest <= SCAN_ENABLE_FANOUT, "a scan_en net drives %d pins" % widest)
    print("scan: scan_en tree of %d nets, widest %d pins, %d clock gates" % (len(nets), widest, len(gates)))


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the layout against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="later files override earlier ones")
    parser.add_argument("--floorplan-report", required=True)
    parser.add_argument("--before-stitch", action="store_true", help="floorplan stage: no chains yet")
    parser.add_argument("--macros-of", help="DEF whose macro placement the layout keeps")
    args = parser.parse_args()

    findings = Findings()
    try:
        library = read_lefs(args.lef)
        settings = read_settings(args.settings)
        report = read_report(args.floorplan_report)
        design = read_def(args.def_file)
        for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            if section not in design.sections:
                raise ReadError("DEF has no %s" % section)
        unknown = sorted({c["master"] for c in design.components.values()} - set(library.sizes))
        if unknown:
            raise ReadError("no LEF for %s" % ", ".join(unknown[:3]))

        outline = outline_of(design, findings)
        if outline is not None:
            units = design.units
            check_outline(outline, units, settings, findings)
            core, core_area = core_of(outline, units, settings["core_margin"])
            core_boxes = [(core["x0"], core["y0"], core["x1"], core["yn"]),
                          (core["x0"], core["y0"], core["xn"], core["y1"])]
            check_utilization(design, library, report, core_area, settings["start_utilization"], findings)
            check_keep_out(design, library, outline, findings)
            check_taps(design, library, findings)
            check_pins(design, outline, findings)
            check_macros(design, library, core, core_boxes, findings)
            if args.macros_of:
                check_macros_kept(design, library, read_def(args.macros_of), findings)
        check_routing_layers(design, settings, findings)
        check_macro_clocks(design, library, findings)
        if not args.before_stitch:
            check_scan(design, library, settings, findings)
    except (OSError, ReadError, KeyError, ValueError, IndexError) as error:
        print("floorplan_check: cannot read the inputs: %s" % error)
        return 2

    for failure in findings.failures[:40]:
        print("FAIL %s" % failure)
    if len(findings.failures) > 40:
        print("FAIL ... %d more" % (len(findings.failures) - 40))
    verdict = "PASS" if not findings.failures else "FAIL"
    print("floorplan_check %s: %d passed, %d failed" % (verdict, findings.passes, len(findings.failures)))
    return 0 if not findings.failures else 1


if __name__ == "__main__":
    sys.exit(main())
