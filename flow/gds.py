# ==============================================================================
# gds.py    GDS of the final layout, merged with the kit's cells
# ==============================================================================

import os
import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so a fault is
# printed and given a status of its own.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def files(name):
    paths = setting(name).split()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    return paths


design = setting("DESIGN_TOP")
def_file = files("INPUT")[0]
gds_file = setting("OUTPUT")
platform_dir = setting("PLATFORM_DIR")
lef_files = files("TECH_LEF") + files("CELL_LEFS") + files("MACRO_LEFS")
cell_gds = files("CELL_GDS")
# The kit ships no layout of the fakeram macros: they stay empty cells, and
# the checks take them as black boxes with their LEF pins.
black_boxes = set(setting("MACROS").split())

# ==============================================================================
# DEF with the platform's layer map
# ==============================================================================

# The platform's .lyt names its LEF files relative to the DEF's folder, so a
# DEF streamed from anywhere else loses its vias with only a warning. The
# LEF list is given here in full instead.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
# The notch's placement blockage would land on a layer of its own.
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} holds no cell {design}")

# ==============================================================================
# Cells from the kit's GDS
# ==============================================================================

# The LEF views of the cells are dropped, and the kit's layouts read into the
# same cells by name. Via cells of the DEF stay as read.
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & masters:
    layout.cell(name).clear()

for path in cell_gds:
    layout.read(path)

empty = sorted(name for name in used & masters if layout.cell(name).is_empty())
missing = [name for name in empty if name not in black_boxes]
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Cells of the kit that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ==============================================================================
# Pins
# ==============================================================================

# The DEF's pins arrive on the pin datatype alone. The kit's deck reads only
# the drawn datatype, so each pin shape is also drawn there.
pin_datatype, drawn_datatype = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, drawn_datatype)
        top.shapes(drawn).insert(top.shapes(index))

# ==============================================================================
# Output
# ==============================================================================

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)

print(f"gds: {gds_file}, {len(used)} cells of which {len(empty)} black boxes ({', '.join(empty)})")
