# klayout -zz -r scripts/clock_picture.py -rd def_file=X.def -rd png_file=Y.png
import os
import re
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2"))
lef_files = ["sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]

# units on clk in the order of the data flow, colours as in layout_picture.py
# (u_apb_bridge has its gate on apb_clk)
units = [
    ("u_hit_ingress", 0xe6194b),
    ("u_time_walk", 0xf58231),
    ("u_hit_convert", 0xc9a800),
    ("u_frame_store", 0x3cb44b),
    ("u_centroid_div", 0x00b5c8),
    ("u_moment_unit", 0x4363d8),
    ("u_eigen_solver", 0x911eb4),
    ("u_track_egress", 0xf032e6),
    ("u_bypass_pipe", 0x808000),
    ("u_reg_file", 0x469990),
]
gate_master = "sg13g2_slgcp_1"
buffers = re.compile(r"sg13g2_(buf|inv)_\d+$")


def fail(message):
    print(f"ERROR clock picture: {message}", file=sys.stderr)
    sys.exit(1)


def gate_name(unit):
    return f"{unit}.u_clock_gate.u_cell"


# cell sizes and output pins
sizes = {}
outputs = {}
for name in lef_files:
    macro = pin = None
    for line in open(os.path.join(platform, "lef", name)):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            outputs[macro] = set()
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "SIZE" and pin is None and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)

text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

# instances
component_text = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
cells = {}
for inst, master, x, y, orient in placed.findall(component_text):
    cells[inst.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)

# connections and wiring of every net
net_text = text[text.index("\nNETS"):text.index("END NETS")]
pins_of = {}
net_on = {}
wiring = {}
for entry in net_text.split("\n    - ")[1:]:
    name = entry.split(None, 1)[0].replace("\\", "")
    head, _, rest = entry.partition("+")
    pins_of[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    for inst, pin in pins_of[name]:
        net_on[inst, pin] = name
    wiring[name] = rest

if "clk" not in pins_of or ("PIN", "clk") not in pins_of["clk"]:
    fail(f"{def_file} has no net clk on the port clk")


def centre_lines(routes):
    # Each ROUTED or NEW statement is a chain of points, a star repeating the
    # coordinate before it. A lone point is a via or a patch and has no length.
    lines = []
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", routes)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 1
        while index < len(words) and words[index] not in ("+", ";"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                if words[index - 1] != "RECT":
                    x, y = words[index + 1:index + 3]
                    last = points[-1] if points else (None, None)
                    x = last[0] if x == "*" else float(x) / scale
                    y = last[1] if y == "*" else float(y) / scale
                    points.append((x, y))
                index = close + 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                index += 1
        lines.extend(zip(points, points[1:]))
    return lines


# walk from the port through buffers and gates, a unit gate starting its
# unit's tree
part_of = {}
sinks = {"trunk": 0}
queue = [("clk", "trunk")]
while queue:
    net, part = queue.pop()
    if net in part_of:
        continue
    part_of[net] = part
    for inst, pin in pins_of[net]:
        if inst == "PIN":
            continue
        if inst not in cells:
            fail(f"{inst} on clock net {net} is not placed")
        master = cells[inst][0]
        if pin in outputs.get(master, ()):
            continue
        if (buffers.match(master) and pin == "A") or (master == gate_master and pin == "CLK"):
            next_part = inst.split(".")[0] if inst.endswith(".u_clock_gate.u_cell") else part
            for output in sorted(outputs[master]):
                if (inst, output) in net_on:
                    queue.append((net_on[inst, output], next_part))
        else:
            sinks[part] = sinks.get(part, 0) + 1

colour_of = dict(units)
for unit, _ in units:
    gate = gate_name(unit)
    if gate not in cells:
        fail(f"unit gate {gate} not found in {def_file}")
    if cells[gate][0] != gate_master:
        fail(f"unit gate {gate} is a {cells[gate][0]}, not a {gate_master}")
    if unit not in part_of.values():
        fail(f"unit gate {gate} is not on the clk network")
for part in set(part_of.values()) - {"trunk"} - set(colour_of):
    fail(f"{gate_name(part)} is a unit gate on clk with no colour")

# wires and their lengths
lines_of = {}
length_of = {}
for net, part in part_of.items():
    lines = centre_lines(wiring[net])
    if not lines:
        fail(f"clock net {net} has no routed wires")
    lines_of.setdefault(part, []).extend(lines)
    length_of[part] = length_of.get(part, 0.0) + sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in lines)

# Lengths are of the wire centre lines between the route points, so they leave
# out the via enclosures and the patches.
trunk_length = length_of["trunk"]
tree_length = sum(length_of[unit] for unit, _ in units)
for part in ["trunk"] + [unit for unit, _ in units]:
    nets = sum(1 for value in part_of.values() if value == part)
    print(f"clock picture: {part:16s} {nets:5d} nets {sinks.get(part, 0):6d} sinks {length_of[part]:11,.0f} um")
print(f"clock picture: trunk {trunk_length:,.0f} um, gated trees {tree_length:,.0f} um")

# picture scale, die on the left and legend on the right
picture_width = int(globals().get("out_width", 1600))
size = 22.0
advance = 0.6 / 0.7
row = 52.0
entries = [("trunk", "ungated trunk", f"{trunk_length:,.0f} um")]
entries += [(unit, f"{unit[2:]} tree", f"{length_of[unit]:,.0f} um") for unit, _ in units]
entries += [("root", "clock root (clk)", ""), ("gate", "unit clock gate", ""), ("sram", "SRAM macros", "")]
name_chars = max(len(name) for _, name, _ in entries)
figure_chars = max(len(figure) for _, _, figure in entries)
legend_width = 50 + 2.4 * size + (name_chars + 1 + figure_chars) * size * advance + 15

# clock root at the port, drawn as an arrow into the die from its nearest edge
pin_text = text[text.index("\nPINS"):text.index("END PINS")]
port = None
for entry in pin_text.split("\n    - ")[1:]:
    if entry.split(None, 1)[0] == "clk":
        port = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
if not port:
    fail(f"{def_file} has no placed port clk")
root = (float(port.group(1)) / scale, float(port.group(2)) / scale)
edges = {(-1, 0): root[0] - die[0], (1, 0): die[2] - root[0], (0, -1): root[1] - die[1], (0, 1): die[3] - root[1]}
outward = min(edges, key=edges.get)
tip = (die[0] if outward[0] < 0 else die[2] if outward[0] > 0 else root[0],
       die[1] if outward[1] < 0 else die[3] if outward[1] > 0 else root[1])
arrow_length = 30.0
label_room = arrow_length + 6 + 3 * size * advance + 15
margins = {side: 15.0 + (label_room if side == outward else 0) for side in edges}
frame = pya.DBox(die[0] - margins[-1, 0], die[1] - margins[0, -1], die[2] + max(legend_width, margins[1, 0]),
                 die[3] + max(3 * size, margins[0, 1]))
pixel = frame.width() / picture_width

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
macro_layer = layout.layer(200, 0)
tree_layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(units)}
mark_layers = {unit: layout.layer(index + 21, 0) for index, (unit, _) in enumerate(units)}
tag_layers = {unit: layout.layer(index + 41, 0) for index, (unit, _) in enumerate(units)}
trunk_layer = layout.layer(100, 0)
gate_layer = layout.layer(201, 0)
root_layer = layout.layer(202, 0)
patch_layer = layout.layer(204, 0)
label_layer = layout.layer(205, 0)
die_layer = layout.layer(206, 0)

