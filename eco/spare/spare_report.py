# python3 eco/spare/spare_report.py LAYOUT.def GROUPS.txt REPORT.txt
import math
import os
import re
import sys
from collections import Counter

from layout_units import LEF_FILES, PLATFORM, Layout, LayoutError
from plan import CONTENTS, SHORT

# standard-cell area of release 1.1's final layout, um2
BASE_AREA = 666607.0
POOL_SHARE = (1.0, 3.0)
CRITICAL_BOUND = 125.0
LOGIC_BOUND = 250.0
CRITICAL_UNITS = ("u_moment_unit", "u_eigen_solver")
CHANNELS = ("channel_a", "channel_b", "table_strip")
LOGIC_KINDS = ("full", "critical", "channel")
KINDS = ("full", "critical", "channel", "repeater")
TIE_FANOUT = 8
DENSITY_BOX = 100.0
# repeater groups this far below the memory column belong to the west-east run
SOUTH_BAND = 50.0

GROUP = r"spare_(full|critical|channel|repeater)(\d{2,})"
CELL_NAME = re.compile(GROUP + r"_([a-z]+)(\d+)_(\d+)$")
TIE_NAME = re.compile(GROUP + r"_tie(lo|hi)_(\d+)$")
TREE_BUFFER = re.compile(r"tree_(\w+?)_spare_\d+$")
TIE_PIN = {"lo": "L_LO", "hi": "L_HI"}


class BadInput(Exception):
    pass


def input_pins():
    found = {}
    macro = pin = None
    for line in open(os.path.join(PLATFORM, "lef", LEF_FILES[0])):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            found[macro] = []
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
            found[macro].append(pin)
    return found


def orientations(def_file, names):
    found = {}
    placed = re.compile(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) (\S+)", re.M)
    text = open(def_file).read()
    start = text.find("\nCOMPONENTS ")
    for inst, orient in placed.findall(text, start, text.find("\nEND COMPONENTS", start)):
        inst = inst.replace("\\", "")
        if inst in names:
            found[inst] = orient
    return found


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def rank(values, share):
    return values[max(0, math.ceil(share * len(values)) - 1)]


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_groups(layout):
    groups = {}
    for inst, (master, x, y, width, height) in layout.cells.items():
        if layout.flow_class(inst) != "spare":
            continue
        cell = CELL_NAME.match(inst)
        tie = TIE_NAME.match(inst)
        if not cell and not tie:
            raise BadInput(f"{inst} ({master}) is named as no spare cell or tie")
        kind, number = (cell or tie).group(1), (cell or tie).group(2)
        group = groups.setdefault(f"spare_{kind}{number}", {"kind": kind, "cells": [], "ties": []})
        if tie:
            if master != f"sg13g2_tie{tie.group(3)}":
                raise BadInput(f"tie {inst} is a {master}")
            group["ties"].append((inst, tie.group(3)))
            continue
        base = master[len("sg13g2_"):].rsplit("_", 1)
        if not master.startswith("sg13g2_") or len(base) != 2 or SHORT.get(base[0]) != cell.group(3) \
                or base[1] != cell.group(4):
            raise BadInput(f"{inst} is a {master}, which its name does not give")
        group["cells"].append(inst)
    if not groups:
        raise BadInput("no spare cell in the layout")
    for name, group in sorted(groups.items()):
        if not group["cells"]:
            raise BadInput(f"{name} holds tie cells only")
        if not group["ties"]:
            raise BadInput(f"{name} has no tie cell")
        centres = [layout.centre(inst) for inst in group["cells"]]
        group["place"] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    return groups


