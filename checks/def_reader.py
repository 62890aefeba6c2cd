#==============================================================================
# def_reader.py    DEF and LEF reading for the layout checks
#==============================================================================

import re
from collections import defaultdict


class ReadError(Exception):
    pass


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.pin_directions = defaultdict(dict)
        self.pin_boxes = defaultdict(dict)
        self.sites = {}
        self.routing_layers = []


def read_lefs(paths):
    library = Library()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        read_lef_text(text, library, path)
    if not library.sizes:
        raise ReadError("no MACRO in the LEF files")
    return library


def read_lef_text(text, library, path):
    macro = pin = layer = site = None
    in_layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "LAYER" and macro is None and in_layer is None and len(words) == 2:
            in_layer = words[1]
        elif in_layer is not None and head == "TYPE" and words[1] == "ROUTING":
            library.routing_layers.append(in_layer)
        elif in_layer is not None and head == "END" and len(words) > 1 and words[1] == in_layer:
            in_layer = None
        elif head == "SITE" and macro is None and len(words) == 2:
            site = words[1]
        elif site is not None and head == "SIZE":
            library.sites[site] = (float(words[1]), float(words[3]))
        elif site is not None and head == "END" and len(words) > 1 and words[1] == site:
            site = None
        elif head == "MACRO":
            macro = words[1]
        elif macro is not None and head == "CLASS" and pin is None:
            library.classes[macro] = words[1]
        elif macro is not None and head == "SIZE" and pin is None:
            library.sizes[macro] = (float(words[1]), float(words[3]))
        elif macro is not None and head == "PIN":
            pin = words[1]
        elif pin is not None and head == "DIRECTION":
            library.pin_directions[macro][pin] = words[1]
        elif pin is not None and head == "LAYER":
            layer = words[1]
        elif pin is not None and head == "RECT":
            box = tuple(float(value) for value in words[1:5])
            library.pin_boxes[macro].setdefault(pin, []).append((layer, box))
        elif pin is not None and head == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif macro is not None and head == "END" and len(words) > 1 and words[1] == macro:
            macro = None


#------------------------------------------------------------------------------
# DEF
#------------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = None
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = defaultdict(list)
        self.special_connections = defaultdict(set)
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.sections = set()


def tokens_of(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            for token in line.split():
                yield token


def statements(path):
    statement = []
    ending = False
    for token in tokens_of(path):
        if ending:
            yield ["END", token]
            ending = False
        elif token == "END" and not statement:
            ending = True
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ReadError("DEF ends inside a statement: %s" % " ".join(statement[:8]))


def points_of(words):
    """Coordinates of '( x y )' groups, with '*' for a repeated value."""
    points = []
    last = (0, 0)
    index = 0
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
            index = close + 1
        else:
            index += 1
    return points


def route_shapes(words):
    """Layer and bounding box of every path of a routed net."""
    shapes = []
    layer, width, points = None, 0, []

    def flush():
        if layer is not None and points:
            half = width // 2
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.append((layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))

    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            flush()
            layer, width, points = words[index + 1], 0, []
            index += 2
            if index < len(words) and words[index].isdigit():
                width = int(words[index])
                index += 1
        elif word == "+" and index + 1 < len(words):
            attribute = words[index + 1]
            if attribute in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif attribute in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
            else:
                flush()
                layer, points = None, []
                index += 2
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "(" and layer is not None:
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = close + 1
        else:
            index += 1
    flush()
    return shapes


def read_def(path):
    design = Design()
    section = None
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            if head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                design.die = points_of(words[1:])
                if len(design.die) == 2:
                    (x0, y0), (x1, y1) = design.die
                    design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif head == "ROW":
                design.rows.append(row_of(words))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
                design.sections.add(head)
            elif head in ("VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                          "SCANCHAINS", "FILLS", "PINPROPERTIES", "STYLES"):
                section = head
            continue
        if head != "-":
            raise ReadError("unread line in %s: %s" % (section, " ".join(words[:6])))
        if section == "COMPONENTS":
            component_of(words, design)
        elif section == "PINS":
            pin_of(words, design)
        elif section == "BLOCKAGES":
            blockage_of(words, design)
        elif section == "SPECIALNETS":
            special_net_of(words, design)
        elif section == "NETS":
            net_of(words, design)
    if design.units is None or not design.die:
        raise ReadError("DEF has no UNITS or DIEAREA")
    return design


def row_of(words):
    # ROW name site x y orient DO n BY m STEP sx sy
    x, y = int(words[3]), int(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x = int(words[11]) if len(words) > 11 else 0
    return {"name": words[1], "site": words[2], "x": x, "y": y,
            "count": count_x * count_y, "step": step_x}


def component_of(words, design):
    name, master = words[1], words[2]
    entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            entry["status"] = word
            entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
            entry["orient"] = words[index + 5]
    design.components[name] = entry


def pin_of(words, design):
    name = words[1]
    entry = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "boxes": [],
             "x": None, "y": None, "status": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            entry["net"] = words[index + 1]
        elif word == "DIRECTION":
            entry["direction"] = words[index + 1]
        elif word == "USE":
            entry["use"] = words[index + 1]
        elif word == "LAYER":
            entry["layers"].append(words[index + 1])
            corners = points_of(words[index + 2:index + 12])
            entry["boxes"].append(corners[:2])
        elif word in ("PLACED", "FIXED", "COVER"):
            entry["status"] = word
            entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
        index += 1
    design.pins[name] = entry


def blockage_of(words, design):
    kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[2] if words[1] == "LAYER" else None
    if kind is None:
        raise ReadError("unread blockage: %s" % " ".join(words[:6]))
    soft = "SOFT" in words or "PARTIAL" in words
    corners = points_of(words)
    for first in range(0, len(corners) - 1, 2):
        (x0, y0), (x1, y1) = corners[first], corners[first + 1]
        design.blockages.append({"kind": kind, "soft": soft,
                                 "box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))})


def connections_of(words):
    pairs = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            pairs.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return pairs


def special_net_of(words, design):
    name = words[1]
    for pair in connections_of(words):
        design.special_connections[name].add(pair)
    for layer, box in route_shapes(words):
        design.special_shapes[name].append((layer, box))
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            (x0, y0), (x1, y1) = points_of(words[index + 3:index + 13])[:2]
            design.special_shapes[name].append((layer, (x0, y0, x1, y1)))


def net_of(words, design):
    name = words[1]
    design.nets[name] = connections_of(words)
    for layer, _ in route_shapes(words[2:]):
        design.net_layers[name].add(layer)


#------------------------------------------------------------------------------
# Geometry
#------------------------------------------------------------------------------

ROTATED = ("E", "W", "FE", "FW")


def placed_box(component, library, units):
    width, height = library.sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]
