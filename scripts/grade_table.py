"""Prints speed grades of the block side by side, as reStructuredText tables.

usage: python3 scripts/grade_table.py --column LABEL REPORT_JSON TIMING_DIR CHECKS_DIR
           [--column LABEL REPORT_JSON TIMING_DIR CHECKS_DIR ...] > OUT.rst

Each column reads a sign-off report.json, a timing report folder and a checks
folder. A missing file or figure, or a line that does not read, ends the script
with ERROR and exit status 2 before any table is printed.
"""
import json
import math
import os
import re
import shlex
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CLOCK_CORNERS = ("slow", "typical", "fast")
LOADS = ("full", "quarter", "idle")
CLOCK_GROUPS = ("all", "flops", "capture", "other", "gates", "memories")

PATHS_HEADER = "mode corner check class slack logic buf inv wire skew startpoint -> endpoint".split()
CLOCKS_HEADER = "clock corner group sinks min mean max skew".split()
CLASSES_HEADER = "class cells internal switching leakage total total total share".split()
POWER_HEADER = "corner load dynamic leakage cells SRAM share".split()
GATES_HEADER = "gate clock unit x y slow typical fast setup hold".split()
CONES_HEADER = "unit starts x y distance worst registers memories gates min mean max".split()
MASTERS_HEADER = "clock part master cells".split()
WIRES_HEADER = "clock part nets wire um".split()
CLUSTERS_HEADER = "clock cluster count min mean max spread".split()

REQUIRED_PATHS = (
    ("func", "slow", "setup", "all"),
    ("func", "fast", "hold", "all"),
    ("shift", "slow", "setup", "all"),
    ("shift", "fast", "hold", "all"),
)

# the power class table lists these pins without a cell count
PIN_CLASSES = ("register clock pins",)
HOLD_BUFFERS = "hold buffers"

# Later reports split the clock buffers at the clock gates. Their sum is shown
# as well, so that a column from an earlier report still compares.
CLOCK_BUFFERS = "clock buffers"
CLOCK_PARTS = ("clock trunk (ungated)", "gated clock buffers")

NUMBER = re.compile(r"^[+-]?\d+(\.\d+)?$")
SIGNED = re.compile(r"^[+-]\d+\.\d+$")
COUNT = re.compile(r"^\d+$")
SHARE = re.compile(r"^-?\d+(\.\d+)?%$")
CLOCK_NOTES = (
    re.compile(r"^(\S+)\s+(\S+)\s+derated\s+early min \S+, late max \S+, spread \S+ ns$"),
    re.compile(r"^(\S+)\s+(\S+)\s+flops\s+earliest \S+ at \S+, latest \S+ at \S+ ns$"),
    re.compile(r"^(\S+)\s+(\S+)\s+budgets\s+mean .* reference \S+ at \S+ ns$"),
)
STANDARD_CELLS = re.compile(r"^standard cells (\d+), (\d+(?:\.\d+)?) um2; macros (\d+), (\d+(?:\.\d+)?) um2(;.*)?$")
UTILIZATION = re.compile(r"^FIGURE utilization_pct (\S+)$")
LAYER_LENGTH = re.compile(r"^wire_length_(.+)_um$")
CLASS_HEADING = re.compile(r"^Standard-cell power in mW by class at the (\S+) corner\b")
CLUSTER_HEADING = re.compile(r"^Clock arrival of the flops by cluster at the (\S+) corner \(ns\)$")
UNGATED = re.compile(r"^(\d+) ungated flops on (\S+):$")
FLOP_NOTE = re.compile(r"^\s+earliest flop in .+, latest in .+$")
CLUSTER_NAME = re.compile(r"^((capture|clock_pin|other) \S+|ungated|all flops)$")

CLOCK_MASTERS = tuple(f"sg13g2_buf_{size}" for size in (1, 2, 4, 8, 16))
TREE_PARTS = ("trunk", "gated")


