# ==============================================================================
# gds_notch.py    Fails on block geometry inside the notch
# ==============================================================================

import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so a fault is
# printed and given a status of its own.
def fail(message):
    print(f"gds_notch: FAIL {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


design = setting("DESIGN_TOP")
gds_file = setting("GDS")
def_file = setting("DEF")
for path in (gds_file, def_file):
    if not os.path.isfile(path):
        fail(f"missing {path}")

# ==============================================================================
# Notch, from the DEF's die polygon
# ==============================================================================

units = None
points = None
with open(def_file) as lines:
    for line in lines:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
        if line.lstrip().startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
if units is None or not points or len(points) < 4:
    fail(f"{def_file} gives no units or die polygon")

die = pya.Region(pya.Polygon([pya.Point(x, y) for x, y in points]))
notch_def = pya.Region(die.bbox()) - die
if notch_def.is_empty():
    fail(f"{def_file}: the die is a rectangle and has no notch")

# ==============================================================================
# Shapes and instances of the top cell
# ==============================================================================

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    fail(f"{gds_file} holds no cell {design}")

# DEF and GDS coordinates agree in microns, not always in database units.
notch = notch_def.transformed(pya.ICplxTrans(1.0 / units / layout.dbu))
print(f"gds_notch: notch {notch.bbox().to_dtype(layout.dbu)} um")

found = []
for box in notch.each_merged():
    search = box.bbox()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each_overlapping(search):
            if shape.is_text():
                continue
            if not (pya.Region(shape.polygon) & pya.Region(box)).is_empty():
                info = layout.get_info(layer)
                found.append(f"shape on {info.layer}/{info.datatype} at {shape.bbox().to_dtype(layout.dbu)}")
    for instance in top.each_overlapping_inst(search):
        if not instance.bbox().empty():
            found.append(f"instance {instance.cell.name} at {instance.bbox().to_dtype(layout.dbu)}")

for item in found[:20]:
    print(f"gds_notch: in the notch: {item}")
if found:
    fail(f"{len(found)} shapes or instances of {design} reach into the notch")
print(f"gds_notch: PASS no shape or instance of {design} reaches into the notch")
