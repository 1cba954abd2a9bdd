# klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd out_file=Y.png
import os
import re
from collections import Counter

import pya

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2"))
lef_files = ["sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]

# colour classes, units in the order of the data flow
classes = [
    ("u_hit_ingress", "u_hit_ingress", 0xe6194b),
    ("u_time_walk", "u_time_walk", 0xf58231),
    ("u_hit_convert", "u_hit_convert", 0xc9a800),
    ("u_frame_store", "u_frame_store", 0x3cb44b),
    ("u_centroid_div", "u_centroid_div", 0x00b5c8),
    ("u_moment_unit", "u_moment_unit", 0x4363d8),
    ("u_eigen_solver", "u_eigen_solver", 0x911eb4),
    ("lane0", "u_eigen_solver lane 0", 0xd98cf2),
    ("lane1", "u_eigen_solver lane 1", 0x4b0a6e),
    ("u_track_egress", "u_track_egress", 0xf032e6),
    ("u_bypass_pipe", "u_bypass_pipe", 0x808000),
    ("u_apb_bridge", "u_apb_bridge", 0x9a6324),
    ("u_reg_file", "u_reg_file", 0x469990),
    ("u_core_reset", "u_core_reset", 0xff7f7f),
    ("clock", "clock tree and inferred gates", 0x000000),
    ("tree", "scan-enable and reset trees", 0xffe119),
    ("repair", "repair buffers", 0xf2c89b),
    ("hold", "hold buffers", 0x800000),
    ("port", "port buffers and scan-out gates", 0x000075),
    ("antenna", "antenna diodes", 0xb5e61d),
    ("untraced", "logic not traced to a unit", 0xa0a0a0),
]
units = [key for key, _, _ in classes[:14]]
flow_patterns = [
    ("clock", re.compile(r"clkbuf_|clockgate\$")),
    ("tree", re.compile(r"tree_(scan_en|scan_en_mem|rst_n|apb_rst_n)_\d+$")),
    ("repair", re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+$")),
    ("hold", re.compile(r"hold\d+$")),
    ("port", re.compile(r"(input|output)\d+$|scan_out_gate_\d+$")),
    ("antenna", re.compile(r"ANTENNA_")),
]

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

# placed instances
component_text = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
cells = {}
for inst, master, x, y, orient in placed.findall(component_text):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if master not in sizes:
        raise RuntimeError(f"picture: {inst} is a {master}, which no LEF read here defines")
    cells[inst.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)
if not cells:
    raise RuntimeError(f"picture: no placed cells in {def_file}")


def unit_of(inst):
    head = inst.split(".")
    if head[0] not in units:
        return None
    if head[0] == "u_eigen_solver" and len(head) > 1 and head[1].startswith("g_lane["):
        return "lane" + head[1][7:-1]
    return head[0]


label = {}
flow_class = {}
for inst in cells:
    unit = unit_of(inst)
    if unit:
        label[inst] = unit
        continue
    for key, pattern in flow_patterns:
        if pattern.match(inst):
            flow_class[inst] = key
            break

# driver and sinks of every signal net
net_text = text[text.index("\nNETS"):text.index("END NETS")]
skip_pins = {"CLK", "GATE", "GCLK", "SCE", "SCD", "RESET_B"}
max_sinks = 24
neighbours = {inst: [] for inst in cells}
for entry in net_text.split("\n    - ")[1:]:
    head = entry.split("+", 1)[0]
    if "USE CLOCK" in entry[:len(head) + 40]:
        continue
    driver = None
    sinks = []
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        inst = inst.replace("\\", "")
        if inst == "PIN" or inst not in cells or pin in skip_pins:
            continue
        if pin in outputs[cells[inst][0]]:
            driver = inst
        else:
            sinks.append(inst)
    if driver is None or not sinks or len(sinks) > max_sinks:
        continue
    for sink in sinks:
        neighbours[driver].append(sink)
        neighbours[sink].append(driver)

# Synthesis names its gates by number only, so every unnamed cell takes the
# unit held by most of its traced neighbours, growing out from the named
# registers one logic level a pass. Buffers are traced too, to carry the unit
# across them, but keep their own colour.
no_trace = {inst for inst, key in flow_class.items() if key in ("clock", "tree", "antenna")}
pending = [inst for inst in cells if inst not in label and inst not in no_trace]
while pending:
    found = {}
    for inst in pending:
        votes = Counter(label[other] for other in neighbours[inst] if other in label)
        if votes:
            found[inst] = max(sorted(votes), key=votes.get)
    if not found:
        break
    label.update(found)
    pending = [inst for inst in pending if inst not in found]

# cell counts per class
class_of = {}
for inst, (master, _, _, _) in cells.items():
    if master.startswith("RM_IHPSG13"):
        continue
    class_of[inst] = flow_class.get(inst) or label.get(inst) or "untraced"
counts = Counter(class_of.values())
for key, name, _ in classes:
    print(f"picture: {name:40s} {counts[key]:7d}")

# picture layout, die on the left and legend on the right
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layer_of = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(classes)}
macro_layer = layout.layer(200, 0)
patch_layer = layout.layer(201, 0)
arrow_layer = layout.layer(202, 0)
label_layer = layout.layer(203, 0)
die_layer = layout.layer(204, 0)

for inst, (master, x, y, orient) in cells.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if inst in class_of:
        top.shapes(layer_of[class_of[inst]]).insert(box)
    else:
        top.shapes(macro_layer).insert(box)
top.shapes(die_layer).insert(pya.DBox(*die))

font = pya.TextGenerator.default_generator()
advance = 0.6 / 0.7


def write(words, x, y, size, patch=False):
    region = font.text(words, layout.dbu, size / 0.7).moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu)))
    top.shapes(label_layer).insert(region)
    if patch:
        top.shapes(patch_layer).insert(region.bbox().enlarged(round(size * 0.35 / layout.dbu)))


