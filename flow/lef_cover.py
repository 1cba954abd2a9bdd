# usage: $PYTHON_EXE flow/lef_cover.py ABSTRACT.lef TECH.lef OUT.lef
# The abstract blocks each used layer over the whole die, pins included. Each
# pin is cut out of its layer's obstruction with the layer's minimum spacing
# around it, so that the chip's router reaches the pins and drops vias on the
# supply straps without an obstruction over them.
import re
import sys

import klayout.db as db

abstract_path, tech_path, out_path = sys.argv[1:4]
text = open(abstract_path).read()
units = 1000


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def box(fields):
    x1, y1, x2, y2 = (round(float(value) * units) for value in fields)
    return db.Box(x1, y1, x2, y2)


def spacing(layer):
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", open(tech_path).read(), re.S | re.M)
    if not block:
        stop(f"{layer} is not in {tech_path}")
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+\S+\s+(\S+)", block.group(1), re.S)
    plain = re.search(r"^\s*SPACING\s+(\S+)\s*;", block.group(1), re.M)
    if not (table or plain):
        stop(f"no spacing of {layer} in {tech_path}")
    return round(float((table or plain).group(1)) * units)


size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if not size or not obstruction:
    stop(f"{abstract_path} has no SIZE or no OBS")
die = db.Box(0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))
layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M)

# pin shapes by layer
pins = {layer: db.Region() for layer in layers}
for body in re.findall(r"^  PIN \S+\n(.*?)^  END \S+\n", text, re.S | re.M):
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and layer in pins:
            pins[layer].insert(box(found.groups()))

lines = ["  OBS\n"]
for layer in layers:
    cover = db.Region(die) - pins[layer].sized(spacing(layer)).merged()
    lines.append(f"    LAYER {layer} ;\n")
    for piece in cover.decompose_trapezoids_to_region(0).each():
        if not piece.is_box():
            stop(f"the cover of {layer} is not made of rectangles")
        corners = piece.bbox()
        lines.append(f"      RECT {corners.left / units:g} {corners.bottom / units:g} "
                     f"{corners.right / units:g} {corners.top / units:g} ;\n")
lines.append("  END\n")

text = text[:obstruction.start()] + "".join(lines) + text[obstruction.end():]
open(out_path, "w").write(text)
print(f"LEF cover: {', '.join(layers)} blocked over the die, pins cut out, in {out_path}")