top.shapes(die_layer).insert(pya.DBox(*die))
for inst, (master, x, y, orient) in cells.items():
    if master.startswith("RM_IHPSG13"):
        if master not in sizes:
            fail(f"{inst} is a {master}, which no LEF read here defines")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height))

trunk_width = 4 * pixel
tree_width = 1.5 * pixel
for part, lines in lines_of.items():
    layer = trunk_layer if part == "trunk" else tree_layers[part]
    width = trunk_width if part == "trunk" else tree_width
    for a, b in lines:
        top.shapes(layer).insert(pya.DPath([pya.DPoint(*a), pya.DPoint(*b)], width, width / 2, width / 2))

font = pya.TextGenerator.default_generator()


def write(words, x, y, size, patch=False):
    region = font.text(words, layout.dbu, size / 0.7).moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(label_layer).insert(region)
    if patch:
        top.shapes(patch_layer).insert(region.bbox().enlarged(round(size * 0.3 / layout.dbu)))


def text_box(words, x, y, size):
    return pya.DBox(x - size * 0.3, y - size * 0.3, x + len(words) * size * advance + size * 0.3, y + size * 1.3)


def square(x, y, half):
    return pya.DBox(x - half, y - half, x + half, y + half)


# clock root
base = (tip[0] + outward[0] * arrow_length, tip[1] + outward[1] * arrow_length)
side = (-outward[1] * 14, outward[0] * 14)
top.shapes(root_layer).insert(pya.DPolygon([pya.DPoint(*tip), pya.DPoint(base[0] + side[0], base[1] + side[1]),
                                            pya.DPoint(base[0] - side[0], base[1] - side[1])]))
