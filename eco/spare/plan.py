"""Spare-cell groups for a layout: places and contents, one group a line.

python3 eco/spare/plan.py LAYOUT.def PLAN.txt
"""
import math
import sys

from layout_units import Layout, LayoutError

# reach in um, less an allowance for the spread of a legalized group
REACH = {"logic": 250.0, "critical": 125.0}
SPREAD = 5.0
CRITICAL_UNITS = ("u_moment_unit", "u_eigen_solver")
WEST_STRIP_GROUPS = 2
REPEATER_PITCH = 300.0

# group contents: cell, count, where its inputs are tied (lo, hi, or tree
# for a flip-flop, whose reset and scan enable join the trees)
FULL = [("sg13g2_sdfrbpq_1", 4, "flop"), ("sg13g2_mux2_1", 4, "lo"), ("sg13g2_nand2_1", 1, "lo"),
        ("sg13g2_nand2_2", 1, "lo"), ("sg13g2_nor2_1", 1, "lo"), ("sg13g2_nor2_2", 1, "lo"),
        ("sg13g2_a21o_1", 1, "lo"), ("sg13g2_a21o_2", 1, "lo"), ("sg13g2_xnor2_1", 2, "lo"),
        ("sg13g2_inv_1", 1, "hi"), ("sg13g2_inv_2", 1, "hi"), ("sg13g2_buf_2", 2, "hi"),
        ("sg13g2_dlygate4sd3_1", 1, "hi")]
CRITICAL = [("sg13g2_sdfrbpq_1", 1, "flop"), ("sg13g2_mux2_2", 1, "lo"), ("sg13g2_nand2_2", 1, "lo"),
            ("sg13g2_nor2_2", 1, "lo"), ("sg13g2_a21o_2", 1, "lo"), ("sg13g2_xnor2_1", 1, "lo"),
            ("sg13g2_inv_2", 1, "hi"), ("sg13g2_buf_2", 1, "hi"), ("sg13g2_dlygate4sd3_1", 1, "hi")]
CHANNEL = [("sg13g2_sdfrbpq_1", 2, "flop"), ("sg13g2_mux2_1", 2, "lo"), ("sg13g2_nand2_1", 1, "lo"),
           ("sg13g2_nor2_1", 1, "lo"), ("sg13g2_a21o_1", 1, "lo"), ("sg13g2_inv_1", 1, "hi"),
           ("sg13g2_buf_2", 1, "hi"), ("sg13g2_dlygate4sd3_1", 1, "hi")]
REPEATER = [("sg13g2_buf_4", 2, "lo"), ("sg13g2_buf_8", 2, "lo")]
CONTENTS = {"full": FULL, "critical": CRITICAL, "channel": CHANNEL, "repeater": REPEATER}
SHORT = {"sdfrbpq": "flop", "mux2": "mux", "nand2": "nand", "nor2": "nor", "a21o": "ao", "xnor2": "xnor",
         "inv": "inv", "buf": "buf", "dlygate4sd3": "delay"}


