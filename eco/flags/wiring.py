"""Cuts and splices of the metal-only change, on the DEF's net wiring.

usage: wiring.py cut LEF EDITS IN.def OUT.def REPORT
       wiring.py splice LEF EDITS CUT_REPORT CUT.def ROUTED.def OUT.def REPORT

cut: for every pin that left a start net, the wiring that led only to it
is removed, back to the first junction, another pin or a shape on a held
mask (Via4 and up), which stays as a dead end. splice: the branches and new
nets routed in the scratch session are added to the cut layout, each branch
to the net it extends. Every other line of the DEF is copied as it is.
"""
import re
import sys

HELD = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}
BRANCH_PREFIX = "flags_branch_"
WIRE_HALF = 100
VIA_HALF = 145


def fail(text):
    sys.exit(f"ERROR {text}")


def read_edits(path):
    cuts, joins, new = [], [], []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "cut" and len(words) == 4:
            cuts.append((words[1], words[2], words[3]))
        elif words[0] == "join" and len(words) == 4:
            joins.append((words[1], words[2], words[3]))
        elif words[0] == "new" and len(words) == 2:
            new.append(words[1])
        elif words[0] == "rejoin" and len(words) == 4:
            joins.append((words[1], words[2], words[3]))
        else:
            fail(f"{path}: cannot read '{line.strip()}'")
    return cuts, joins, new


def read_lef_pins(path):
    """Metal1 rectangles and direction of every pin, and the cell sizes."""
    pins, sizes, outputs = {}, {}, set()
    master = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master, pin = words[1], None
        elif master is None:
            continue
        elif words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs.add((master, pin))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and layer == "Metal1":
            pins.setdefault((master, pin), []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins, sizes, outputs


def place(rect, origin, orient, size, dbu):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        fail(f"orientation {orient} is not handled")
    return (origin[0] + round(box[0] * dbu), origin[1] + round(box[1] * dbu),
            origin[0] + round(box[2] * dbu), origin[1] + round(box[3] * dbu))


class Net:
    def __init__(self, lines):
        self.header = []
        self.routing = []
        for line in lines:
            text = line.strip()
            if text.startswith("+ ROUTED") or text.startswith("NEW "):
                self.routing.append(text)
            elif self.routing:
                fail(f"unexpected line after the wiring: {text}")
            else:
                self.header.append(line.rstrip("\n"))
        self.name = self.header[0].split()[1]

    def text(self):
        header = list(self.header)
        if header[-1].rstrip().endswith(";"):
            header[-1] = header[-1].rstrip()[:-1].rstrip()
        body = [re.sub(r"\s*;\s*$", "", line) for line in self.routing]
        lines = header
        for index, line in enumerate(body):
            element = re.sub(r"^(\+ ROUTED|NEW) ", "", line)
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
        lines[-1] = lines[-1].rstrip() + " ;"
        return "\n".join(lines) + "\n"


def parse_element(text):
    """(layer, points, via) of one wiring element; a RECT patch has no via."""
    element = re.sub(r"^(\+ ROUTED|NEW) ", "", re.sub(r"\s*;\s*$", "", text))
    words = element.split()
    layer = words[0]
    points = []
    last = None
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element.split(" RECT ")[0]):
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        last = (x, y)
        points.append(last)
    via = None
    tail = element.split(")")[-1].split()
    if " RECT " not in element and tail:
        via = tail[0]
    return layer, points, via


def via_layers(name):
    for prefix in sorted(VIA_LAYERS, key=len, reverse=True):
        if name.startswith(prefix) and (len(name) == len(prefix) or not name[len(prefix)].isdigit()):
            return prefix, VIA_LAYERS[prefix]
    fail(f"unknown via {name}")


def on_segment(point, start, end):
    x, y = point
    return (min(start[0], end[0]) <= x <= max(start[0], end[0])
            and min(start[1], end[1]) <= y <= max(start[1], end[1])
            and (start[0] == end[0] or start[1] == end[1]))


