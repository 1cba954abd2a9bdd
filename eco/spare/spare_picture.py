# klayout -zz -r eco/spare/spare_picture.py -rd def_file=X.def -rd out_file=Y.png
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import Layout  # noqa: E402
from spare_report import CRITICAL_BOUND, LOGIC_BOUND, read_groups  # noqa: E402

# kind, legend, colour, reach
kinds = [
    ("critical", "critical groups, reach 125 um", 0x1f4fd8, CRITICAL_BOUND),
    ("full", "full groups, reach 250 um", 0xd81f3c, LOGIC_BOUND),
    ("channel", "channel groups, reach 250 um", 0x1a9e3a, LOGIC_BOUND),
    ("repeater", "repeater groups", 0xe07b00, None),
]
reach_colours = {"critical": 0x9fb4ee, "full": 0xf0a8b4, "channel": 0x9ad6a8}

source = Layout(def_file)
groups = read_groups(source)
counts = {kind: sum(1 for group in groups.values() if group["kind"] == kind) for kind, _, _, _ in kinds}
for kind, name, _, _ in kinds:
    print(f"picture: {name:32s} {counts[kind]:4d}")

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("spares")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
label_layer = layout.layer(4, 0)
reach_layer = {kind: layout.layer(10 + index, 0) for index, (kind, _, _, _) in enumerate(kinds)}
marker_layer = {kind: layout.layer(20 + index, 0) for index, (kind, _, _, _) in enumerate(kinds)}
spare_layer = {kind: layout.layer(30 + index, 0) for index, (kind, _, _, _) in enumerate(kinds)}

# placed cells, fill and decap left out
kind_of = {}
for group in groups.values():
    for inst in group["cells"] + [tie for tie, _ in group["ties"]]:
        kind_of[inst] = group["kind"]
for inst, (master, x, y, width, height) in source.cells.items():
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    layer = spare_layer[kind_of[inst]] if inst in kind_of else cell_layer
    top.shapes(layer).insert(pya.DBox(x, y, x + width, y + height))
for _, x, y, width, height in source.macros.values():
    top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height))
die = source.die
top.shapes(die_layer).insert(pya.DBox(*die))

# Reach diamonds are drawn as outlines and clipped to the die, since the
# critical ones overlap nearly everywhere and filled ones would hide the cells.
die_region = pya.Region(pya.Box(pya.DBox(*die).to_itype(layout.dbu)))
for kind, _, _, reach in kinds:
    if reach is None:
        continue
    diamonds = pya.Region()
    for group in groups.values():
        if group["kind"] != kind:
            continue
        x, y = group["place"]
        diamond = pya.DPolygon([pya.DPoint(x - reach, y), pya.DPoint(x, y + reach), pya.DPoint(x + reach, y),
                                pya.DPoint(x, y - reach)])
        diamonds.insert(diamond.to_itype(layout.dbu))
    for polygon in diamonds.each():
        outline = pya.Region(polygon) - pya.Region(polygon).sized(-round(1.5 / layout.dbu))
        top.shapes(reach_layer[kind]).insert(outline & die_region)

# group markers, a square for the logic groups and a triangle for repeaters
size = 9.0
for group in groups.values():
    x, y = group["place"]
    if group["kind"] == "repeater":
        shape = pya.DPolygon([pya.DPoint(x - size, y - size), pya.DPoint(x + size, y - size), pya.DPoint(x, y + size)])
    else:
        shape = pya.DBox(x - size, y - size, x + size, y + size)
    top.shapes(marker_layer[group["kind"]]).insert(shape)

font = pya.TextGenerator.default_generator()
advance = 0.6 / 0.7


def write(words, x, y, size):
    region = font.text(words, layout.dbu, size / 0.7).moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(label_layer).insert(region)


# legend
row = 52.0
text_size = 22.0
column = die[2] + 50
entries = [(marker_layer[kind], f"{name} ({counts[kind]})") for kind, name, _, _ in kinds]
entries.append((cell_layer, "placed standard cells"))
entries.append((macro_layer, "SRAM macros"))
for index, (layer, name) in enumerate(entries):
    y = die[3] - (index + 1) * row
    top.shapes(layer).insert(pya.DBox(column, y, column + 1.6 * text_size, y + 1.6 * text_size))
    write(name, column + 2.4 * text_size, y + 0.3 * text_size, text_size)
write(f"spare groups of {os.path.basename(def_file)}", column, die[1] + 10, text_size * 0.8)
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


add_layer(cell_layer, 0xd4d4d4)
for kind, _, _, reach in kinds:
    if reach is not None:
        add_layer(reach_layer[kind], reach_colours[kind])
add_layer(macro_layer, 0x202020, fill=False, width=2)
for kind, _, colour, _ in kinds:
    add_layer(spare_layer[kind], colour)
    add_layer(marker_layer[kind], colour)
add_layer(label_layer, 0x000000)
add_layer(die_layer, 0x000000, fill=False)

margin = 15.0
frame = pya.DBox(die[0] - margin, die[1] - margin, die[2] + legend_width, die[3] + margin)
width = int(globals().get("out_width", 1400))
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out_file, width, height, 0, 2, 0, frame, False)
print(f"picture: wrote {out_file} ({width} x {height})")
