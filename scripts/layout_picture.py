# draws the placed or routed DEF as boxes coloured by unit, to a PNG:
# klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd out_file=Y.png
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
lef_files = ["sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]

# unit colours, in the order of the data flow
units = [
    ("u_hit_ingress", 0xe6194b), ("u_time_walk", 0xf58231), ("u_hit_convert", 0xffe119),
    ("u_frame_store", 0x3cb44b), ("u_centroid_div", 0x46f0f0), ("u_moment_unit", 0x4363d8),
    ("u_eigen_solver", 0x911eb4), ("u_track_egress", 0xf032e6), ("u_bypass_pipe", 0x808000),
    ("u_apb_bridge", 0x9a6324), ("u_reg_file", 0xaaffc3),
]

sizes = {}
for name in lef_files:
    macro = None
    for line in open(os.path.join(platform, name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.S)

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layer_of = {}
for index, (prefix, colour) in enumerate(units):
    layer_of[prefix] = layout.layer(index + 1, 0)
other_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)

for entry in components.split(";"):
    match = placed.search(entry)
    if not match:
        continue
    inst, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / scale, float(y) / scale
    box = pya.DBox(x0, y0, x0 + width, y0 + height)
    if master.startswith("RM_IHPSG13"):
        layer = macro_layer
    else:
        layer = other_layer
        for prefix, colour in units:
            if inst.startswith(prefix + ".") or inst.startswith(prefix + "/"):
                layer = layer_of[prefix]
                break
    top.shapes(layer).insert(box)
top.shapes(die_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))

picture_gds = out_file + ".gds"
layout.write(picture_gds)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(picture_gds, False)
view.max_hier()


def add_layer(layer_index, colour, fill):
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0 if fill else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)


view.clear_layers()
for prefix, colour in units:
    add_layer(layer_of[prefix], colour, True)
add_layer(other_layer, 0xa0a0a0, True)
add_layer(macro_layer, 0x404040, False)
add_layer(die_layer, 0x000000, False)
view.zoom_fit()
view.save_image(out_file, 800, 580)
os.remove(picture_gds)