class Element:
    def __init__(self, text):
        self.text = text
        self.layer, self.points, self.via = parse_element(text)
        self.rect = " RECT " in text
        if self.via:
            self.cut, self.layers = via_layers(self.via)
        else:
            self.cut, self.layers = None, (self.layer,)
        self.held = (self.cut or self.layer) in HELD

    def touches(self, layer, point):
        if layer not in self.layers:
            return False
        if len(self.points) == 2:
            return on_segment(point, self.points[0], self.points[1])
        return point in self.points

    def meets(self, other):
        for layer in self.layers:
            for point in other.points:
                if other.touches(layer, point) and self.touches(layer, point):
                    return True
            for point in self.points:
                if other.touches(layer, point) and self.touches(layer, point):
                    return True
        return False

    def in_box(self, box):
        if "Metal1" not in self.layers:
            return False
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in self.points)

    def footprint(self):
        """The element's extent, from its centre line or anchor."""
        if self.rect:
            x, y = self.points[0]
            dx1, dy1, dx2, dy2 = (int(value) for value in re.search(
                r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", self.text).groups())
            return (x + dx1, y + dy1, x + dx2, y + dy2)
        half = VIA_HALF if self.via else WIRE_HALF
        xs = [x for x, _ in self.points]
        ys = [y for _, y in self.points]
        return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)

    def over(self, box):
        """On the pin, or on Metal2 right above it, where it would keep the
        pin's new net out."""
        if not set(self.layers) & {"Metal1", "Metal2"}:
            return False
        x1, y1, x2, y2 = self.footprint()
        return x1 <= box[2] and x2 >= box[0] and y1 <= box[3] and y2 >= box[1]


def contacts(element, neighbours):
    """The sides by which the neighbours meet an element: a layer for a via,
    a point for a wire."""
    sides = set()
    for other in neighbours:
        for layer in element.layers:
            for point in element.points + other.points:
                if element.touches(layer, point) and other.touches(layer, point):
                    sides.add(layer if element.via else point)
    return sides


def read_def(path):
    head, nets, tail = [], {}, []
    order = []
    section = "head"
    current = []
    for line in open(path):
        text = line.strip()
        if section == "head":
            head.append(line)
            if text.startswith("NETS "):
                section = "nets"
        elif section == "nets":
            if text.startswith("END NETS"):
                if current:
                    net = Net(current)
                    nets[net.name] = net
                    order.append(net.name)
                section = "tail"
                tail.append(line)
            elif text.startswith("- "):
                if current:
                    net = Net(current)
                    nets[net.name] = net
                    order.append(net.name)
                current = [line]
            else:
                current.append(line)
        else:
            tail.append(line)
    return head, nets, order, tail


def write_def(path, head, nets, order, tail):
    with open(path, "w") as out:
        for line in head:
            if line.strip().startswith("NETS "):
                line = f"NETS {len(order)} ;\n"
            out.write(line)
        for name in order:
            out.write(nets[name].text())
        out.writelines(tail)


def components(head):
    found = {}
    for line in head:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            found[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    return found


def pins_of(net):
    return re.findall(r"\( (\S+) (\S+) \)", " ".join(net.header))


def cut(lef, edits, def_in, def_out, report):
    cuts, joins, new = read_edits(edits)
    head, nets, order, tail = read_def(def_in)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(head)).group(1))
    cells = components(head)
    pin_rects, sizes, outputs = read_lef_pins(lef)

    def boxes_of(inst, pin):
        master, origin, orient = cells[inst]
        return [place(rect, origin, orient, sizes[master], dbu) for rect in pin_rects.get((master, pin), [])]

    cut_pins = {}
    for net_name, inst, pin in cuts:
        if net_name not in nets:
            fail(f"net {net_name} is not in {def_in}")
        if (inst, pin) in pins_of(nets[net_name]):
            fail(f"{inst} {pin} is still on {net_name}")
        cut_pins.setdefault(net_name, []).append((inst, pin))
    lines = []
    for net_name, gone_pins in cut_pins.items():
        net = nets[net_name]
        elements = [Element(text) for text in net.routing]
        if not elements:
            fail(f"{net_name} has no wiring to cut")
        keep = [True] * len(elements)
        removed = []

        # every shape on a cut pin or on Metal2 right above it goes
        for inst, pin in gone_pins:
            boxes = boxes_of(inst, pin)
            hits = [index for index, element in enumerate(elements) if any(element.over(box) for box in boxes)]
            if not hits:
                fail(f"no wiring of {net_name} reaches {inst} {pin}")
            for index in hits:
                if elements[index].held:
                    fail(f"{net_name} reaches {inst} {pin} on a held mask")
                if keep[index]:
                    keep[index] = False
                    removed.append(elements[index])

        # what stays joined to the driver stays, and a pin cut off from it
        # is joined again by the router
        remaining = [(inst, pin) for inst, pin in pins_of(net) if inst in cells]
        pin_boxes = {key: boxes_of(*key) for key in remaining}
        drivers = [key for key in remaining if (cells[key[0]][0], key[1]) in outputs] or remaining[:1]
        if not drivers:
            fail(f"{net_name} has no pin left")
        links = {index: set() for index in range(len(elements)) if keep[index] and not elements[index].rect}
        for index in links:
            for other in links:
                if other > index and elements[index].meets(elements[other]):
                    links[index].add(other)
                    links[other].add(index)
        touching = {key: {index for index in links if any(elements[index].in_box(box) for box in pin_boxes[key])}
                    for key in remaining}
        reached = set()
        frontier = set()
        for key in drivers:
            frontier |= touching[key]
        while frontier:
            index = frontier.pop()
            if index in reached:
                continue
            reached.add(index)
            frontier |= links[index] - reached
        joined_pins = {key for key in remaining if touching[key] & reached}
        for index in links:
            if index not in reached:
                if elements[index].held:
                    fail(f"the cut of {net_name} leaves a shape on a held mask without its driver")
                keep[index] = False
                removed.append(elements[index])
        for key in remaining:
            if key not in joined_pins and key not in drivers:
                lines.append(f"rejoin {net_name} {key[0]} {key[1]}")

        # a tie or driver left without a load keeps no wire
        if set(remaining) <= set(drivers):
            for index in links:
                if keep[index] and not elements[index].held:
                    keep[index] = False
                    removed.append(elements[index])

        # dangling wire that leads to no pin goes, back to a junction; a held
        # shape stays as a dead end
        def reaches_pin(index):
            return any(index in touching[key] for key in joined_pins)

        changed = True
        while changed:
            changed = False
            for index in list(links):
                if not keep[index] or elements[index].held or reaches_pin(index):
                    continue
                neighbours = [elements[other] for other in links[index] if keep[other]]
                if len(contacts(elements[index], neighbours)) <= 1:
                    keep[index] = False
                    removed.append(elements[index])
                    changed = True

        # patches whose anchor lost its wire go with it
        for index, element in enumerate(elements):
            if element.rect and keep[index]:
                anchor = element.points[0]
                if not any(keep[other] and not elements[other].rect and elements[other].touches(element.layer, anchor)
                           for other in range(len(elements))):
                    keep[index] = False
                    removed.append(element)

        # a held via left as a dead end keeps a patch of minimum area below it
        patches = []
        for index, element in enumerate(elements):
            if not (keep[index] and element.held and element.via):
                continue
            lower = element.layers[0]
            if lower in HELD:
                continue
            if not any(keep[other] and other != index and not elements[other].rect
                       and elements[other].touches(lower, element.points[0]) for other in range(len(elements))):
                x, y = element.points[0]
                patches.append(f"NEW {lower} ( {x} {y} ) RECT ( -100 -400 100 400 )")
        net.routing = [element.text for index, element in enumerate(elements) if keep[index]] + patches
        layers = sorted({layer for element in removed for layer in element.layers})
        lines.append(f"cut {net_name} at {' '.join('/'.join(key) for key in gone_pins)}: {len(removed)} of"
                     f" {len(elements)} elements removed on {','.join(layers)}"
                     + (f", {len(patches)} dead end patched" if patches else ""))

        # no wiring that stays may still reach a pin that left the net
        for inst, pin in gone_pins:
            for text in net.routing:
                if any(Element(text).in_box(box) for box in boxes_of(inst, pin)):
                    fail(f"{net_name} still reaches {inst} {pin}: {text}")
    write_def(def_out, head, nets, order, tail)
    open(report, "w").write("\n".join(lines) + "\n")