def main(def_file, groups_file, report_file):
    layout = Layout(def_file)
    groups = read_groups(layout)
    units = layout.trace_units()
    inputs = input_pins()
    lines = [f"spare cells of {def_file}, written by eco/spare/spare_report.py", ""]
    failures = []

    def say(text=""):
        lines.append(text)

    # memory column and core
    column = [min(x for _, x, _, _, _ in layout.macros.values()), min(y for _, _, y, _, _ in layout.macros.values()),
              max(x + w for _, x, _, w, _ in layout.macros.values()), max(y + h for _, _, y, _, h in layout.macros.values())]
    core = [min(c[1] for c in layout.cells.values()), min(c[2] for c in layout.cells.values()),
            max(c[1] + c[3] for c in layout.cells.values()), max(c[2] + c[4] for c in layout.cells.values())]
    for name in CHANNELS + ("bypass_first", "bypass_second"):
        if name not in layout.fences:
            raise BadInput(f"no fence {name} in the layout")

    def region(point):
        for name, (x0, y0, x1, y1) in layout.fences.items():
            if x0 <= point[0] < x1 and y0 <= point[1] < y1:
                return name
        if point[0] < column[0]:
            return "west"
        if point[0] >= column[2]:
            return "east"
        return "south" if point[1] < column[1] else "column"

    # pins of the spare cells and what drives each net
    spare_insts = {inst for group in groups.values() for inst in group["cells"] + [tie for tie, _ in group["ties"]]}
    net_of = {}
    loads = {}
    driver_of = {}
    buffer_input = {}
    for net, _, pins in layout.nets:
        for inst, pin in pins:
            if inst not in layout.cells:
                continue
            master = layout.cells[inst][0]
            if pin in layout.outputs[master]:
                driver_of[net] = inst
            elif pin == "A" and master.startswith("sg13g2_buf_"):
                buffer_input[inst] = net
            if inst in spare_insts:
                net_of[(inst, pin)] = net
                loads[net] = len(pins) - 1

    # Repair can put buffers between a tree and its new loads, so a flop's
    # reset and scan enable are followed back through buffers to the tree.
    def tree_of(net):
        driver = driver_of.get(net, "")
        for _ in range(8):
            if driver.startswith("tree_") or driver not in buffer_input:
                break
            driver = driver_of.get(buffer_input[driver], "")
        return driver

    # contents, ties and hook-up of every group
    used = set()
    for name, group in sorted(groups.items()):
        kind = group["kind"]
        planned = Counter()
        tie_side = {}
        for master, count, tie in CONTENTS[kind]:
            planned[master] += count
            tie_side[master] = tie
        found = Counter(layout.cells[inst][0] for inst in group["cells"])
        if found != planned:
            change = ", ".join(f"{found[master] - planned[master]:+d} {master}"
                               for master in sorted(set(found) | set(planned)) if found[master] != planned[master])
            failures.append(f"{name} differs from a {kind} group by {change}")
        nets = {"lo": set(), "hi": set()}
        group["nets"] = []
        for tie, side in sorted(group["ties"]):
            net = net_of.get((tie, TIE_PIN[side]))
            if net is None:
                raise BadInput(f"tie {tie} drives no net")
            nets[side].add(net)
            group["nets"].append((tie, side, net, loads[net]))
            if loads[net] > TIE_FANOUT:
                failures.append(f"{net} has {loads[net]} loads, over the fanout limit of {TIE_FANOUT}")
        # a cell that a metal-only change has taken drives a net or reads one
        # that is no tie of its group
        for inst in group["cells"]:
            master = layout.cells[inst][0]
            reads = [net_of.get((inst, pin)) for pin in inputs[master]
                     if not (tie_side.get(master) == "flop" and pin in ("RESET_B", "SCE"))]
            if any(net_of.get((inst, pin)) for pin in layout.outputs[master]) \
                    or any(net is not None and net not in nets["lo"] | nets["hi"] for net in reads):
                used.add(inst)
        for inst in group["cells"]:
            master = layout.cells[inst][0]
            if inst in used:
                continue
            for pin in inputs[master]:
                net = net_of.get((inst, pin))
                if net is None:
                    failures.append(f"{inst}/{pin} is on no net")
                elif tie_side.get(master) == "flop" and pin == "RESET_B":
                    if not tree_of(net).startswith("tree_rst_n_"):
                        failures.append(f"{inst}/RESET_B is on {net}, which the core reset tree does not drive")
                elif tie_side.get(master) == "flop" and pin == "SCE":
                    if not tree_of(net).startswith("tree_scan_en_"):
                        failures.append(f"{inst}/SCE is on {net}, which the scan-enable tree does not drive")
                else:
                    side = "hi" if tie_side.get(master) == "hi" else "lo"
                    if net not in nets[side]:
                        failures.append(f"{inst}/{pin} is on {net}, not on a tie-{side} net of {name}")

    # groups list
    orient = orientations(def_file, spare_insts)
    if len(orient) != len(spare_insts):
        raise BadInput(f"no orientation read for {len(spare_insts) - len(orient)} spare cells")
    with open(groups_file, "w") as out:
        out.write(f"# spare-cell groups of {def_file}, generated by eco/spare/spare_report.py\n")
        for name, group in sorted(groups.items()):
            x, y = group["place"]
            out.write(f"\ngroup {name} {group['kind']} {x:.2f} {y:.2f} {region(group['place'])}\n")
            for inst in sorted(group["cells"]) + sorted(tie for tie, _ in group["ties"]):
                master, cell_x, cell_y, _, _ = layout.cells[inst]
                out.write(f"  cell {inst} {master} {cell_x:.2f} {cell_y:.2f} {orient[inst]}"
                          f"{' used' if inst in used else ''}\n")
            for tie, side, net, count in group["nets"]:
                out.write(f"  tie {net} {side} {tie} loads {count} free {TIE_FANOUT - count}\n")

    # pool
    by_master = Counter()
    area_of = Counter()
    for inst in spare_insts:
        master, _, _, width, height = layout.cells[inst]
        by_master[master] += 1
        area_of[master] += width * height
    total = sum(area_of.values())
    say("Pool by type")
    say(f"  {'master':24s} {'cells':>6s} {'area um2':>10s}")
    for master in sorted(by_master):
        say(f"  {master:24s} {by_master[master]:6d} {area_of[master]:10,.1f}")
    say(f"  {'total':24s} {len(spare_insts):6d} {total:10,.1f}")
    say()
    if used:
        say(f"Used by metal-only changes: {len(used)} cells, marked 'used' in the groups list")
        for master, count in sorted(Counter(layout.cells[inst][0] for inst in used).items()):
            say(f"  {master:24s} {count:6d}")
        left = Counter(layout.cells[inst][0] for group in groups.values() for inst in group["cells"] if inst not in used)
        say(f"Left in the pool: {sum(left.values())} cells, {left['sg13g2_sdfrbpq_1']} of them flip-flops")
        say()

    say("Pool by kind and region of the group's place (tie cells included)")
    say(f"  {'kind':9s} {'region':12s} {'groups':>6s} {'cells':>6s} {'area um2':>10s}")
    table = {}
    for name, group in groups.items():
        key = (group["kind"], region(group["place"]))
        members = group["cells"] + [tie for tie, _ in group["ties"]]
        entry = table.setdefault(key, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += len(members)
        entry[2] += sum(layout.cells[inst][3] * layout.cells[inst][4] for inst in members)
    for key in sorted(table, key=lambda key: (KINDS.index(key[0]), key[1])):
        count, cells, area = table[key]
        say(f"  {key[0]:9s} {key[1]:12s} {count:6d} {cells:6d} {area:10,.1f}")
    say(f"  {'total':9s} {'':12s} {len(groups):6d} {len(spare_insts):6d} {total:10,.1f}")
    share = 100.0 * total / BASE_AREA
    say()
    say(f"The pool is {share:.2f}% of release 1.1's standard-cell area ({BASE_AREA:,.0f} um2).")
    verdict = "PASS" if POOL_SHARE[0] <= share <= POOL_SHARE[1] else "FAIL"
    say(f"{verdict} pool size: {share:.2f}%, {POOL_SHARE[0]:.1f}% to {POOL_SHARE[1]:.1f}% asked")
    if verdict == "FAIL":
        failures.append(f"pool {share:.2f}% of release 1.1's standard-cell area")
    say()

    # reach
    logic_groups = [(name, group["place"]) for name, group in sorted(groups.items()) if group["kind"] in LOGIC_KINDS]
    if not logic_groups:
        raise BadInput("no full, critical or channel group")
    classes = {"critical": [], "other logic": [], "channel_a": [], "channel_b": [], "table_strip": []}
    for inst in layout.cells:
        if not layout.is_logic(inst):
            continue
        fence = layout.fence_of(inst)
        if fence in CHANNELS:
            classes[fence].append(inst)
        elif units.get(inst) in CRITICAL_UNITS:
            classes["critical"].append(inst)
        else:
            classes["other logic"].append(inst)
    bounds = {"critical": CRITICAL_BOUND, "other logic": LOGIC_BOUND}
    say("Reach: Manhattan distance in um from each logic cell's centre to the nearest full, critical or "
        "channel group's place")
    say(f"  {'cells':12s} {'bound':>10s} {'count':>6s} {'median':>7s} {'p95':>7s} {'max':>7s} {'over':>5s}")
    worst_lines = []
    verdicts = []
    for key, members in classes.items():
        bound = bounds.get(key, LOGIC_BOUND)
        if not members:
            if key in bounds:
                raise BadInput(f"no {key} cells in the layout")
            say(f"  {key:12s} {'':>10s} {0:6d}")
            continue
        reach = []
        for inst in members:
            centre = layout.centre(inst)
            distance, group = min((manhattan(centre, place), name) for name, place in logic_groups)
            reach.append((distance, inst, group))
        reach.sort()
        values = [distance for distance, _, _ in reach]
        over = sum(1 for value in values if value > bound)
        label = f"{bound:.0f}" if key in bounds else f"{bound:.0f} stated"
        say(f"  {key:12s} {label:>10s} {len(values):6d} {rank(values, 0.5):7.1f} {rank(values, 0.95):7.1f} "
            f"{values[-1]:7.1f} {over:5d}")
        distance, inst, group = reach[-1]
        x, y = layout.centre(inst)
        worst_lines.append(f"  {key:12s} {inst} ({units.get(inst, 'untraced')}) at {x:.1f} {y:.1f}, "
                           f"{distance:.1f} um from {group}")
        if key in bounds:
            verdict = "PASS" if over == 0 else "FAIL"
            verdicts.append(f"{verdict} reach {key}: {over} of {len(values)} cells farther than {bound:.0f} um, "
                            f"worst {distance:.1f} um")
            if over:
                failures.append(f"{over} {key} cells out of reach")
    say("Worst cell of each class")
    lines.extend(worst_lines)
    say("The channel figures are stated against 250 um and not judged.")
    lines.extend(verdicts)
    say()

    # repeaters
    corridor = (min(layout.fences["bypass_first"][0], layout.fences["bypass_second"][0]),
                max(layout.fences["bypass_first"][2], layout.fences["bypass_second"][2]))
    runs = {"west-east": [], "corridor": [], "neither": []}
    say("Repeater groups")
    say(f"  {'group':18s} {'x':>7s} {'y':>7s}  run")
    for name, group in sorted(groups.items()):
        if group["kind"] != "repeater":
            continue
        x, y = group["place"]
        if corridor[0] <= x <= corridor[1]:
            run = "corridor"
        elif column[0] <= x <= column[2] and column[1] - SOUTH_BAND <= y < column[1]:
            run = "west-east"
        else:
            run = "neither"
        runs[run].append((name, x, y))
        say(f"  {name:18s} {x:7.1f} {y:7.1f}  {run}")
    spans = {"west-east": ("west-east channel south of the column", 1, column[0], column[2], "x"),
             "corridor": ("bypass corridor", 2, core[1], core[3], "y")}
    for run, (title, axis, start, end, letter) in spans.items():
        if not runs[run]:
            failures.append(f"no repeater group along the {title}")
            say(f"No repeater group along the {title}.")
            continue
        stops = [("its start", start)] + sorted(((name, place[axis - 1]) for name, *place in runs[run]),
                                                key=lambda stop: stop[1]) + [("its end", end)]
        gap, first, second = max((b[1] - a[1], a[0], b[0]) for a, b in zip(stops, stops[1:]))
        say(f"Largest gap along the {title} ({letter} {start:.1f} to {end:.1f}): {gap:.1f} um, "
            f"between {first} and {second}.")
    say()

    # density
    bins = {}
    for inst, (master, x, y, width, height) in layout.cells.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        key = (int(x // DENSITY_BOX), int(y // DENSITY_BOX))
        bins.setdefault(key, []).append((inst, (x, y, x + width, y + height)))
    say(f"Local density: placed standard-cell area over the free area of a {DENSITY_BOX:.0f} x {DENSITY_BOX:.0f} um "
        "box centred on each group's place,")
    say("the box clipped to the core and less the SRAMs, fill and decap cells not counted")
    say(f"  {'group':18s} {'x':>7s} {'y':>7s} {'area um2':>9s} {'all':>6s} {'no spare':>8s}")
    for name, group in sorted(groups.items()):
        x, y = group["place"]
        half = DENSITY_BOX / 2
        box = (max(x - half, core[0]), max(y - half, core[1]), min(x + half, core[2]), min(y + half, core[3]))
        free = (box[2] - box[0]) * (box[3] - box[1])
        free -= sum(overlap(box, (mx, my, mx + w, my + h)) for _, mx, my, w, h in layout.macros.values())
        used = spare = 0.0
        for i in range(int(box[0] // DENSITY_BOX) - 1, int(box[2] // DENSITY_BOX) + 1):
            for j in range(int(box[1] // DENSITY_BOX) - 1, int(box[3] // DENSITY_BOX) + 1):
                for inst, cell in bins.get((i, j), []):
                    area = overlap(box, cell)
                    used += area
                    if inst in spare_insts:
                        spare += area
        if free <= 0:
            raise BadInput(f"{name} at {x:.1f} {y:.1f} has no free area around it")
        say(f"  {name:18s} {x:7.1f} {y:7.1f} {free:9,.0f} {100 * used / free:5.1f}% {100 * (used - spare) / free:7.1f}%")
    say()

    # tree buffers
    trees = Counter(match.group(1) for match in map(TREE_BUFFER.match, layout.cells) if match)
    say("Tree buffers added for the spare flip-flops")
    for tree in sorted(trees):
        say(f"  tree_{tree}_spare_*  {trees[tree]}")
    say(f"  total {sum(trees.values())}")
    say()

    if failures:
        say("Problems")
        for failure in failures:
            say(f"  {failure}")
        say(f"FAIL spare report: {', '.join(failures[:3])}"
            + (f" and {len(failures) - 3} more" if len(failures) > 3 else ""))
    else:
        say("PASS spare report")
    with open(report_file, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: spare_report.py LAYOUT.def GROUPS.txt REPORT.txt")
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (LayoutError, BadInput, OSError) as error:
        print(f"ERROR spare report: {error}")
        sys.exit(2)