def lattice(reach, box):
    """Points whose diamonds of the given reach tile the box: rows one reach
    apart, points two reaches apart in a row, every other row shifted by one."""
    x0, y0, x1, y1 = box
    points = []
    row = 0
    y = y0
    while y < y1 + reach:
        x = x0 + (reach if row % 2 else 0)
        while x < x1 + reach:
            points.append((x, y))
            x += 2 * reach
        y += reach
        row += 1
    return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Room:
    """Free area of the rows in bins of STEP um: fill and decap cells are free,
    the fences and the memories with their halo are not."""
    STEP = 10.0

    def __init__(self, layout, core, column):
        self.used = {}
        for master, x, y, width, height in layout.cells.values():
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            key = (int((x + width / 2) // self.STEP), int((y + height / 2) // self.STEP))
            self.used[key] = self.used.get(key, 0.0) + width * height
        full = self.STEP * self.STEP
        for x0, y0, x1, y1 in list(layout.fences.values()) + [(column[0] - 10.0, column[1] - 10.0, column[2] + 10.0, core[3])]:
            for i in range(int(x0 // self.STEP), int(x1 // self.STEP) + 1):
                for j in range(int(y0 // self.STEP), int(y1 // self.STEP) + 1):
                    self.used[(i, j)] = full

    def free(self, x, y, half):
        total = 0.0
        for i in range(int((x - half) // self.STEP), int((x + half) // self.STEP)):
            for j in range(int((y - half) // self.STEP), int((y + half) // self.STEP)):
                total += max(0.0, self.STEP * self.STEP - self.used.get((i, j), 0.0))
        return total


# A group is legalized into free sites near its place. Where the rows within
# 20 um have room for less than three groups, it spreads farther, and the
# place is taken to reach less.
ROOM_HALF = 20.0
TIGHT_SHARE = 3.0
TIGHT_SPREAD = 25.0


def legal(points, core, column, margin=15.0):
    """Lattice points moved into the core and out of the memory column."""
    found = []
    for x, y in points:
        x = min(max(x, core[0] + margin), core[2] - margin)
        y = min(max(y, core[1] + margin), core[3] - margin)
        if column[0] - margin < x < column[2] + margin and y > column[1] - margin:
            x, y = min([(column[0] - margin, y), (column[2] + margin, y), (x, column[1] - margin)],
                       key=lambda point: distance(point, (x, y)))
        if (round(x, 1), round(y, 1)) not in found and (x < column[0] or x > column[2] or y < column[1]):
            found.append((round(x, 1), round(y, 1)))
    return found


def free_area(layout, box):
    x0, y0, x1, y1 = box
    used = 0.0
    for master, x, y, width, height in layout.cells.values():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if x0 <= x + width / 2 < x1 and y0 <= y + height / 2 < y1:
            used += width * height
    return (x1 - x0) * (y1 - y0) - used


def grid(pitch, box):
    x0, y0, x1, y1 = box
    return [(x0 + pitch * i, y0 + pitch * j) for i in range(int((x1 - x0) / pitch) + 2)
            for j in range(int((y1 - y0) / pitch) + 2)]


def cover(spots, candidates, reach, groups, step=2.0, room=None, need=0.0):
    """Candidates that serve the spots that no group serves yet, the one that
    serves most first. Spots are counted in bins of the given step. A place
    with little room is taken to reach less, since its group will spread."""
    bins = {}
    for x, y in spots:
        key = (round(x / step) * step, round(y / step) * step)
        bins[key] = bins.get(key, 0) + 1
    left = {spot for spot in bins if all(distance(spot, group) > reach for group in groups)}
    served = {}
    for point in candidates:
        point_reach = reach
        if room is not None and room.free(*point, ROOM_HALF) < TIGHT_SHARE * need:
            point_reach = reach - TIGHT_SPREAD
        served[point] = {spot for spot in left if distance(spot, point) <= point_reach}
    chosen = []
    while left:
        best = max(candidates, key=lambda point: (sum(bins[spot] for spot in served[point] & left), point))
        if not served[best] & left:
            raise LayoutError(f"{sum(bins[spot] for spot in left)} cells are out of reach of every candidate place")
        chosen.append(best)
        left -= served[best]
    return chosen


def main(def_file, plan_file):
    layout = Layout(def_file)
    units = layout.trace_units()
    column = [float("inf"), float("inf"), 0.0, 0.0]
    for _, x, y, width, height in layout.macros.values():
        column = [min(column[0], x), min(column[1], y), max(column[2], x + width), max(column[3], y + height)]
    channels = {name: box for name, box in layout.fences.items() if box[0] >= column[0] - 1 and box[2] <= column[2] + 1}
    core = [min(c[1] for c in layout.cells.values()), min(c[2] for c in layout.cells.values()),
            max(c[1] + c[3] for c in layout.cells.values()), max(c[2] + c[4] for c in layout.cells.values())]

    logic = [inst for inst in layout.cells if layout.is_logic(inst) and layout.fence_of(inst) not in channels]
    critical = [layout.centre(inst) for inst in logic if units.get(inst) in CRITICAL_UNITS]
    other = [layout.centre(inst) for inst in logic if units.get(inst) not in CRITICAL_UNITS]
    if not critical or not other:
        raise LayoutError("no cells of the moment unit and eigensolver, or none of the other units")
    print(f"plan: {len(critical)} cells of the moment unit and eigensolver, {len(other)} others, "
          f"{len(layout.cells) - len(logic)} not logic or in channels")

    groups = []

    # moment unit and eigensolver
    reach = REACH["critical"] - SPREAD
    box = [min(p[0] for p in critical), min(p[1] for p in critical), max(p[0] for p in critical), max(p[1] for p in critical)]
    room = Room(layout, core, column)
    need = sum(layout.sizes[m][0] * layout.sizes[m][1] * n for m, n, _ in CRITICAL)
    for point in cover(critical, legal(grid(reach / 2, box), core, column), reach, [], room=room, need=need):
        groups.append(("critical", point, None))

    # west strip: two groups a row, rows one reach apart
    reach = REACH["logic"] - SPREAD
    strip = (core[0], column[0])
    west = [p for p in other if p[0] < column[0]]
    rows = max(1, math.ceil((core[3] - core[1]) / (2 * (reach - (strip[1] - strip[0]) / (2 * WEST_STRIP_GROUPS)))))
    pitch = (core[3] - core[1]) / rows
    for row in range(rows):
        y = core[1] + pitch * (row + 0.5)
        for place in range(WEST_STRIP_GROUPS):
            x = strip[0] + (strip[1] - strip[0]) * (place + 0.5) / WEST_STRIP_GROUPS
            groups.append(("full", (round(x, 1), round(y, 1)), None))

    # the rest, on a lattice of the wider reach
    box = [column[0], core[1], core[2], core[3]]
    served = [point for _, point, _ in groups]
    need = sum(layout.sizes[m][0] * layout.sizes[m][1] * n for m, n, _ in FULL)
    for point in cover(other, legal(grid(reach / 2, box), core, column), reach, served, room=room, need=need):
        groups.append(("full", point, None))

    # channels: a group at each mouth inside the fence, and at a quarter and
    # three quarters of its length, where the rows have room for twice the
    # group within 50 um
    group_area = sum(layout.sizes[m][0] * layout.sizes[m][1] * n for m, n, _ in CHANNEL)
    for name, (x0, y0, x1, y1) in sorted(channels.items()):
        y = (y0 + y1) / 2
        for share in (0.0, 0.25, 0.75, 1.0):
            x = min(max(x0 + (x1 - x0) * share, x0 + 25.0), x1 - 25.0)
            room = free_area(layout, (x - 50.0, y0, x + 50.0, y1))
            if room < 2 * group_area:
                print(f"plan: no channel group in {name} at x {x:.0f}: {room:.0f} um2 free")
                continue
            groups.append(("channel", (round(x, 1), round(y, 1)), name))

    # repeaters along the west-east channel below the column and the bypass
    # corridor beside it
    south = column[1] - 20.0
    x = column[0] + REPEATER_PITCH / 2
    while x < column[2]:
        groups.append(("repeater", (round(x, 1), round(south, 1)), None))
        x += REPEATER_PITCH
    corridor = column[0] - 50.0
    y = core[1] + REPEATER_PITCH / 2
    while y < core[3]:
        groups.append(("repeater", (round(corridor, 1), round(y, 1)), None))
        y += REPEATER_PITCH

    counts = {}
    with open(plan_file, "w") as out:
        for kind, (x, y), fence in groups:
            counts[kind] = counts.get(kind, 0) + 1
            name = f"spare_{kind}{counts[kind]:02d}"
            cells = []
            for master, count, tie in CONTENTS[kind]:
                base = master[len("sg13g2_"):].rsplit("_", 1)
                short = SHORT[base[0]]
                for index in range(count):
                    cells.append(f"{short}{base[1]}_{index}:{master}:{tie}")
            out.write(f"{name} {kind} {x:.1f} {y:.1f} {fence or '-'} {' '.join(cells)}\n")
    area = 0.0
    for kind, count in counts.items():
        group_area = sum(layout.sizes[m][0] * layout.sizes[m][1] * n for m, n, _ in CONTENTS[kind])
        area += count * group_area
        print(f"plan: {count:3d} {kind} groups of {group_area:6.1f} um2 before ties")
    print(f"plan: {len(groups)} groups, {area:.0f} um2 before ties")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    try:
        main(*sys.argv[1:])
    except LayoutError as error:
        print(f"ERROR plan: {error}")
        sys.exit(2)