def covered(old, new_elements):
    """Whether the routed wiring still holds an old element: a via at the
    same place, a wire within wires on its layer, a patch within any."""
    same_layer = [element for element in new_elements if not element.rect and element.layers == old.layers]
    if old.via:
        return any(element.via == old.via and element.points == old.points for element in same_layer)
    if old.rect:
        x1, y1, x2, y2 = old.footprint()
        return any(element.footprint()[0] <= x1 and element.footprint()[1] <= y1 and element.footprint()[2] >= x2
                   and element.footprint()[3] >= y2 for element in new_elements if old.layer in element.layers)
    start, end = old.points[0], old.points[-1]
    if start == end:
        return any(element.touches(old.layer, start) for element in same_layer)
    axis = 0 if start[1] == end[1] else 1
    low, high = sorted((start[axis], end[axis]))
    spans = sorted((min(element.points[0][axis], element.points[-1][axis]),
                    max(element.points[0][axis], element.points[-1][axis]))
                   for element in same_layer if len(element.points) == 2
                   and element.points[0][1 - axis] == start[1 - axis] == element.points[-1][1 - axis])
    reach = low
    for span_low, span_high in spans:
        if span_low > reach:
            break
        reach = max(reach, span_high)
    return reach >= high


def connected(net, cells, pin_boxes_of, outputs):
    """Pins of the net that its wiring does not join to the driver."""
    pins = [key for key in pins_of(net) if key[0] in cells]
    elements = [Element(text) for text in net.routing if " RECT " not in text]
    links = {index: set() for index in range(len(elements))}
    for index in links:
        for other in range(index + 1, len(elements)):
            if elements[index].meets(elements[other]):
                links[index].add(other)
                links[other].add(index)
    touching = {key: {index for index, element in enumerate(elements)
                      if any(element.in_box(box) for box in pin_boxes_of(*key))} for key in pins}
    drivers = [key for key in pins if (cells[key[0]][0], key[1]) in outputs] or pins[:1]
    reached, frontier = set(), set()
    for key in drivers:
        frontier |= touching[key]
    while frontier:
        index = frontier.pop()
        if index not in reached:
            reached.add(index)
            frontier |= links[index] - reached
    return [key for key in pins if key not in drivers and not touching[key] & reached]


