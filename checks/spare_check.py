#!/usr/bin/env python3
#==============================================================================
# spare_check.py    Spare cell count, reach, ties and free tracks
#==============================================================================

import argparse
import bisect
import math
import re
import statistics
import sys
import time
from collections import Counter, defaultdict

from def_reader import ReadError, Wiring, placed_box, read_def, read_lefs, transformed
from floorplan_check import Netlist, is_scan_flop

#------------------------------------------------------------------------------
# Targets of the specification
#------------------------------------------------------------------------------

REACH            = 20.0
SHARE_LOW        = 0.005
SHARE_HIGH       = 0.02
FREE_TRACKS      = 0.15
TRACK_LAYERS     = ("M2", "M3", "M4")
CLOCK_PORTS      = {"clk": "clk", "cfg": "cfg_clk"}

# Window of a group: the gcells that its cells touch and a ring of nine more
# on every side, 5.13 um at the 0.57 um gcell
GCELL_RING       = 9

SETTINGS = {
    "spare_clk_group":   list,
    "spare_slave_group": list,
    "spare_tie_cell":    str,
    "slave_unit":        str,
    "slave_region_share": float,
    "spare_reach":       float,
    "pin_channel":       float,
    "macro_halo":        float,
    "scan_enable_port":  str,
}

SPARE            = re.compile(r"^(spare_(clk|cfg)_\d+)_(cell\d+|tie)$")
PHYSICAL         = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER         = re.compile(r"^(DFF|SDF)")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
# Register pins that are not tied
REGISTER_PINS    = ("CLK", "SE", "SI")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []
        self.passes = 0

    def add(self, text="", summary=False):
        self.lines.append(text)
        if summary:
            print(text)

    def title(self, text):
        self.add()
        self.add("-" * 78)
        self.add(text)
        self.add("-" * 78)

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.MULTILINE):
            name, value = match.groups()
            if name not in SETTINGS:
                continue
            value = value.strip("{}").strip()
            if not value or value[0] in "$[":
                raise ReadError("setting %s in %s is not a plain value: %s" % (name, path, value))
            try:
                values[name] = value.split() if SETTINGS[name] is list else SETTINGS[name](value)
            except ValueError:
                raise ReadError("setting %s in %s is not a %s: %s"
                                % (name, path, SETTINGS[name].__name__, value))
    missing = sorted(set(SETTINGS) - set(values))
    if missing:
        raise ReadError("settings lack %s" % ", ".join(missing))
    return values


#------------------------------------------------------------------------------
# Groups and counts
#------------------------------------------------------------------------------

class Group:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.cells = {}
        self.box = None
        self.centre = None
        self.full = False
        self.lacking = Counter()