span = 3 * size * advance
left = base[0] + 6 if outward[0] > 0 else base[0] - 6 - span if outward[0] < 0 else base[0] - span / 2
bottom = base[1] + 6 if outward[1] > 0 else base[1] - 6 - size if outward[1] < 0 else base[1] - size / 2
write("clk", left, bottom, size)
taken = [square(*tip, 16)]

# unit gates, each name framed in its colour and put beside its gate where it
# overlaps no other, with a leader line when it had to move away
gate_half = 11.0
spots = {}
for unit, _ in units:
    master, x, y, _ = cells[gate_name(unit)]
    spots[unit] = (x + sizes[master][0] / 2, y + sizes[master][1] / 2)
    top.shapes(gate_layer).insert(square(*spots[unit], gate_half))
    top.shapes(mark_layers[unit]).insert(square(*spots[unit], gate_half))
    taken.append(square(*spots[unit], gate_half + 4))

inside = pya.DBox(*die).enlarged(-4)
for unit, _ in units:
    name = unit[2:]
    x, y = spots[unit]
    span = len(name) * size * advance
    chosen = None
    for reach in range(6):
        step = gate_half + 8 + reach * 1.5 * size
        for left, bottom in ((x + step, y - size / 2), (x - step - span, y - size / 2),
                             (x - span / 2, y + step), (x - span / 2, y - step - size)):
            left = min(max(left, die[0] + 10), die[2] - 10 - span)
            box = text_box(name, left, bottom, size)
            if inside.contains(box.p1) and inside.contains(box.p2) and not any(box.overlaps(other) for other in taken):
                chosen = (left, bottom, box, reach)
                break
        if chosen:
            break
    if not chosen:
        fail(f"no room for the name of {gate_name(unit)}")
    left, bottom, box, reach = chosen
    if reach > 0:
        top.shapes(mark_layers[unit]).insert(pya.DPath([pya.DPoint(x, y), box.center()], 2.5 * pixel))
    write(name, left, bottom, size, patch=True)
    top.shapes(tag_layers[unit]).insert(box)
    taken.append(box)

# legend
column = die[2] + 50
figure_right = column + 2.4 * size + (name_chars + 1 + figure_chars) * size * advance
for index, (key, name, figure) in enumerate(entries):
    y = die[3] - (index + 1) * row
    centre = (column + 0.8 * size, y + 0.8 * size)
    if key == "trunk":
        stroke = [pya.DPoint(column, centre[1]), pya.DPoint(column + 1.6 * size, centre[1])]
        top.shapes(trunk_layer).insert(pya.DPath(stroke, trunk_width))
    elif key in tree_layers:
        top.shapes(tree_layers[key]).insert(pya.DBox(column, y + 0.5 * size, column + 1.6 * size, y + 1.1 * size))
    elif key == "root":
        top.shapes(root_layer).insert(pya.DPolygon([pya.DPoint(column + 1.6 * size, centre[1]), pya.DPoint(column, y),
                                                    pya.DPoint(column, y + 1.6 * size)]))
    elif key == "gate":
        top.shapes(gate_layer).insert(square(*centre, gate_half))
    else:
        top.shapes(macro_layer).insert(pya.DBox(column, y, column + 1.6 * size, y + 1.6 * size))
    write(name, column + 2.4 * size, y + 0.3 * size, size)
    if figure:
        write(figure, figure_right - len(figure) * size * advance, y + 0.3 * size, size)

title = (f"clk network of {def_file}, routed wire of the trunk {trunk_length:,.0f} um "
         f"and of the gated trees {tree_length:,.0f} um")
title_size = min(size, (frame.right - die[0] - 10) / (len(title) * advance))
write(title, die[0], die[3] + 0.9 * size, title_size)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer_index, colour, frame_colour=None, fill=True, width=1):
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    props.frame_color = colour if frame_colour is None else frame_colour
    props.fill_color = colour
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)


add_layer(macro_layer, 0xf2f2f2, frame_colour=0xa8a8a8, width=2)
add_layer(die_layer, 0x000000, fill=False)
for unit, colour in units:
    add_layer(tree_layers[unit], colour, width=0)
add_layer(trunk_layer, 0x000000, width=0)
for unit, colour in units:
    add_layer(mark_layers[unit], colour, width=0)
add_layer(gate_layer, 0x000000, fill=False, width=3)
add_layer(root_layer, 0x000000, width=0)
add_layer(patch_layer, 0xffffff, width=0)
for unit, colour in units:
    add_layer(tag_layers[unit], colour, fill=False, width=3)
add_layer(label_layer, 0x000000, width=0)

picture_height = round(picture_width * frame.height() / frame.width())
view.save_image_with_options(png_file, picture_width, picture_height, 0, 2, 0, frame, False)
print(f"clock picture: wrote {png_file} ({picture_width} x {picture_height})")
