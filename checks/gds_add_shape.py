# ==============================================================================
# gds_add_shape.py    Copy of a GDS with one box added
# ==============================================================================

import os
import sys

import pya

design = os.environ["DESIGN_TOP"]
layer, datatype = (int(value) for value in os.environ["LAYER"].split("/"))
x0, y0, x1, y1 = (float(value) for value in os.environ["BOX"].split())

layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.cell(design)
if top is None:
    print(f"gds_add_shape: no cell {design}")
    sys.exit(1)
top.shapes(layout.layer(layer, datatype)).insert(pya.DBox(x0, y0, x1, y1))
layout.write(os.environ["OUTPUT"])
print(f"gds_add_shape: {os.environ['OUTPUT']}")