class Stop(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        raise Stop(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Stop(f"{path} is not text")


def number(text, where):
    if not NUMBER.match(text):
        raise Stop(f"{where}: '{text}' is not a number")
    return float(text)


def count(text, where):
    if not COUNT.match(text):
        raise Stop(f"{where}: '{text}' is not a count")
    return int(text)


def signed(value):
    return f"{value:+.3f}"


def plain(value):
    return f"{value:.3f}"


def whole(value):
    return f"{value:.0f}"


def rows_under(lines, header, path, first=0, last=None):
    last = len(lines) if last is None else last
    starts = [index for index in range(first, last) if lines[index].split() == header]
    if len(starts) != 1:
        raise Stop(f"{path}: {'no' if not starts else 'a second'} header '{' '.join(header)}'")
    rows = []
    for index in range(starts[0] + 1, last):
        if not lines[index].strip():
            break
        rows.append((f"{path} line {index + 1}", lines[index]))
    if not rows:
        raise Stop(f"{path}: nothing under '{' '.join(header)}'")
    return rows


class Column:
    def __init__(self, label, report, timing, checks):
        self.label = label
        self.report = report
        self.timing = timing
        self.checks = checks
        self.figures = self.read_figures()
        self.paths = self.read_paths()
        self.clock_files = {corner: os.path.join(timing, "clocks", f"clocks_{corner}.txt") for corner in CLOCK_CORNERS}
        self.clocks = {corner: self.read_clocks(corner) for corner in CLOCK_CORNERS}
        self.read_network()
        self.cells, self.cell_area, self.macros, self.macro_area, self.utilization = self.read_utilization()
        self.class_power = self.read_class_power()
        self.classes = {name: figures["cells"] for name, figures in self.class_power["slow"].items()
                        if figures["cells"] is not None}
        self.power = self.read_power()

    # report.json figures
    def read_figures(self):
        text = "\n".join(read_lines(self.report))
        try:
            report = json.loads(text)
        except json.JSONDecodeError as error:
            raise Stop(f"{self.report}: not JSON ({error})")
        figures = report.get("figures") if isinstance(report, dict) else None
        if not isinstance(figures, dict) or not figures:
            raise Stop(f"{self.report}: no figures")
        return figures

    def has(self, name):
        return name in self.figures

    def figure(self, name):
        if name not in self.figures:
            raise Stop(f"{self.report}: no figure {name}")
        value = self.figures[name]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Stop(f"{self.report}: figure {name} is {value!r}, not a number")
        return value

    def figure_count(self, name):
        value = self.figure(name)
        if value != int(value) or value < 0:
            raise Stop(f"{self.report}: figure {name} is {value!r}, not a count")
        return str(int(value))

    # worst path by class
    def read_paths(self):
        path = os.path.join(self.timing, "paths.txt")
        lines = read_lines(path)
        if not lines or lines[0].split() != PATHS_HEADER:
            raise Stop(f"{path}: no header '{' '.join(PATHS_HEADER)}' on line 1")
        slacks = {}
        for index, line in enumerate(lines[1:], 2):
            if not line.strip():
                continue
            where = f"{path} line {index}"
            fields = line.split(None, 10)
            if len(fields) != 11 or " -> " not in fields[10]:
                raise Stop(f"{where}: cannot read '{line.strip()}'")
            mode, corner, check, name, slack, logic, buffers, inverters, wire, skew, ends = fields
            if not SIGNED.match(slack):
                raise Stop(f"{where}: slack '{slack}' is not a signed number")
            for text in (logic, buffers, inverters):
                count(text, where)
            number(wire, where)
            if skew != "-":
                number(skew, where)
            key = (mode, corner, check, name)
            if key in slacks:
                raise Stop(f"{where}: {' '.join(key)} is listed twice")
            slacks[key] = float(slack)
        if not slacks:
            raise Stop(f"{path}: no paths")
        # every report gives the whole design's worst path of each mode and check
        for key in REQUIRED_PATHS:
            if key not in slacks:
                raise Stop(f"{path}: no line for {' '.join(key)}")
        return slacks

    # clock arrivals by group
    def read_clocks(self, corner):
        path = self.clock_files[corner]
        lines = read_lines(path)
        if not lines or lines[0].split() != CLOCKS_HEADER:
            raise Stop(f"{path}: no header '{' '.join(CLOCKS_HEADER)}' on line 1")
        groups = {}
        for index, line in enumerate(lines[1:], 2):
            if not line.strip():
                continue
            where = f"{path} line {index}"
            note = next((match for match in (shape.match(line.strip()) for shape in CLOCK_NOTES) if match), None)
            if note:
                if note.group(2) != corner:
                    raise Stop(f"{where}: corner {note.group(2)} in the {corner} file")
                continue
            fields = line.split()
            if len(fields) != 8 or fields[2] not in CLOCK_GROUPS:
                raise Stop(f"{where}: cannot read '{line.strip()}'")
            clock, found, group, sinks = fields[:4]
            if found != corner:
                raise Stop(f"{where}: corner {found} in the {corner} file")
            sinks = count(sinks, where)
            if sinks == 0 and fields[4:] == ["-"] * 4:
                values = None
            else:
                values = dict(zip(("min", "mean", "max", "skew"), (number(text, where) for text in fields[4:])))
            if (clock, group) in groups:
                raise Stop(f"{where}: {clock} {group} is listed twice")
            groups[clock, group] = values
        return groups

    def clock_group(self, clock, corner, group):
        groups = self.clocks[corner]
        if (clock, group) not in groups:
            raise Stop(f"{self.clock_files[corner]}: no {clock} {group} line")
        return groups[clock, group]

    # unit gates, clock trees and skew clusters
    def read_network(self):
        path = os.path.join(self.timing, "clock_network.txt")
        lines = read_lines(path)

        self.gates = {}
        for where, line in rows_under(lines, GATES_HEADER, path):
            fields = line.split()
            if len(fields) != 10 or not all(SIGNED.match(text) for text in fields[8:]):
                raise Stop(f"{where}: cannot read '{line.strip()}'")
            unit = fields[2]
            x, y, *arrivals = (number(text, where) for text in fields[3:8])
            if unit in self.gates:
                raise Stop(f"{where}: unit {unit} is listed twice")
            self.gates[unit] = {"x": x, "y": y, "arrival": dict(zip(CLOCK_CORNERS, arrivals)),
                                "setup": float(fields[8]), "hold": float(fields[9]), "insertion": None}

        for where, line in rows_under(lines, CONES_HEADER, path):
            fields = line.split()
            if len(fields) != 12 or fields[0] not in self.gates or self.gates[fields[0]]["insertion"] is not None:
                raise Stop(f"{where}: cannot read '{line.strip()}' as the only line of a unit gate")
            for text in fields[1:2] + fields[6:9]:
                count(text, where)
            for text in fields[2:6] + fields[9:12]:
                number(text, where)
            self.gates[fields[0]]["insertion"] = float(fields[10])
        for unit, gate in self.gates.items():
            if gate["insertion"] is None:
                raise Stop(f"{path}: no enable cone line for {unit}")

        # trunk and gated tree
        self.masters = {}
        for where, line in rows_under(lines, MASTERS_HEADER, path):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in TREE_PARTS:
                raise Stop(f"{where}: cannot read '{line.strip()}'")
            clock, part, master, cells = fields
            masters = self.masters.setdefault((clock, part), {})
            if master in masters:
                raise Stop(f"{where}: {clock} {part} {master} is listed twice")
            masters[master] = count(cells, where)
        for (clock, part), masters in self.masters.items():
            listed = sum(cells for master, cells in masters.items() if master != "all")
            if masters.get("all") != listed:
                raise Stop(f"{path}: the {clock} {part} masters hold {listed} cells, the all line {masters.get('all')}")

        self.wires = {}
        for where, line in rows_under(lines, WIRES_HEADER, path):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in TREE_PARTS or tuple(fields[:2]) in self.wires:
                raise Stop(f"{where}: cannot read '{line.strip()}' as the only line of a tree")
            count(fields[2], where)
            self.wires[fields[0], fields[1]] = number(fields[3], where)
        for part in TREE_PARTS:
            if ("clk", part) not in self.masters or ("clk", part) not in self.wires:
                raise Stop(f"{path}: no masters or wire length of the clk {part}")

        # The report leaves out a clock without ungated flops, so the cluster
        # tables below must agree on every count, zero included.
        self.ungated = {}
        for index, line in enumerate(lines):
            if " ungated flops on " not in line:
                continue
            where = f"{path} line {index + 1}"
            match = UNGATED.match(line.strip())
            if not match or match.group(2) in self.ungated:
                raise Stop(f"{where}: cannot read '{line.strip()}'")
            listed = 0
            for flop in lines[index + 1:]:
                if not flop.startswith("  ") or len(flop.split()) != 1:
                    break
                listed += 1
            if listed != int(match.group(1)):
                raise Stop(f"{where}: {match.group(1)} ungated flops on {match.group(2)}, but {listed} listed")
            self.ungated[match.group(2)] = listed

        # skew clusters by corner
        headings = [(index, CLUSTER_HEADING.match(line)) for index, line in enumerate(lines)]
        headings = [(index, match.group(1)) for index, match in headings if match]
        self.clusters = {}
        for position, (index, corner) in enumerate(headings):
            if corner not in CLOCK_CORNERS or corner in self.clusters:
                raise Stop(f"{path} line {index + 1}: corner {corner} is unknown or given twice")
            last = headings[position + 1][0] if position + 1 < len(headings) else len(lines)
            clusters = {}
            for where, line in rows_under(lines, CLUSTERS_HEADER, path, index, last):
                if FLOP_NOTE.match(line):
                    continue
                fields = line.split()
                name = " ".join(fields[1:-5])
                if len(fields) < 7 or not CLUSTER_NAME.match(name) or (fields[0], name) in clusters:
                    raise Stop(f"{where}: cannot read '{line.strip()}'")
                sinks = count(fields[-5], where)
                for text in fields[-4:-3] + fields[-2:]:
                    number(text, where)
                mean = None if name == "all flops" and fields[-3] == "-" else number(fields[-3], where)
                clusters[fields[0], name] = (sinks, mean)
            for clock in set(clock for clock, name in clusters):
                if (clock, "all flops") not in clusters:
                    raise Stop(f"{path}: no {clock} all flops line at the {corner} corner")
                ungated = clusters.get((clock, "ungated"), (0, None))[0]
                if ungated != self.ungated.get(clock, 0):
                    raise Stop(f"{path}: {ungated} ungated flops on {clock} at the {corner} corner,"
                               f" {self.ungated.get(clock, 0)} listed")
            self.clusters[corner] = clusters
        for corner in CLOCK_CORNERS:
            if corner not in self.clusters:
                raise Stop(f"{path}: no cluster table at the {corner} corner")
            if set(self.clusters[corner]) != set(self.clusters["slow"]):
                raise Stop(f"{path}: the {corner} cluster table lists other clusters than the slow one")
            if ("clk", "all flops") not in self.clusters[corner]:
                raise Stop(f"{path}: no clk all flops line at the {corner} corner")

    # placed cells and utilization
    def read_utilization(self):
        path = os.path.join(self.checks, "utilization_layout.txt")
        cells = utilization = None
        for index, line in enumerate(read_lines(path), 1):
            if line.startswith("standard cells"):
                match = STANDARD_CELLS.match(line.strip())
                if not match:
                    raise Stop(f"{path} line {index}: cannot read '{line.strip()}'")
                if cells is not None:
                    raise Stop(f"{path} line {index}: a second standard cells line")
                cells = match.groups()[:4]
            elif line.startswith("FIGURE utilization_pct"):
                match = UTILIZATION.match(line.strip())
                if not match or utilization is not None:
                    raise Stop(f"{path} line {index}: cannot read '{line.strip()}'")
                utilization = number(match.group(1), f"{path} line {index}")
        if cells is None:
            raise Stop(f"{path}: no standard cells line")
        if utilization is None:
            raise Stop(f"{path}: no FIGURE utilization_pct")
        return int(cells[0]), float(cells[1]), int(cells[2]), float(cells[3]), utilization

    # cells and power by class, one table a corner
    def read_class_power(self):
        path = os.path.join(self.checks, "power_classes.txt")
        lines = read_lines(path)
        headings = [(index, CLASS_HEADING.match(line)) for index, line in enumerate(lines)]
        headings = [(index, match.group(1)) for index, match in headings if match]
        tables = {}
        for position, (index, corner) in enumerate(headings):
            if corner not in CLOCK_CORNERS or corner in tables:
                raise Stop(f"{path} line {index + 1}: corner {corner} is unknown or given twice")
            last = headings[position + 1][0] if position + 1 < len(headings) else len(lines)
            tables[corner] = self.read_class_table(lines, path, index, last)

        # A run for fewer corners leaves the others only in power_classes/.
        for corner in CLOCK_CORNERS:
            if corner in tables:
                continue
            path = os.path.join(self.checks, "power_classes", f"table_{corner}.txt")
            lines = read_lines(path)
            match = CLASS_HEADING.match(lines[0]) if lines else None
            if not match or match.group(1) != corner:
                raise Stop(f"{path}: line 1 is not the heading of the {corner} class table")
            tables[corner] = self.read_class_table(lines, path, 0, len(lines))

        for corner in CLOCK_CORNERS[1:]:
            cells = {name: figures["cells"] for name, figures in tables[corner].items()}
            if cells != {name: figures["cells"] for name, figures in tables["slow"].items()}:
                raise Stop(f"{self.checks}: the {corner} class table holds other classes or cells than the slow one")
        if HOLD_BUFFERS not in tables["slow"]:
            raise Stop(f"{self.checks}: no {HOLD_BUFFERS} class")
        return tables

    def read_class_table(self, lines, path, first, last):
        classes = {}
        for where, line in rows_under(lines, CLASSES_HEADER, path, first, last):
            fields = line.split()
            if len(fields) < 8 or not SHARE.match(fields[-1]) or not all(NUMBER.match(text) for text in fields[-7:-1]):
                raise Stop(f"{where}: cannot read '{line.strip()}'")
            name = fields[:-7]
            cells = None
            if len(name) > 1 and COUNT.match(name[-1]):
                cells = int(name.pop())
            name = " ".join(name)
            if cells is None and name not in PIN_CLASSES:
                raise Stop(f"{where}: no cell count for {name}")
            if name in classes:
                raise Stop(f"{where}: {name} is listed twice")
            classes[name] = dict(zip(("cells",) + LOADS, [cells] + [float(text) for text in fields[-4:-1]]))
        if "all" not in classes:
            raise Stop(f"{path}: no line for all classes below line {first + 1}")

        # the all line against its classes, within the rounding of the table
        total = classes.pop("all")
        held = sum(figures["cells"] for figures in classes.values() if figures["cells"] is not None)
        if held != total["cells"]:
            raise Stop(f"{path}: the classes below line {first + 1} hold {held} cells, the all line {total['cells']}")
        for load in LOADS:
            summed = sum(figures[load] for figures in classes.values())
            if abs(summed - total[load]) > 0.0001 * len(classes):
                raise Stop(f"{path}: the classes below line {first + 1} add up to {summed:.4f} mW {load},"
                           f" the all line {total[load]:.4f} mW")
        classes["all"] = total

        parts = [name for name in CLOCK_PARTS if name in classes]
        if parts and (len(parts) != len(CLOCK_PARTS) or CLOCK_BUFFERS in classes):
            raise Stop(f"{path}: the clock buffer classes are neither '{CLOCK_BUFFERS}' nor {' and '.join(CLOCK_PARTS)}")
        if parts:
            merged = {}
            for name, figures in classes.items():
                if name == CLOCK_PARTS[0]:
                    merged[CLOCK_BUFFERS] = {key: sum(classes[part][key] for part in CLOCK_PARTS) for key in figures}
                merged[name] = figures
            classes = merged
        return classes

    # standard-cell and SRAM power by corner and load
    def read_power(self):
        path = os.path.join(self.checks, "power_table.txt")
        lines = read_lines(path)
        start = next((index for index, line in enumerate(lines) if line.split() == POWER_HEADER), None)
        if start is None:
            raise Stop(f"{path}: no header '{' '.join(POWER_HEADER)}'")
        power = {}
        for index in range(start + 1, len(lines)):
            line = lines[index]
            if not line.strip():
                continue
            where = f"{path} line {index + 1}"
            fields = line.split()
            shape = len(fields) == 7 and SHARE.match(fields[6])
            if not shape or fields[0] not in CLOCK_CORNERS or fields[1] not in LOADS:
                raise Stop(f"{where}: cannot read '{line.strip()}'")
            corner, load, dynamic, leakage, cells, sram = fields[:6]
            for text in (dynamic, leakage):
                number(text, where)
            if (corner, load) in power:
                raise Stop(f"{where}: {corner} {load} is listed twice")
            power[corner, load] = (number(cells, where), number(sram, where))
        for corner in CLOCK_CORNERS:
            for load in LOADS:
                if (corner, load) not in power:
                    raise Stop(f"{path}: no {corner} {load} line")
        return power


def table(heading, rows, labels):
    widths = [max(len(heading), *(len(name) for name, values in rows))]
    for index, label in enumerate(labels):
        widths.append(max(len(label), *(len(values[index]) for name, values in rows)))
    rule = "  ".join("=" * width for width in widths)

    def line(name, values):
        cells = [name.ljust(widths[0])] + [value.rjust(width) for value, width in zip(values, widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(heading, labels), rule] + [line(name, values) for name, values in rows] + [rule]


def section(title, heading, rows, labels, note=None, dash_note=None):
    lines = [title, "-" * len(title), ""] + table(heading, rows, labels)
    notes = [note] if note else []
    if dash_note and any("-" in values for name, values in rows):
        notes.append(dash_note)
    if notes:
        lines += ["", " ".join(notes)]
    return lines + [""]


def union(keys_by_column):
    merged = []
    for keys in keys_by_column:
        merged += [key for key in keys if key not in merged]
    return merged


def slack_rows(columns):
    rows = []
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{check}_slack_{mode}_{corner}_ns"
                rows.append((f"{check} {mode} {corner}", [signed(column.figure(name)) for column in columns]))
    return rows


def path_rows(columns):
    keys = union(column.paths for column in columns)
    return [(" ".join(key), [signed(column.paths[key]) if key in column.paths else "-" for column in columns])
            for key in keys]


def clock_rows(columns):
    def spread(values):
        return "none" if values is None else f"{values['min']:.3f}..{values['max']:.3f}"

    def flops(column, clock, corner, item):
        values = column.clock_group(clock, corner, "flops")
        if values is None:
            raise Stop(f"{column.timing}: {clock} reaches no flops at the {corner} corner")
        return plain(values[item])

    rows = []
    for clock in ("clk", "apb_clk"):
        for corner in CLOCK_CORNERS:
            rows.append((f"{clock} {corner} flops mean", [flops(column, clock, corner, "mean") for column in columns]))
            rows.append((f"{clock} {corner} flops skew", [flops(column, clock, corner, "skew") for column in columns]))
            if clock != "clk":
                continue
            for group in ("capture", "memories"):
                rows.append((f"{clock} {corner} {group} min..max",
                             [spread(column.clock_group(clock, corner, group)) for column in columns]))
    return rows


def gate_rows(columns):
    figures = [
        ("x um", lambda gate: f"{gate['x']:.1f}"),
        ("y um", lambda gate: f"{gate['y']:.1f}"),
    ]
    figures += [(f"arrival {corner}", lambda gate, corner=corner: plain(gate["arrival"][corner]))
                for corner in CLOCK_CORNERS]
    figures += [
        ("enable setup slack slow", lambda gate: signed(gate["setup"])),
        ("enable hold slack fast", lambda gate: signed(gate["hold"])),
        ("insertion mean slow", lambda gate: plain(gate["insertion"])),
    ]
    rows = []
    for unit in union(column.gates for column in columns):
        for name, shown in figures:
            rows.append((f"{unit} {name}",
                         [shown(column.gates[unit]) if unit in column.gates else "-" for column in columns]))
    return rows


def tree_rows(columns):
    rows = []
    for part in TREE_PARTS:
        masters = union([CLOCK_MASTERS] + [column.masters["clk", part] for column in columns])
        for master in [master for master in masters if master != "all"] + ["all"]:
            rows.append((f"clk {part} {master}",
                         [str(column.masters["clk", part].get(master, 0)) for column in columns]))
        rows.append((f"clk {part} wire um", [f"{column.wires['clk', part]:.1f}" for column in columns]))
    for clock in ("clk", "apb_clk"):
        rows.append((f"{clock} ungated flops", [str(column.ungated.get(clock, 0)) for column in columns]))
    return rows


def memory_rows(columns):
    def mean(column, corner, clock, name):
        found = column.clusters[corner].get((clock, name))
        return None if found is None else found[1]

    def shown(value):
        return "-" if value is None else plain(value)

    memories = union(dict.fromkeys((clock, name.split()[1]) for clock, name in column.clusters["slow"]
                                   if name.split()[0] in ("capture", "clock_pin")) for column in columns)
    rows = []
    for clock, memory in memories:
        capture, pin = f"capture {memory}", f"clock_pin {memory}"
        rows.append((f"{memory} capture mean slow",
                     [shown(mean(column, "slow", clock, capture)) for column in columns]))
        rows.append((f"{memory} clock pin slow", [shown(mean(column, "slow", clock, pin)) for column in columns]))
        for corner in CLOCK_CORNERS:
            gaps = []
            for column in columns:
                ends = (mean(column, corner, clock, pin), mean(column, corner, clock, capture))
                gaps.append("-" if None in ends else signed(round(ends[0] - ends[1], 3) + 0.0))
            rows.append((f"{memory} gap {corner}", gaps))
    return rows


def cell_rows(columns):
    rows = [
        ("standard cells", [str(column.cells) for column in columns]),
        ("standard-cell area um2", [whole(column.cell_area) for column in columns]),
        ("macros", [str(column.macros) for column in columns]),
        ("macro area um2", [whole(column.macro_area) for column in columns]),
        ("utilization %", [f"{column.utilization:.2f}" for column in columns]),
    ]

    # The try-out sign-offs leave these figures out, so a dash marks a report
    # without them rather than stopping the table.
    optional = (
        ("cell_area_um2", lambda column, name: f"{column.figure(name):.1f}"),
        ("placed_cells", Column.figure_count),
        ("synth_cells", Column.figure_count),
        ("registers", Column.figure_count),
    )
    for name, shown in optional:
        if any(column.has(name) for column in columns):
            rows.append((f"report {name}", [shown(column, name) if column.has(name) else "-" for column in columns]))
    return rows


def class_rows(columns):
    names = union(column.classes for column in columns)
    names = [name for name in names if name != "all"] + ["all"]
    return [(name, [str(column.classes[name]) if name in column.classes else "-" for column in columns])
            for name in names]


def class_power_rows(columns, corner):
    # adding zero turns the table's -0.0000 into 0.0000
    def shown(column, name, load):
        return f"{column.class_power[corner][name][load] + 0.0:.4f}" if name in column.class_power[corner] else "-"

    names = union(column.class_power[corner] for column in columns)
    rows = []
    for name in [name for name in names if name != "all"] + ["all"]:
        for load in LOADS:
            rows.append((f"{name} {load}", [shown(column, name, load) for column in columns]))
    return rows


def power_rows(columns):
    rows = []
    for corner in CLOCK_CORNERS:
        for load in LOADS:
            rows.append((f"{corner} {load} cells", [plain(column.power[corner, load][0]) for column in columns]))
            rows.append((f"{corner} {load} SRAM", [plain(column.power[corner, load][1]) for column in columns]))
    return rows


def wiring_rows(columns):
    rows = [("wire length um", [whole(column.figure("wire_length_um")) for column in columns])]
    layers = union([match.group(1) for match in map(LAYER_LENGTH.match, column.figures) if match]
                   for column in columns)
    for layer in layers:
        name = f"wire_length_{layer}_um"
        rows.append((f"{layer} um", [whole(column.figure(name)) if column.has(name) else "-" for column in columns]))
    rows.append(("vias", [column.figure_count("vias") for column in columns]))
    return rows


def arguments(words):
    if not words or len(words) % 5:
        raise Stop("usage: python3 scripts/grade_table.py"
                   " --column LABEL REPORT_JSON TIMING_DIR CHECKS_DIR [--column ...]")
    columns = []
    for index in range(0, len(words), 5):
        flag, label, report, timing, checks = words[index:index + 5]
        if flag != "--column":
            raise Stop(f"expected --column, not '{flag}'")
        if not label.strip() or any(label == other[0] for other in columns):
            raise Stop(f"column label '{label}' is empty or given twice")
        columns.append((label, report, timing, checks))
    return columns


def main():
    words = sys.argv[1:]
    columns = [Column(*given) for given in arguments(words)]
    labels = [column.label for column in columns]

    lines = [f".. generated by scripts/grade_table.py {shlex.join(words)}", ""]
    title = "Speed grades side by side"
    lines += [title, "=" * len(title), ""]
    lines += section("Slack of all paths, ns", "check mode corner", slack_rows(columns), labels)
    lines += section("Worst slack by path class, ns", "mode corner check class", path_rows(columns), labels,
                     dash_note="A dash marks a class that the column's paths.txt does not list.")
    lines += section("Clock insertion and skew, ns", "clock corner group", clock_rows(columns), labels,
                     "Flops are the capture and other registers; none marks a group without sinks.")
    lines += section("Unit clock gates", "unit figure", gate_rows(columns), labels,
                     "From clock_network.txt. The position is the centre of the gate cell in um, and times are in ns."
                     " The arrival is taken at the CLK pin, and the insertion runs from there to the registers"
                     " behind the gate.",
                     "A dash marks a unit gate that the column does not list.")
    lines += section("Clock trunk and gated tree", "clock part figure", tree_rows(columns), labels,
                     "Buffers by master and routed wire length from clock_network.txt. The trunk runs from the clock"
                     " port to the unit gates and the ungated flops, and the gated tree lies behind the unit gates.")
    lines += section("SRAM clocks, ns", "memory figure corner", memory_rows(columns), labels,
                     "From the cluster tables of clock_network.txt. The gap is the arrival at the SRAM clock pin less"
                     " the mean arrival at the registers that capture its read data.",
                     "A dash marks an SRAM without capture registers in the column or one that it does not list.")
    lines += section("Cells and area", "figure", cell_rows(columns), labels,
                     "The first five rows come from utilization_layout.txt, the report rows from report.json.",
                     "A dash marks a report without the figure.")
    lines += section("Cells by class", "class", class_rows(columns), labels,
                     "From the slow corner's class table in power_classes.txt. Where the table splits the clock"
                     " buffers into the ungated trunk and the gated clock buffers, the clock buffers row is their sum.",
                     "A dash marks a class that the column does not list.")
    for corner in CLOCK_CORNERS:
        lines += section(f"Power by class at the {corner} corner, mW", "class load", class_power_rows(columns, corner),
                         labels, "Totals of internal, switching and leakage power from the class table in"
                         " power_classes.txt, with the clock buffers summed as above.",
                         "A dash marks a class that the column does not list.")
    lines += section("Standard-cell and SRAM power, mW", "corner load part", power_rows(columns), labels,
                     "From power_table.txt; the SRAM power lies outside the standard cells'.")
    lines += section("Wiring", "figure", wiring_rows(columns), labels,
                     dash_note="A dash marks a layer that the column's report.json does not list.")
    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    try:
        main()
    except Stop as error:
        message = f"ERROR {error}"
    except Exception as error:
        message = f"ERROR {type(error).__name__}: {error}"
    else:
        sys.exit(0)

    # With the output sent to a file, the message goes to the terminal as well.
    print(message)
    if not sys.stdout.isatty():
        print(message, file=sys.stderr)
    sys.exit(2)
