# ==============================================================================
# picture.py    ECO layout picture with the new cells marked
# ==============================================================================

import os
import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message.
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def_path = os.environ.get("PICTURE_DEF", "")
changes_path = os.environ.get("PICTURE_CHANGES", "")
macro_lefs = os.environ.get("PICTURE_MACRO_LEFS", "").split()
picture = os.environ.get("PICTURE_PNG", "")
if not def_path or not changes_path or not picture or not macro_lefs:
    fail("PICTURE_DEF, PICTURE_CHANGES, PICTURE_MACRO_LEFS and PICTURE_PNG are needed")

# Macro sizes
sizes = {}
for path in macro_lefs:
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", read_text(path), re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# New cells of the change list
inserted = set()
wired = set()
for line in read_text(changes_path).splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "inserted":
        inserted.add(words[1])
    elif len(words) >= 2 and words[0] == "wire":
        wired.add(words[1])
if not inserted:
    fail(f"{changes_path} lists no inserted cell")

# Outline and placed cells
text = read_text(def_path)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [(float(x) / units, float(y) / units)
       for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
if not placed:
    fail(f"{def_path} has no placed cells")

width_um = max(x for x, _ in die)
height_um = max(y for _, y in die)
scale = 960.0 / width_um
margin = 20
image = pya.QImage(int(width_um * scale) + 2 * margin, int(height_um * scale) + 2 * margin,
                   pya.QImage.Format_RGB32)
image.fill(pya.QColor(0, 0, 0))
painter = pya.QPainter(image)


def point(x, y):
    return pya.QPoint(int(margin + x * scale), int(margin + (height_um - y) * scale))


# Die outline
outline = pya.QPolygon([point(x, y) for x, y in die])
painter.setPen(pya.QColor(200, 200, 200))
painter.setBrush(pya.QBrush(pya.QColor(30, 30, 30)))
painter.drawPolygon(outline)

# Standard cells, then macros
painter.setPen(pya.QColor(110, 110, 110))
marked = []
found = set()
for name, master, x, y, _ in placed:
    x, y = float(x) / units, float(y) / units
    if master in sizes:
        continue
    plain = name.replace("\\", "")
    if name in inserted or plain in inserted:
        marked.append((master, x, y))
        found.add(name if name in inserted else plain)
    elif not master.startswith(("FILLER", "TAP")):
        painter.drawPoint(point(x, y))
painter.setPen(pya.QColor(90, 120, 200))
painter.setBrush(pya.QBrush(pya.QColor(40, 50, 90)))
for name, master, x, y, orient in placed:
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        corner = point(x, y + height)
        painter.drawRect(pya.QRect(corner.x, corner.y, int(width * scale), int(height * scale)))

missing = inserted - found
if missing:
    fail(f"{len(missing)} inserted cells are not placed in {def_path}, such as {sorted(missing)[0]}")

# Wiring of the listed nets, cyan
drawn = set()
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if wired and not nets_section:
    fail(f"{def_path} has no NETS section")
painter.setPen(pya.QColor(0, 230, 230))
for entry in re.findall(r"^\s*- (\S+)(.*?);\s*$", nets_section.group(1) if wired else "", re.S | re.M):
    name = entry[0].replace("\\", "")
    if name not in wired:
        continue
    drawn.add(name)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry[1])[1:]:
        last = None
        statement = re.sub(r"RECT\s*\([^)]*\)", " ", statement)
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", statement):
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            if last is not None:
                painter.drawLine(point(*last), point(x, y))
            last = (x, y)
if wired - drawn:
    fail(f"{len(wired - drawn)} listed nets are not in {def_path}, such as {sorted(wired - drawn)[0]}")

# New cells: registers large and yellow, logic red
for master, x, y in marked:
    register = master.startswith(("DFF", "SDF"))
    colour = pya.QColor(255, 220, 0) if register else pya.QColor(255, 60, 60)
    radius = 5 if register else 3
    painter.setPen(colour)
    painter.setBrush(pya.QBrush(colour))
    painter.drawEllipse(point(x, y), radius, radius)

# Batch mode has no fonts, so the legend is in the run record.
registers = sum(1 for master, _, _ in marked if master.startswith(("DFF", "SDF")))
painter.end()

if not image.save(picture):
    fail(f"cannot write {picture}")
print(f"picture: {picture}, {len(marked) - registers} logic cells and buffers (red) and {registers} registers (yellow) "
      f"marked, {len(drawn)} nets drawn (cyan)")
