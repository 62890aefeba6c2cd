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
        self.class_names = {}
        self.pin_uses = defaultdict(dict)
        self.layers = defaultdict(dict)
        self.vias = {}


def read_lefs(paths):
    library = Library()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        read_lef_text(text, library, path)
    if not library.sizes:
        raise ReadError("no MACRO in the LEF files")
    return library


LAYER_RULES = ("DIRECTION", "PITCH", "WIDTH", "OFFSET")


def read_lef_text(text, library, path):
    macro = pin = layer = site = None
    in_layer = None
    via = via_layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if via is not None:
            if head == "LAYER":
                via_layer = words[1]
            elif head == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                library.vias[via].append((via_layer, tuple(float(value) for value in values[:4])))
            elif head == "END" and len(words) > 1 and words[1] == via:
                via = None
            continue
        if head == "VIA" and macro is None and in_layer is None and len(words) >= 2:
            via = words[1]
            library.vias[via] = []
        elif head == "LAYER" and macro is None and in_layer is None and len(words) == 2:
            in_layer = words[1]
        elif in_layer is not None and head == "TYPE" and words[1] == "ROUTING":
            library.routing_layers.append(in_layer)
        elif in_layer is not None and head in LAYER_RULES:
            # First plain statement only, not those of spacing tables or properties
            bare = line.split("#")[0].replace(";", " ; ").split()
            if bare[-1] == ";" and len(bare) in (3, 4):
                library.layers[in_layer].setdefault(head, bare[1:-1])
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
            library.class_names[macro] = " ".join(word for word in words[1:] if word != ";")
        elif macro is not None and head == "SIZE" and pin is None:
            library.sizes[macro] = (float(words[1]), float(words[3]))
        elif macro is not None and head == "PIN":
            pin = words[1]
        elif pin is not None and head == "DIRECTION":
            library.pin_directions[macro][pin] = words[1]
        elif pin is not None and head == "USE":
            library.pin_uses[macro][pin] = words[1]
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
        self.tracks = []
        self.gcell_grid = defaultdict(list)
        self.vias = {}
        self.rules = defaultdict(dict)
        self.net_rules = {}
        self.wires = defaultdict(list)
        self.via_uses = defaultdict(list)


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


class Wiring:
    """Routed wires to keep: default widths in microns by layer, the routing
    layers, and the metal layers of each library via."""
    def __init__(self, widths, routing_layers, via_metals):
        self.widths = widths
        self.routing_layers = set(routing_layers)
        self.via_metals = dict(via_metals)
        self.unit_widths = None


