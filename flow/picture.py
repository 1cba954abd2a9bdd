# klayout -zz -r flow/picture.py -rd gds_file=IN.gds -rd png_file=OUT.png
import os

import pya

# routing layers, lowest first so that the upper ones are drawn over them
wires = [
    ("10/0", "Metal2", 0x3b6fd6),
    ("30/0", "Metal3", 0x2fb34a),
    ("50/0", "Metal4", 0xff9b2f),
    ("67/0", "Metal5", 0xe8413c),
]
power = ("126/0", "TopMetal1 (power)", 0x6a6a6a)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()
for source, name, _ in wires:
    index = layout.find_layer(pya.LayerInfo.from_string(source))
    if index is None or top.shapes(index).is_empty():
        raise RuntimeError(f"picture: {gds_file} has no {name} wires in {top.name}")

# The cells are left out (one level of hierarchy) so that the wires can be
# seen, and the SRAMs are drawn as boxes in their place.
view.min_hier_levels = 0
view.max_hier_levels = 1
macro_layer = layout.layer(1000, 0)
label_layer = layout.layer(1001, 0)
patch_layer = layout.layer(1002, 0)
die_layer = layout.layer(1003, 0)
top.shapes(die_layer).insert(die)
key_layers = {}

font = pya.TextGenerator.default_generator()
advance = 0.6 / 0.7


def write(words, x, y, size, patch=False):
    region = font.text(words, layout.dbu, size / 0.7).moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(label_layer).insert(region)
    if patch:
        top.shapes(patch_layer).insert(region.bbox().enlarged(round(size * 0.35 / layout.dbu)))


for inst in top.each_inst():
    if inst.cell.name.startswith("RM_IHPSG13"):
        box = inst.dbbox()
        top.shapes(macro_layer).insert(box)
        name = str(inst.property(1) or inst.cell.name).rsplit(".u_macro", 1)[0]
        write(name, box.center().x - len(name) * 18 * advance / 2, box.center().y - 9, 18, patch=True)

# layer key
size = 22.0
row = 52.0
column = die.right + 50
entries = wires + [power, ("1000/0", "SRAM macro", 0x9a9a9a)]
for index, (source, name, colour) in enumerate(entries):
    y = die.top - (index + 1) * row
    key_layers[source] = layout.layer(1100 + index, 0)
    top.shapes(key_layers[source]).insert(pya.DBox(column, y, column + 1.6 * size, y + 1.6 * size))
    write(name, column + 2.4 * size, y + 0.3 * size, size)
write(f"routed {os.path.basename(gds_file)}", column, die.bottom + 10, size * 0.8)
legend_width = 50 + 2.4 * size + max(len(name) for _, name, _ in entries) * size * advance + 40

view.clear_layers()


def add_layer(source, colour, fill=True, width=1):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)


def key_source(source):
    info = layout.get_info(key_layers[source])
    return f"{info.layer}/{info.datatype}"


add_layer("1000/0", 0x4a4a4a)
for source, _, colour in wires:
    add_layer(source, colour)
    add_layer(key_source(source), colour)
add_layer(power[0], power[2], fill=False)
add_layer(key_source(power[0]), power[2], fill=False, width=2)
add_layer(key_source("1000/0"), 0x4a4a4a)
add_layer("1000/0", 0x9a9a9a, fill=False, width=2)
add_layer(key_source("1000/0"), 0x9a9a9a, fill=False, width=2)
add_layer("1002/0", 0x000000)
add_layer("1001/0", 0xffffff)
add_layer("1003/0", 0xffffff, fill=False)

margin = 15.0
frame = pya.DBox(die.left - margin, die.bottom - margin, die.right + legend_width, die.top + margin)
width = int(globals().get("out_width", 1400))
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, frame, False)
print(f"picture: wrote {png_file} ({width} x {height})")