def splice(lef, edits, cut_report, def_cut, def_routed, def_out, report):
    cuts, joins, new = read_edits(edits)
    joins += [tuple(line.split()[1:4]) for line in open(cut_report) if line.startswith("rejoin ")]
    head, nets, order, tail = read_def(def_cut)
    _, routed, _, _ = read_def(def_routed)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(head)).group(1))
    cells = components(head)
    pin_rects, sizes, outputs = read_lef_pins(lef)

    def pin_boxes_of(inst, pin):
        master, origin, orient = cells[inst]
        return [place(rect, origin, orient, sizes[master], dbu) for rect in pin_rects.get((master, pin), [])]

    lines = []
    changed = set()
    for name, source in routed.items():
        if not source.routing:
            continue
        if name.startswith(BRANCH_PREFIX):
            target = name[len(BRANCH_PREFIX):]
            if target not in nets:
                fail(f"the branch {name} extends no net")
            nets[target].routing += source.routing
            lines.append(f"branch {target}: {len(source.routing)} elements added at its pin")
            changed.add(target)
        elif name in new:
            if nets[name].routing:
                fail(f"the new net {name} already has wiring")
            nets[name].routing = list(source.routing)
            lines.append(f"new {name}: {len(source.routing)} elements")
            changed.add(name)
        else:
            # A start net routed with its wiring loaded takes the router's
            # wiring, which must hold every old shape but small moves that
            # are listed.
            old = [Element(text) for text in nets[name].routing]
            fresh = [Element(text) for text in source.routing]
            moved = [element.text for element in old if not covered(element, fresh)]
            for text in moved:
                lines.append(f"moved {name}: {text}")
            added = [element for element in fresh if not covered(element, old)]
            nets[name].routing = list(source.routing)
            lines.append(f"branch {name}: {len(added)} elements added, {len(old) - len(moved)} of {len(old)} kept")
            changed.add(name)
    for name in new:
        if name not in changed:
            fail(f"the new net {name} was not routed")
    for name in {net for net, _, _ in joins if net not in new}:
        if name not in changed:
            fail(f"the start net {name} gained a pin but no branch was routed")
    for name in sorted(changed | {net for net, _, _ in cuts}):
        open_pins = connected(nets[name], cells, pin_boxes_of, outputs)
        if open_pins:
            fail(f"{name} leaves {' '.join('/'.join(key) for key in open_pins)} unjoined")
    lines.append(f"checked: {len(changed | {net for net, _, _ in cuts})} changed nets join every pin to the driver")
    write_def(def_out, head, nets, order, tail)
    open(report, "w").write("\n".join(lines) + "\n")


def main():
    try:
        if len(sys.argv) == 7 and sys.argv[1] == "cut":
            cut(*sys.argv[2:])
        elif len(sys.argv) == 9 and sys.argv[1] == "splice":
            splice(*sys.argv[2:])
        else:
            sys.exit(__doc__)
    except OSError as error:
        print(f"ERROR cannot read {error.filename}: {error.strerror}")
        sys.exit(2)


if __name__ == "__main__":
    main()
