# klayout -zz -r eco/flags/change_picture.py -rd start_def=START.def -rd def_file=FINAL.def -rd groups=GROUPS.txt -rd out_file=Y.png
import os
import sys

import pya

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "spare"))
from layout_units import Layout  # noqa: E402
from wiring import Element, covered, read_def  # noqa: E402

source = Layout(def_file)
used = set()
spares = set()
for line in open(groups):
    words = line.split()
    if words and words[0] == "cell":
        spares.add(words[1])
        if words[-1] == "used":
            used.add(words[1])

# the wiring that the change added: new nets whole, and what a start net
# gained beside its old shapes
_, before, _, _ = read_def(start_def)
_, after, _, _ = read_def(def_file)
added = {}
for name, net in after.items():
    old = [Element(text) for text in before[name].routing] if name in before else []
    fresh = [Element(text) for text in net.routing]
    for element in fresh:
        if element.rect or element.via or (old and covered(element, old)):
            continue
        added.setdefault(element.layer, []).append(element)
print("picture: " + ", ".join(f"{layer} {len(items)}" for layer, items in sorted(added.items())))

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("flags")
cell_layer = layout.layer(1, 0)
spare_layer = layout.layer(2, 0)
used_layer = layout.layer(3, 0)
macro_layer = layout.layer(4, 0)
die_layer = layout.layer(5, 0)
label_layer = layout.layer(6, 0)
wire_colours = [("Metal1", 0x7f7f7f), ("Metal2", 0x1f4fd8), ("Metal3", 0x1a9e3a), ("Metal4", 0xe07b00)]
wire_layer = {name: layout.layer(10 + index, 0) for index, (name, _) in enumerate(wire_colours)}

for inst, (master, x, y, width, height) in source.cells.items():
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    layer = used_layer if inst in used else spare_layer if inst in spares else cell_layer
    grow = 4.0 if inst in used else 0.0
    top.shapes(layer).insert(pya.DBox(x - grow, y - grow, x + width + grow, y + height + grow))
for _, x, y, width, height in source.macros.values():
    top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height))
die = source.die
top.shapes(die_layer).insert(pya.DBox(*die))

# wires drawn 2 um wide, so that they show at the picture's scale
half = 1.0
units = 1000.0
for layer, elements in added.items():
    for element in elements:
        (x1, y1), (x2, y2) = element.points[0], element.points[-1]
        box = pya.DBox(min(x1, x2) / units - half, min(y1, y2) / units - half,
                       max(x1, x2) / units + half, max(y1, y2) / units + half)
        top.shapes(wire_layer[layer]).insert(box)

font = pya.TextGenerator.default_generator()
advance = 0.6 / 0.7


def write(words, x, y, size):
    region = font.text(words, layout.dbu, size / 0.7).moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(label_layer).insert(region)


row = 52.0
text_size = 22.0
column = die[2] + 50
entries = [(used_layer, f"spare cells used ({len(used)})"), (spare_layer, "spare cells left"),
           (cell_layer, "placed standard cells"), (macro_layer, "SRAM macros")]
entries += [(wire_layer[name], f"new wire on {name}") for name, _ in wire_colours if name in added]
for index, (layer, name) in enumerate(entries):
    y = die[3] - (index + 1) * row
    top.shapes(layer).insert(pya.DBox(column, y, column + 1.6 * text_size, y + 1.6 * text_size))
    write(name, column + 2.4 * text_size, y + 0.3 * text_size, text_size)
write(f"the change of {os.path.basename(def_file)}", column, die[1] + 10, text_size * 0.8)
longest = max(len(name) for _, name in entries)
legend_width = 50 + 2.4 * text_size + longest * text_size * advance + 20

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer_index, colour, fill=True, width=1):
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)


add_layer(cell_layer, 0xe2e2e2)
add_layer(spare_layer, 0xf0a8b4)
add_layer(macro_layer, 0x202020, fill=False, width=2)
for name, colour in wire_colours:
    add_layer(wire_layer[name], colour)
add_layer(used_layer, 0xd81f3c)
add_layer(label_layer, 0x000000)
add_layer(die_layer, 0x000000, fill=False)

margin = 15.0
frame = pya.DBox(die[0] - margin, die[1] - margin, die[2] + legend_width, die[3] + margin)
width = int(globals().get("out_width", 1400))
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out_file, width, height, 0, 2, 0, frame, False)
print(f"picture: wrote {out_file} ({width} x {height})")