def collect_groups(design, library, netlist, report):
    units = design.units
    groups = {}
    for name, component in sorted(design.components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not report.check(match is not None, "spare instance %s is in no group" % name):
            continue
        group = groups.setdefault(match.group(1), Group(match.group(1), match.group(2)))
        group.cells[name] = component
        if not report.check(component["x"] is not None, "spare instance %s is not placed" % name):
            continue
        box = placed_box(component, library, units)
        if group.box is None:
            group.box = box
        else:
            group.box = (min(group.box[0], box[0]), min(group.box[1], box[1]),
                         max(group.box[2], box[2]), max(group.box[3], box[3]))

    # Registers and the clock port behind each
    for group in groups.values():
        if group.box is not None:
            group.centre = ((group.box[0] + group.box[2]) / 2, (group.box[1] + group.box[3]) / 2)
        low = group.name + "_low"
        for name, component in group.cells.items():
            component["register"] = "CLK" in library.pin_directions[component["master"]]
            component["clock"] = None
            if component["register"]:
                component["clock"] = netlist.clock_root(netlist.pin_net.get((name, "CLK")))

            # A spare is used once a metal change takes an input off the tie
            # or gives a gate's output a load. A register's output always
            # feeds the scan chain.
            component["used"] = False
            for pin, direction in library.pin_directions[component["master"]].items():
                net = netlist.pin_net.get((name, pin))
                if direction == "INPUT" and not (component["register"] and pin in REGISTER_PINS) \
                        and not name.endswith("_tie") and net is not None and net != low:
                    component["used"] = True
                if direction == "OUTPUT" and not name.endswith("_tie") and not component["register"] \
                        and net is not None:
                    if netlist.loads.get(net):
                        component["used"] = True
    return groups


def check_counts(groups, settings, units, report):
    mixes = {"clk": Counter(settings["spare_clk_group"] + [settings["spare_tie_cell"]]),
             "cfg": Counter(settings["spare_slave_group"] + [settings["spare_tie_cell"]])}
    by_master = defaultdict(Counter)
    used_by_master = defaultdict(Counter)
    by_clock = Counter()
    for group in sorted(groups.values(), key=lambda group: group.name):
        port = CLOCK_PORTS[group.kind]
        ties = [name for name in group.cells if name.endswith("_tie")]
        report.check(len(ties) == 1, "%s has %d tie cells" % (group.name, len(ties)))
        for name, component in sorted(group.cells.items()):
            by_master[group.kind][component["master"]] += 1
            if not component["register"]:
                continue
            by_clock[(component["master"], component["clock"])] += 1
            report.check(is_scan_flop(component["master"]), "spare register %s is a %s, not a scan flop"
                         % (name, component["master"]))
            report.check(component["clock"] == port, "spare register %s of %s is clocked from %s, not %s"
                         % (name, group.name, component["clock"], port))

        # A full group holds its mix of unused cells, with its registers on
        # its own clock.
        masters = Counter(component["master"] for component in group.cells.values() if not component["used"])
        group.lacking = mixes[group.kind] - masters
        group.full = (group.centre is not None and not group.lacking
                      and all(component["clock"] == port for component in group.cells.values()
                              if component["register"]))
        for component in group.cells.values():
            if component["used"]:
                used_by_master[group.kind][component["master"]] += 1

    report.add("Cells by group kind and master: placed, used by metal changes, left")
    for kind in ("clk", "cfg"):
        for master, count in sorted(by_master[kind].items()):
            used = used_by_master[kind][master]
            report.add("  spare_%-4s %-24s %5d %5d %5d" % (kind, master, count, used, count - used))
    used_total = sum(sum(counter.values()) for counter in used_by_master.values())
    report.add("used: %d spare cells used by metal changes%s" % (used_total, "".join(
        ", %s %d" % (master.split("_")[0], count)
        for kind in ("clk", "cfg") for master, count in sorted(used_by_master[kind].items()))), summary=True)
    report.add("Registers by clock")
    for (master, clock), count in sorted(by_clock.items(), key=lambda item: str(item[0])):
        report.add("  %-24s %-8s %5d" % (master, clock, count))
    for kind in ("clk", "cfg"):
        report.add("Mix of a full %s group: %s" % (CLOCK_PORTS[kind], ", ".join(
            "%s %d" % item for item in sorted(mixes[kind].items()))))

    report.add("Groups")
    report.add("  %-14s %-8s %5s %-5s %9s %9s  %s" % ("group", "clock", "cells", "full", "x_um", "y_um", "lacking"))
    for group in sorted(groups.values(), key=lambda group: group.name):
        x, y = group.centre if group.centre is not None else (math.nan, math.nan)
        report.add("  %-14s %-8s %5d %-5s %9.3f %9.3f  %s" % (
            group.name, CLOCK_PORTS[group.kind], len(group.cells), "yes" if group.full else "no",
            x / units, y / units,
            ", ".join("%s %d" % item for item in sorted(group.lacking.items()))))

    kinds = Counter(group.kind for group in groups.values())
    full = Counter(group.kind for group in groups.values() if group.full)
    cells = sum(len(group.cells) for group in groups.values())
    report.add("counts: %d spare cells, %d clk groups (%d full), %d cfg_clk groups (%d full)"
               % (cells, kinds["clk"], full["clk"], kinds["cfg"], full["cfg"]), summary=True)
    report.add("counts: registers %s" % ", ".join(
        "%s on %s %d" % (master.split("_")[0], clock, count)
        for (master, clock), count in sorted(by_clock.items(), key=lambda item: str(item[0]))), summary=True)
    report.check(full["clk"] > 0, "no clk group holds the full mix")


#------------------------------------------------------------------------------
# Reach
#------------------------------------------------------------------------------

def row_lines(design, library):
    """Row segments as (y of the site centres, x of the first site centre,
    step, site count)."""
    units = design.units
    rows = []
    for row in design.rows:
        if row["site"] not in library.sites:
            raise ReadError("no LEF for site %s" % row["site"])
        width, height = (round(value * units) for value in library.sites[row["site"]])
        rows.append((row["y"] + height / 2, row["x"] + width / 2, row["step"] or width, row["count"]))
    return rows


def lower_envelope(centres, y):
    """Centres that are nearest somewhere along the row at y, in order of x,
    and the x at which each takes over from the one before.

    The squared distance less x*x is a line in x, so the nearest centre
    follows the lower envelope of one line per centre."""
    lines = {}
    for cx, cy in centres:
        offset = cx * cx + (cy - y) ** 2
        if cx not in lines or offset < lines[cx]:
            lines[cx] = offset

    def takeover(before, after):
        return (after[1] - before[1]) / (2 * (after[0] - before[0]))

    hull = []
    starts = []
    for line in sorted(lines.items()):
        while hull and takeover(hull[-1], line) <= starts[-1]:
            hull.pop()
            starts.pop()
        starts.append(takeover(hull[-1], line) if hull else -math.inf)
        hull.append(line)
    return hull, starts


def farthest_site(hull, starts, first, step, low, high, y):
    """Largest distance to the nearest centre over sites low to high of a row.

    Between two takeovers one centre is nearest and its distance is convex
    in x, so the largest lies at an end of the range or at a site next to a
    takeover."""
    candidates = {low, high}
    for index in range(bisect.bisect_right(starts, first + low * step),
                       bisect.bisect_left(starts, first + high * step)):
        site = math.floor((starts[index] - first) / step)
        candidates.update((site, site + 1))
    best = (-1.0, None)
    for site in candidates:
        if low <= site <= high:
            x = first + site * step
            distance = math.sqrt(min((x - cx) ** 2 + offset - cx * cx for cx, offset in hull))
            if distance > best[0]:
                best = (distance, (x, y))
    return best


def reach(rows, centres, cuts_of_row):
    """Largest distance from a row site to its nearest centre, by region, with
    the site and the number of sites. cuts_of_row(y) gives the regions along
    the row at y as (region, x from, x to)."""
    by_y = defaultdict(list)
    for y, first, step, count in rows:
        by_y[y].append((first, step, count))
    worst = {}
    sites = Counter()
    for y, segments in by_y.items():
        pieces = cuts_of_row(y)
        if not pieces:
            continue
        hull, starts = lower_envelope(centres, y)
        for first, step, count in segments:
            for region, x0, x1 in pieces:
                low = max(0, math.ceil((x0 - first) / step))
                high = min(count - 1, math.ceil((x1 - first) / step) - 1)
                if low > high:
                    continue
                sites[region] += high - low + 1
                distance, where = farthest_site(hull, starts, first, step, low, high, y)
                if region not in worst or distance > worst[region][0]:
                    worst[region] = (distance, where)
    return {region: (distance, where, sites[region]) for region, (distance, where) in worst.items()}


def placed_point(x, y, component, width, height, units):
    orient = component["orient"]
    if orient not in ("N", "FN", "S", "FS"):
        raise ReadError("macro orientation %s is not read" % orient)
    x, y = x * units, y * units
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return component["x"] + x, component["y"] + y


def pin_channels(design, library, settings):
    """Channels as the spare stage finds them: the strip of pin_channel in
    front of each macro's pin edge, strips on one centre line that touch or
    stand close merged."""
    units = design.units
    depth = round(settings["pin_channel"] * units)
    strips = []
    for name, component in design.components.items():
        master = component["master"]
        if library.classes.get(master) != "BLOCK":
            continue
        box = placed_box(component, library, units)
        width, height = (round(value * units) for value in library.sizes[master])

        # The pin edge is the one nearest the centre of the signal pins.
        sum_x = sum_y = 0.0
        pins = 0
        for pin, shapes in library.pin_boxes[master].items():
            if library.pin_uses[master].get(pin, "SIGNAL") not in ("SIGNAL", "CLOCK"):
                continue
            corners = [placed_point(x, y, component, width, height, units)
                       for _, (x0, y0, x1, y1) in shapes for x, y in ((x0, y0), (x1, y1))]
            sum_x += (min(x for x, _ in corners) + max(x for x, _ in corners)) / 2
            sum_y += (min(y for _, y in corners) + max(y for _, y in corners)) / 2
            pins += 1
        if not pins:
            raise ReadError("macro %s has no signal pin" % name)
        pin_x, pin_y = sum_x / pins, sum_y / pins
        edges = [("west", pin_x - box[0]), ("east", box[2] - pin_x),
                 ("south", pin_y - box[1]), ("north", box[3] - pin_y)]
        edge = min(edges, key=lambda item: item[1])[0]
        strips.append({
            "west":  (box[0] - depth, box[1], box[0], box[3], "vertical"),
            "east":  (box[2], box[1], box[2] + depth, box[3], "vertical"),
            "south": (box[0], box[1] - depth, box[2], box[1], "horizontal"),
            "north": (box[0], box[3], box[2], box[3] + depth, "horizontal")}[edge])

    def centre_line(strip):
        return (strip[0] + strip[2]) / 2 if strip[4] == "vertical" else (strip[1] + strip[3]) / 2

    channels = []
    gap = round((2 * settings["macro_halo"] + 1.0) * units)
    for strip in sorted(strips, key=lambda strip: (strip[1], strip[0])):
        px0, py0, px1, py1, direction = strip
        for index, (cx0, cy0, cx1, cy1, channel_direction, line) in enumerate(channels):
            if channel_direction != direction or abs(centre_line(strip) - line) >= units:
                continue
            if direction == "vertical":
                near = py0 <= cy1 + gap and py1 >= cy0 - gap
            else:
                near = px0 <= cx1 + gap and px1 >= cx0 - gap
            if near:
                channels[index] = (min(px0, cx0), min(py0, cy0), max(px1, cx1), max(py1, cy1), direction,
                                   (line + centre_line(strip)) / 2)
                break
        else:
            channels.append(strip + (centre_line(strip),))
    return channels


def channel_depth(channel):
    x0, y0, x1, y1, direction, _ = channel
    return y1 - y0 if direction == "vertical" else x1 - x0


def reach_regions(design, library, settings):
    """Deep pin channels and the rest of each leg, and a function that cuts
    the row at y into them."""
    units = design.units
    xs = sorted({x for x, _ in design.die})
    inner_x = xs[1] if len(xs) == 3 else xs[-1]
    channels = [channel for channel in pin_channels(design, library, settings)
                if channel_depth(channel) > REACH * units]
    regions = []
    for x0, y0, x1, y1, direction, line in channels:
        if direction == "vertical":
            regions.append("channel at x %.2f (y %.2f to %.2f)" % (line / units, y0 / units, y1 / units))
        else:
            regions.append("channel at y %.2f (x %.2f to %.2f)" % (line / units, x0 / units, x1 / units))
    west, south_east = "west leg", "south-east leg"

    def cuts_of_row(y):
        crossing = [(index, channel) for index, channel in enumerate(channels) if channel[1] <= y < channel[3]]
        edges = sorted({xs[0] - 1, xs[-1] + 1, inner_x} | {channel[0] for _, channel in crossing}
                       | {channel[2] for _, channel in crossing})
        pieces = []
        for x0, x1 in zip(edges, edges[1:]):
            middle = (x0 + x1) / 2
            inside = [index for index, channel in crossing if channel[0] <= middle < channel[2]]
            region = regions[inside[0]] if inside else (west if middle < inner_x else south_east)
            pieces.append((region, x0, x1))
        return pieces

    return channels, regions + [west, south_east], cuts_of_row


def check_reach(design, library, settings, groups, report):
    units = design.units
    rows = row_lines(design, library)
    channels, regions, cuts_of_row = reach_regions(design, library, settings)
    centres = [group.centre for group in groups.values() if group.kind == "clk" and group.full]
    if not report.check(bool(centres), "no full clk group, so no row site is reached"):
        return
    started = time.time()
    worst = reach(rows, centres, cuts_of_row)
    elapsed = time.time() - started

    report.add("Pin channels deeper than %.0f um, each a region of its own" % REACH)
    for channel, region in zip(channels, regions):
        report.add("  %-38s %6.2f um deep" % (region, channel_depth(channel) / units))
    report.add("Largest distance from a row site to the centre of a full clk group, bound %.1f um" % REACH)
    report.add("  %-38s %9s %8s  %s" % ("region", "distance", "sites", "site"))
    for region in regions:
        if region not in worst:
            report.add("  %-38s %9s" % (region, "no site"))
            continue
        distance, (x, y), sites = worst[region]
        report.add("  %-38s %9.3f %8d  (%.3f, %.3f)" % (region, distance / units, sites, x / units, y / units))
    for region in regions:
        if region in worst:
            distance, (x, y), _ = worst[region]
            report.add("reach: %-38s %7.3f um" % (region, distance / units), summary=True)
            if settings.get("after_change"):
                continue
            report.check(distance <= REACH * units, "reach %.3f um in the %s, from the site at (%.3f, %.3f) to "
                         "the nearest full clk group, bound %.1f um"
                         % (distance / units, region, x / units, y / units, REACH))
    if settings.get("after_change"):
        report.add("reach: reported over the groups still full after a metal change; the bound of %.1f um "
                   "is the grid's and is not judged here" % REACH, summary=True)
    report.add("Sites: %d on %d row segments, to %d full groups, in %.2f s"
               % (sum(count for _, _, _, count in rows), len(rows), len(centres), elapsed))


def share_span(values, share):
    values = sorted(values)
    cut = int(math.floor(len(values) * (1.0 - share) / 2.0))
    return values[cut], values[len(values) - 1 - cut]


# The slave's region is the box that holds the central share of its
# registers along each axis, as the spare stage takes it.
def check_slave_reach(design, library, settings, groups, report):
    units = design.units
    unit = settings["slave_unit"]
    share = settings["slave_region_share"]
    boxes = [placed_box(component, library, units) for name, component in design.components.items()
             if name.startswith(unit + ".") and REGISTER.match(component["master"])
             and component["x"] is not None]
    if not report.check(bool(boxes), "no placed register of %s" % unit):
        return
    if not report.check(0.0 < share <= 1.0, "slave_region_share %.3f is not a share" % share):
        return
    x0, x1 = share_span([(box[0] + box[2]) // 2 for box in boxes], share)
    y0, y1 = share_span([(box[1] + box[3]) // 2 for box in boxes], share)
    centres = []
    for group in groups.values():
        for component in group.cells.values():
            if component["register"] and component["clock"] == CLOCK_PORTS["cfg"] and component["x"] is not None:
                box = placed_box(component, library, units)
                centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    report.add("Region of %s, the box of the central %.0f%% of its %d registers: (%.3f, %.3f) to (%.3f, %.3f) um"
               % (unit, 100 * share, len(boxes), x0 / units, y0 / units, x1 / units, y1 / units))
    report.add("cfg_clk spare registers: %d" % len(centres))
    if not report.check(bool(centres), "no cfg_clk spare register, so no site of %s is reached" % unit):
        return

    def cuts_of_row(y):
        return [(unit, x0, x1 + 1)] if y0 <= y <= y1 else []

    worst = reach(row_lines(design, library), centres, cuts_of_row)
    if not report.check(unit in worst, "no row site in the region of %s" % unit):
        return
    distance, (x, y), sites = worst[unit]
    report.add("slave reach: %.3f um over %d sites, worst at (%.3f, %.3f)"
               % (distance / units, sites, x / units, y / units), summary=True)
    report.check(distance <= REACH * units, "slave reach %.3f um, from the site at (%.3f, %.3f) to the nearest "
                 "cfg_clk spare register, bound %.1f um" % (distance / units, x / units, y / units, REACH))


#------------------------------------------------------------------------------
# Share of the standard-cell area
#------------------------------------------------------------------------------

def check_share(design, library, report):
    cell_area = spare_area = 0.0
    cells = physical = 0
    for name, component in design.components.items():
        master = component["master"]
        if component["x"] is None or library.classes.get(master) == "BLOCK":
            continue
        if PHYSICAL.match(master) or library.class_names.get(master) in PHYSICAL_CLASSES \
                or library.classes.get(master) == "ENDCAP":
            physical += 1
            continue
        width, height = library.sizes[master]
        cell_area += width * height
        cells += 1
        if name.startswith("spare_"):
            spare_area += width * height
    report.add("Standard cells: %d, %.3f um2 (%d physical-only cells left out)" % (cells, cell_area, physical))
    if not report.check(cell_area > 0, "no placed standard cell"):
        return
    share = spare_area / cell_area
    report.add("share: %.3f%% (spare cells %.3f um2), bounds %.1f%% to %.1f%%"
               % (100 * share, spare_area, 100 * SHARE_LOW, 100 * SHARE_HIGH), summary=True)
    report.check(SHARE_LOW <= share <= SHARE_HIGH, "spare share %.3f%% of the standard-cell area, bounds "
                 "%.1f%% to %.1f%%" % (100 * share, 100 * SHARE_LOW, 100 * SHARE_HIGH))


#------------------------------------------------------------------------------
# Ties, floating inputs and scan enable
#------------------------------------------------------------------------------

def check_connections(library, netlist, settings, groups, report):
    inputs = floating = strays = registers = enabled = 0
    for group in sorted(groups.values(), key=lambda group: group.name):
        low = group.name + "_low"
        tie = group.name + "_tie"
        driver = netlist.driver.get(low)
        report.check(driver is not None and driver[0] == tie, "net %s is driven by %s, not by %s"
                     % (low, driver, tie))
        for name, component in sorted(group.cells.items()):
            for pin, direction in sorted(library.pin_directions[component["master"]].items()):
                if direction != "INPUT":
                    continue
                inputs += 1
                net = netlist.pin_net.get((name, pin))
                if not report.check(net is not None and net in netlist.driver,
                                    "spare input %s/%s floats (net %s)" % (name, pin, net)):
                    floating += 1
                    continue
                if component["register"] and pin in REGISTER_PINS:
                    continue
                if component["used"]:
                    continue
                if not report.check(net == low, "spare input %s/%s is on %s, not on %s"
                                    % (name, pin, net, low)):
                    strays += 1
            if component["register"]:
                registers += 1
                source = netlist.branch_source(netlist.pin_net.get((name, "SE")))
                if report.check(source == settings["scan_enable_port"], "spare register %s takes SE from %s, "
                                "not from %s" % (name, source, settings["scan_enable_port"])):
                    enabled += 1
    report.add("floating: %d of %d spare inputs float, %d inputs of unused spares off their group's tie"
               % (floating, inputs, strays), summary=True)
    report.add("scan enable: %d of %d spare registers on %s" % (enabled, registers, settings["scan_enable_port"]),
               summary=True)


#------------------------------------------------------------------------------
# Free tracks
#------------------------------------------------------------------------------

def grid_lines(design, axis, low, high):
    lines = {low, high}
    for start, count, step in design.gcell_grid[axis]:
        lines.update(start + index * step for index in range(count))
    return sorted(line for line in lines if low <= line <= high)


def track_windows(design, boxes):
    """Window of each box, and the gcell width."""
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    x_lines = grid_lines(design, "X", xs[0], xs[-1])
    y_lines = grid_lines(design, "Y", ys[0], ys[-1])

    def span(lines, low, high):
        first = max(0, bisect.bisect_right(lines, low) - 1 - GCELL_RING)
        last = min(len(lines) - 1, bisect.bisect_left(lines, high) + GCELL_RING)
        return lines[first], lines[last]

    windows = {}
    for name, (x0, y0, x1, y1) in boxes.items():
        (wx0, wx1), (wy0, wy1) = span(x_lines, x0, x1), span(y_lines, y0, y1)
        windows[name] = (wx0, wy0, wx1, wy1)
    return windows, x_lines[1] - x_lines[0]


def merged(spans, low, high):
    result = []
    for start, end in sorted(spans):
        start, end = max(start, low), min(end, high)
        if end <= start:
            continue
        if result and start <= result[-1][1]:
            result[-1][1] = max(result[-1][1], end)
        else:
            result.append([start, end])
    return result


def covered_length(spans, low, high, blocked=()):
    """Length within low to high that the spans cover, less what the blocked
    spans cover."""
    covered = merged(spans, low, high)
    length = sum(end - start for start, end in covered)
    if blocked:
        walls = merged(blocked, low, high)
        first = 0
        for start, end in covered:
            while first < len(walls) and walls[first][1] <= start:
                first += 1
            index = first
            while index < len(walls) and walls[index][0] < end:
                length -= min(end, walls[index][1]) - max(start, walls[index][0])
                index += 1
    return length


def die_holes(design):
    """Part of the die's bounding box outside an L-shaped die."""
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    if len(design.die) == 4:
        return []
    if len(design.die) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ReadError("die is neither a box nor an L")
    corners = {(xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[2]), (xs[0], ys[2])}
    corner_x, corner_y = (corners - set(design.die)).pop()
    return [(min(corner_x, xs[1]), min(corner_y, ys[1]), max(corner_x, xs[1]), max(corner_y, ys[1]))]


def layer_shapes(design, library, layer):
    """Wires and via pads on a layer."""
    units = design.units
    shapes = list(design.wires[layer])
    for via, uses in design.via_uses.items():
        if via in design.vias:
            pads = [box for name, box in design.vias[via] if name == layer]
        elif via in library.vias:
            pads = [tuple(round(value * units) for value in box) for name, box in library.vias[via]
                    if name == layer]
        else:
            raise ReadError("no definition of via %s" % via)
        for pad in pads:
            turned = {}
            for x, y, orient in uses:
                if orient not in turned:
                    turned[orient] = transformed(pad, orient)
                x0, y0, x1, y1 = turned[orient]
                shapes.append((x + x0, y + y0, x + x1, y + y1))
    return shapes


def free_tracks(design, library, windows):
    """Free share of each layer's tracks in each window, with the track count,
    the track length and the length taken, by window and layer.

    Track length over macros, hard routing blockages of the layer and the
    notch is left out, because no wire can use it."""
    units = design.units
    macros = [placed_box(component, library, units) for component in design.components.values()
              if library.classes.get(component["master"]) == "BLOCK" and component["x"] is not None]
    holes = die_holes(design)

    # Windows by bucket, so that each shape meets only the windows near it
    bucket = 5 * units
    nearby = defaultdict(list)
    for name, (x0, y0, x1, y1) in windows.items():
        for bucket_x in range(x0 // bucket, x1 // bucket + 1):
            for bucket_y in range(y0 // bucket, y1 // bucket + 1):
                nearby[(bucket_x, bucket_y)].append(name)

    free = {}
    for layer in TRACK_LAYERS:
        direction = library.layers.get(layer, {}).get("DIRECTION", [None])[0]
        if direction not in ("HORIZONTAL", "VERTICAL"):
            raise ReadError("no preferred direction for %s" % layer)
        horizontal = direction == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        tracks = sorted({entry["start"] + index * entry["step"] for entry in design.tracks
                         if layer in entry["layers"] and entry["axis"] == axis
                         for index in range(entry["count"])})
        if len(tracks) < 2:
            raise ReadError("DEF has no TRACKS %s for %s" % (axis, layer))
        pitch = min(b - a for a, b in zip(tracks, tracks[1:]))

        # Shapes as (along from, along to, across from, across to)
        def oriented(box):
            return (box[0], box[2], box[1], box[3]) if horizontal else (box[1], box[3], box[0], box[2])

        in_window = defaultdict(list)
        for box in layer_shapes(design, library, layer):
            first_x, first_y = box[0] // bucket, box[1] // bucket
            last_x, last_y = box[2] // bucket, box[3] // bucket
            if first_x == last_x and first_y == last_y:
                names = nearby.get((first_x, first_y), ())
            else:
                names = {name for bucket_x in range(first_x, last_x + 1) for bucket_y in range(first_y, last_y + 1)
                         for name in nearby.get((bucket_x, bucket_y), ())}
            for name in names:
                x0, y0, x1, y1 = windows[name]
                if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]:
                    in_window[name].append(oriented(box))
        blockers = [oriented(box) for box in macros + holes] + \
            [oriented(blockage["box"]) for blockage in design.blockages
             if blockage["kind"] == layer and not blockage["soft"]]

        for name, window in windows.items():
            along_low, along_high, across_low, across_high = oriented(window)
            inside = tracks[bisect.bisect_left(tracks, across_low):bisect.bisect_left(tracks, across_high)]

            # A shape takes every track within half a pitch of its centre
            # line, and every track that it covers.
            used = defaultdict(list)
            for along_from, along_to, across_from, across_to in in_window[name]:
                middle = (across_from + across_to) / 2
                spread = max(pitch / 2, (across_to - across_from) / 2)
                for index in range(bisect.bisect_left(inside, middle - spread),
                                   bisect.bisect_right(inside, middle + spread)):
                    used[index].append((along_from, along_to))
            blocked = defaultdict(list)
            for along_from, along_to, across_from, across_to in blockers:
                if along_to <= along_low or along_from >= along_high:
                    continue
                for index in range(bisect.bisect_left(inside, across_from), bisect.bisect_right(inside, across_to)):
                    blocked[index].append((along_from, along_to))

            total = taken = 0
            for index in range(len(inside)):
                total += along_high - along_low - covered_length(blocked[index], along_low, along_high)
                taken += covered_length(used[index], along_low, along_high, blocked[index])
            free[(name, layer)] = (1 - taken / total if total > 0 else None, len(inside), total, taken)
    return free


def check_free_tracks(design, library, groups, report):
    units = design.units
    if not report.check("X" in design.gcell_grid and "Y" in design.gcell_grid, "DEF has no GCELLGRID"):
        return
    routed = sum(1 for layers in design.net_layers.values() if layers)
    report.add("Routed nets: %d of %d" % (routed, len(design.nets)))
    if not report.check(routed > 0, "DEF has no routed net"):
        return
    boxes = {group.name: group.box for group in groups.values() if group.box is not None}
    if not report.check(bool(boxes), "no placed spare group to measure"):
        return
    windows, gcell = track_windows(design, boxes)
    free = free_tracks(design, library, windows)

    report.add("Window: the gcells that a group touches and a ring of %d gcells (%.2f um). Track length"
               % (GCELL_RING, GCELL_RING * gcell / units))
    report.add("over macros, hard routing blockages and the notch is left out. Bound %.0f%% free."
               % (100 * FREE_TRACKS))
    report.add("  %-14s %-30s %s" % ("group", "window_um", "  ".join("%7s" % layer for layer in TRACK_LAYERS)))
    for name in sorted(windows):
        x0, y0, x1, y1 = windows[name]
        shares = []
        for layer in TRACK_LAYERS:
            share = free[(name, layer)][0]
            shares.append("%7s" % ("-" if share is None else "%.1f%%" % (100 * share)))
            if report.check(share is not None, "%s has no %s track in its window" % (name, layer)):
                report.check(share >= FREE_TRACKS, "%s has %.1f%% free %s tracks, bound %.0f%%"
                             % (name, 100 * share, layer, 100 * FREE_TRACKS))
        report.add("  %-14s %7.2f %7.2f %7.2f %7.2f  %s" % (name, x0 / units, y0 / units, x1 / units,
                                                           y1 / units, "  ".join(shares)))
    report.add("Tracks and track length by layer, summed over the windows")
    for layer in TRACK_LAYERS:
        entries = [value for (name, entry_layer), value in free.items() if entry_layer == layer]
        report.add("  %-3s %8d tracks %11.1f um, %11.1f um taken" % (
            layer, sum(value[1] for value in entries), sum(value[2] for value in entries) / units,
            sum(value[3] for value in entries) / units))
    for layer in TRACK_LAYERS:
        shares = sorted((value[0], name) for (name, entry_layer), value in free.items()
                        if entry_layer == layer and value[0] is not None)
        if shares:
            report.add("free tracks: %s worst %.1f%% (%s), median %.1f%%"
                       % (layer, 100 * shares[0][0], shares[0][1],
                          100 * statistics.median(share for share, _ in shares)), summary=True)


#------------------------------------------------------------------------------
# Global route overflow
#------------------------------------------------------------------------------

# The figure is the total overflow of the router's final congestion report.
# A per-iteration overflow line can be followed by further iterations, so
# the last one of them is not taken.
def check_overflow(path, report):
    with open(path) as handle:
        lines = handle.read().splitlines()
    final = None
    for number, line in enumerate(lines):
        if "Final congestion report" not in line:
            continue
        for row in lines[number + 1:number + 40]:
            words = row.split()
            if words and words[0] == "Total":
                final = int(words[-1])
                break
    if not report.check(final is not None, "route log %s has no final congestion report" % path):
        return
    report.add("overflow: %d tracks in the final congestion report" % final, summary=True)
    report.check(final == 0, "global route overflow of %d tracks" % final)


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

# A part that cannot read what it needs fails, and the others go on.
def run_part(report, title, part, *arguments):
    report.title(title)
    try:
        part(*arguments)
    except (OSError, ReadError, KeyError, ValueError, IndexError) as error:
        report.add("cannot read: %s" % error)
        report.check(False, "%s: cannot read: %s" % (title.lower(), error))


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a placed or routed layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="later files override earlier ones")
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--after-change", action="store_true",
                        help="a metal change has used spares: report the reach of the groups left full")
    args = parser.parse_args()

    started = time.time()
    report = Report()
    report.add("spare_check %s" % args.def_file, summary=True)
    try:
        library = read_lefs(args.lef)
        settings = read_settings(args.settings)
        settings["after_change"] = args.after_change
        widths = {layer: float(library.layers[layer]["WIDTH"][0]) for layer in TRACK_LAYERS}
        metals = {name: sorted({layer for layer, _ in shapes if layer in library.routing_layers})
                  for name, shapes in library.vias.items()}
        design = read_def(args.def_file, Wiring(widths, library.routing_layers, metals))
        for section in ("COMPONENTS", "NETS"):
            if section not in design.sections:
                raise ReadError("DEF has no %s" % section)
        unknown = sorted({component["master"] for component in design.components.values()} - set(library.sizes))
        if unknown:
            raise ReadError("no LEF for %s" % ", ".join(unknown[:3]))
        netlist = Netlist(design, library)
    except (OSError, ReadError, KeyError, ValueError, IndexError) as error:
        report.add("spare_check: cannot read the inputs: %s" % error, summary=True)
        report.add("spare_check FAIL", summary=True)
        report.write(args.report)
        return 2
    report.add("Read in %.1f s with settings %s" % (time.time() - started, " ".join(args.settings)))
    report.check(settings["spare_reach"] <= REACH, "setting spare_reach is %.1f um, beyond the reach of %.1f um"
                 % (settings["spare_reach"], REACH))

    report.title("Spare cells by master and clock")
    groups = collect_groups(design, library, netlist, report)
    if report.check(bool(groups), "no spare cell in %s" % args.def_file):
        check_counts(groups, settings, design.units, report)
    report.check(bool(design.rows), "DEF has no ROW")
    if groups and design.rows:
        run_part(report, "Reach of the full clk groups", check_reach, design, library, settings, groups, report)
        run_part(report, "Reach of the cfg_clk spare registers over the slave", check_slave_reach,
                 design, library, settings, groups, report)
    run_part(report, "Share of the standard-cell area", check_share, design, library, report)
    if groups:
        run_part(report, "Tied and floating inputs, scan enable", check_connections,
                 library, netlist, settings, groups, report)
    run_part(report, "Free tracks around each group", check_free_tracks, design, library, groups, report)
    run_part(report, "Global route overflow", check_overflow, args.route_log, report)

    report.title("Result")
    for failure in report.failures:
        report.add("FAIL %s" % failure)
    for failure in report.failures[:40]:
        print("FAIL %s" % failure)
    if len(report.failures) > 40:
        print("FAIL ... %d more in %s" % (len(report.failures) - 40, args.report))
    verdict = "PASS" if not report.failures else "FAIL"
    report.add("spare_check %s: %d passed, %d failed in %.1f s" % (verdict, report.passes, len(report.failures),
                                                                  time.time() - started), summary=True)
    report.write(args.report)
    return 0 if not report.failures else 1


if __name__ == "__main__":
    sys.exit(main())