def read_def(path, wiring=None):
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
            elif head == "TRACKS":
                design.tracks.append(tracks_of(words))
            elif head == "GCELLGRID":
                design.gcell_grid[words[1]].append((int(words[2]), int(words[4]), int(words[6])))
            elif head in ("VIAS", "NONDEFAULTRULES"):
                section = head
                design.sections.add(head)
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
                design.sections.add(head)
            elif head in ("REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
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
            if wiring is not None:
                wires_of(words, design, wiring, special=True)
        elif section == "NETS" and wiring is None:
            net_of(words, design)
        elif section == "NETS":
            design.nets[words[1]] = connections_of(words)
            wires_of(words, design, wiring, special=False)
        elif section == "VIAS" and wiring is not None:
            via_of(words, design)
            wiring.via_metals[words[1]] = sorted({layer for layer, _ in design.vias[words[1]]
                                                  if layer in wiring.routing_layers})
        elif section == "NONDEFAULTRULES" and wiring is not None:
            rule_of(words, design)
    if design.units is None or not design.die:
        raise ReadError("DEF has no UNITS or DIEAREA")
    return design


def tracks_of(words):
    # TRACKS X|Y start DO n STEP s [MASK m [SAMEMASK]] LAYER name...
    layers = words[words.index("LAYER") + 1:]
    return {"axis": words[1], "start": int(words[2]), "count": int(words[4]),
            "step": int(words[6]), "layers": layers}


def via_of(words, design):
    """Metal and cut shapes of a DEF via, from its rectangles or its rule."""
    name = words[1]
    shapes = []
    values = {}
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                (x0, y0), (x1, y1) = points_of(words[index + 3:index + 11])[:2]
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif key == "POLYGON":
                layer = words[index + 2]
                end = index + 3
                while end < len(words) and words[end] != "+":
                    end += 1
                corners = points_of(words[index + 3:end])
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                values[key] = words[index + 2:end]
                index = end
                continue
        index += 1
    if "VIARULE" in values:
        shapes.extend(rule_via_shapes(values))
    design.vias[name] = shapes


def rule_via_shapes(values):
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ("1", "1")))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ("0", "0")))
    offsets = [int(value) for value in values.get("OFFSET", ("0", "0", "0", "0"))]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, (grow_x, grow_y), (shift_x, shift_y) in (
            (bottom, (bottom_x, bottom_y), offsets[0:2]),
            (cut, (0, 0), (0, 0)),
            (top, (top_x, top_y), offsets[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, (x - width // 2 - grow_x, y - height // 2 - grow_y,
                               x + width - width // 2 + grow_x, y + height - height // 2 + grow_y)))
    return shapes


def rule_of(words, design):
    name = words[1]
    for index, word in enumerate(words[:-3]):
        if word == "LAYER" and words[index + 2] == "WIDTH":
            design.rules[name][words[index + 1]] = int(words[index + 3])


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


PATH_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def wires_of(words, design, wiring, special):
    """Wire rectangles on the kept layers and the vias of a net's routes, and
    the layers of a regular net.

    Regular wires end half their width past their last points, special wires
    end flush."""
    rule = {}
    if not special and "NONDEFAULTRULE" in words:
        design.net_rules[words[1]] = words[words.index("NONDEFAULTRULE") + 1]
        rule = design.rules.get(design.net_rules[words[1]], {})
    if wiring.unit_widths is None:
        wiring.unit_widths = {layer: round(width * design.units) for layer, width in wiring.widths.items()}
    wire_widths = wiring.unit_widths
    wires = None
    layer = None
    width = extension = 0
    last = None
    wired = False
    count = len(words)
    index = words.index("+") if "+" in words else count
    while index < count:
        word = words[index]
        if word == "(" and layer is not None:
            x, y = words[index + 1], words[index + 2]
            point_x = last[0] if x == "*" else int(x)
            point_y = last[1] if y == "*" else int(y)
            if words[index + 3] == ")":
                point_extension = extension
                index += 4
            else:
                point_extension = int(words[index + 3])
                index += 5
            if wired and wires is not None:
                half = width // 2
                last_x, last_y, last_extension = last
                if last_y == point_y:
                    if last_x <= point_x:
                        wires.append((last_x - last_extension, last_y - half, point_x + point_extension, last_y + half))
                    else:
                        wires.append((point_x - point_extension, last_y - half, last_x + last_extension, last_y + half))
                elif last_x == point_x:
                    if last_y <= point_y:
                        wires.append((last_x - half, last_y - last_extension, last_x + half, point_y + point_extension))
                    else:
                        wires.append((last_x - half, point_y - point_extension, last_x + half, last_y + last_extension))
                else:
                    raise ReadError("diagonal wire in %s" % words[1])
            last = (point_x, point_y, point_extension)
            wired = True
        elif word == "NEW" or (word in PATH_STARTS and words[index - 1] == "+"):
            layer = words[index + 1]
            width = rule.get(layer, wire_widths.get(layer, 0))
            index += 2
            if special and index < count and words[index].isdigit():
                width = int(words[index])
                index += 1
            extension = 0 if special else width // 2
            wires = design.wires[layer] if layer in wire_widths else None
            last = None
            wired = False
            if not special:
                design.net_layers[words[1]].add(layer)
        elif word == "+":
            attribute = words[index + 1] if index + 1 < count else ""
            if attribute in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif attribute in PATH_STARTS:
                index += 1
            elif attribute == "RECT" and special:
                rect_layer = words[index + 2]
                (x0, y0), (x1, y1) = points_of(words[index + 3:index + 11])[:2]
                if rect_layer in wire_widths:
                    design.wires[rect_layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
            else:
                layer = None
                index += 2
        elif layer is None:
            index += 1
        elif word == "VIRTUAL":
            wired = False
            index += 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            if wires is not None and last is not None:
                wires.append((last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                              last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))
            index += 7
        elif word in ("MASK", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            # A via at the last point; the path goes on in its other metal.
            orient = "N"
            if index + 1 < count and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            if last is None:
                raise ReadError("via %s without a point in %s" % (word, words[1]))
            design.via_uses[word].append((last[0], last[1], orient))
            if index + 1 < count and words[index + 1] == "(":
                others = [name for name in wiring.via_metals.get(word, ()) if name != layer]
                if len(others) != 1:
                    raise ReadError("path of %s goes on past via %s" % (words[1], word))
                layer = others[0]
                width = rule.get(layer, wire_widths.get(layer, 0))
                extension = 0 if special else width // 2
                wires = design.wires[layer] if layer in wire_widths else None
            index += 1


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


def transformed(box, orient):
    """Box of a shape turned about its origin by a DEF orientation."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x, y) for x, y in corners]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))