def write_centred(words, x, y, size, patch=False):
    write(words, x - len(words) * size * advance / 2, y - size / 2, size, patch)


def label_box(words, x, y, size):
    half = pya.DVector(len(words) * size * advance / 2 + size * 0.35, size * 0.85)
    return pya.DBox(pya.DPoint(x, y) - half, pya.DPoint(x, y) + half)


# SRAM names, centred on each macro
for inst, (master, x, y, orient) in cells.items():
    if master.startswith("RM_IHPSG13"):
        width, height = sizes[master]
        write_centred(inst.rsplit(".u_macro", 1)[0], x + width / 2, y + height / 2, 18.0)

# unit names at the median of their cells
points = {}
for inst, key in class_of.items():
    if key in units:
        master, x, y, _ = cells[inst]
        points.setdefault(key, []).append((x + sizes[master][0] / 2, y + sizes[master][1] / 2))


def median(spots):
    xs = sorted(x for x, _ in spots)
    ys = sorted(y for _, y in spots)
    return xs[len(xs) // 2], ys[len(ys) // 2]


# A unit placed in two pieces (the bypass corridors) has its median in one
# piece or in the gap between them, so such a unit is split in two and both
# pieces are named.
def clusters(spots):
    centres = [min(spots, key=lambda p: p[1]), max(spots, key=lambda p: p[1])]
    for _ in range(10):
        groups = [[], []]
        for u, v in spots:
            groups[min((0, 1), key=lambda k: (u - centres[k][0]) ** 2 + (v - centres[k][1]) ** 2)].append((u, v))
        centres = [median(group) for group in groups]
    spread = max(sum(abs(u - x) + abs(v - y) for u, v in group) / len(group)
                 for group, (x, y) in zip(groups, centres))
    apart = abs(centres[0][0] - centres[1][0]) + abs(centres[0][1] - centres[1][1])
    return centres if apart > 10 * spread else [median(spots)]


tag_size = 22.0
tags = {}
taken = []
order = sorted((key for key in points if len(points[key]) >= 100), key=lambda key: -len(points[key]))
for key in order:
    name = "lane " + key[4:] if key.startswith("lane") else key[2:]
    for x, y in clusters(points[key]):
        for shift in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            box = label_box(name, x, y + shift * 2.1 * tag_size, tag_size)
            inside = box.moved(pya.DVector(max(0.0, die[0] + 4 - box.left) + min(0.0, die[2] - 4 - box.right), 0))
            if not any(inside.overlaps(other) for other in taken):
                break
        taken.append(inside)
        tags.setdefault(key, inside)
        write_centred(name, inside.center().x, inside.center().y, tag_size, patch=True)


def rim(box, toward):
    centre = box.center()
    step = toward - centre
    reach = min(box.width() / 2 / abs(step.x) if step.x else 1e9, box.height() / 2 / abs(step.y) if step.y else 1e9)
    return centre + step * min(reach, 1.0)


def arrow(start, end, width=5.0, head=22.0):
    a, b = rim(tags[start], tags[end].center()), rim(tags[end], tags[start].center())
    along = b - a
    length = along.length()
    if length < 2 * head:
        return
    unit = along * (1.0 / length)
    side = pya.DVector(-unit.y, unit.x)
    neck = b - unit * head
    shaft = pya.DPath([a, neck], width)
    tip = pya.DPolygon([b, neck + side * (head * 0.5), neck - side * (head * 0.5)])
    top.shapes(arrow_layer).insert(shaft)
    top.shapes(arrow_layer).insert(tip)


# data flow, from the hit port to the track port
flow = ["u_hit_ingress", "u_time_walk", "u_hit_convert", "u_frame_store", "u_centroid_div", "u_moment_unit",
        "u_eigen_solver", "u_track_egress"]
for start, end in zip(flow, flow[1:]):
    if start in tags and end in tags:
        arrow(start, end)

# legend
row = 52.0
size = 22.0
entries = [(key, name, counts[key]) for key, name, _ in classes if counts[key] or key in units]
entries.append(("sram", "SRAM macros", len(cells) - len(class_of)))
column = die[2] + 50
for index, (key, name, count) in enumerate(entries):
    y = die[3] - (index + 1) * row
    layer = macro_layer if key == "sram" else layer_of[key]
    top.shapes(layer).insert(pya.DBox(column, y, column + 1.6 * size, y + 1.6 * size))
    write(f"{name} ({count:,})", column + 2.4 * size, y + 0.3 * size, size)
write(f"placed cells of {os.path.basename(def_file)}", column, die[1] + 10, size * 0.8)
longest = max(len(f"{name} ({count:,})") for _, name, count in entries)
legend_width = 50 + 2.4 * size + longest * size * advance + 20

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


for key, _, colour in classes:
    add_layer(layer_of[key], colour)
add_layer(macro_layer, 0x202020, fill=False, width=2)
add_layer(arrow_layer, 0x000000)
add_layer(patch_layer, 0xffffff)
add_layer(label_layer, 0x000000)
add_layer(die_layer, 0x000000, fill=False)

margin = 15.0
frame = pya.DBox(die[0] - margin, die[1] - margin, die[2] + legend_width, die[3] + margin)
width = int(globals().get("out_width", 1400))
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out_file, width, height, 0, 2, 0, frame, False)
print(f"picture: wrote {out_file} ({width} x {height})")
