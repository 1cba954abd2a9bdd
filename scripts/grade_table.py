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

REQUIRED_PATHS = (
    ("func", "slow", "setup", "all"),
    ("func", "fast", "hold", "all"),
    ("shift", "slow", "setup", "all"),
    ("shift", "fast", "hold", "all"),
)

# the power class table lists these pins without a cell count
PIN_CLASSES = ("register clock pins",)

# Later reports split the clock buffers at the clock gates. Their sum is shown
# as well, so that a column from an earlier report still compares.
CLOCK_BUFFERS = "clock buffers"
CLOCK_PARTS = ("clock trunk (ungated)", "gated clock buffers")

NUMBER = re.compile(r"^[+-]?\d+(\.\d+)?$")
SIGNED = re.compile(r"^[+-]\d+\.\d+$")
COUNT = re.compile(r"^\d+$")
SHARE = re.compile(r"^\d+(\.\d+)?%$")
CLOCK_NOTES = (
    re.compile(r"^(\S+)\s+(\S+)\s+derated\s+early min \S+, late max \S+, spread \S+ ns$"),
    re.compile(r"^(\S+)\s+(\S+)\s+flops\s+earliest \S+ at \S+, latest \S+ at \S+ ns$"),
    re.compile(r"^(\S+)\s+(\S+)\s+budgets\s+mean .* reference \S+ at \S+ ns$"),
)
STANDARD_CELLS = re.compile(r"^standard cells (\d+), (\d+(?:\.\d+)?) um2; macros (\d+), (\d+(?:\.\d+)?) um2(;.*)?$")
UTILIZATION = re.compile(r"^FIGURE utilization_pct (\S+)$")
LAYER_LENGTH = re.compile(r"^wire_length_(.+)_um$")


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
        self.cells, self.cell_area, self.macros, self.macro_area, self.utilization = self.read_utilization()
        self.classes = self.read_classes()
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

    # cells by power class, first table of the slow corner
    def read_classes(self):
        path = os.path.join(self.checks, "power_classes", "table_slow.txt")
        lines = read_lines(path)
        start = next((index for index, line in enumerate(lines) if line.split() == CLASSES_HEADER), None)
        if start is None:
            raise Stop(f"{path}: no header '{' '.join(CLASSES_HEADER)}'")
        classes = {}
        for index in range(start + 1, len(lines)):
            line = lines[index]
            if not line.strip():
                break
            where = f"{path} line {index + 1}"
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
            if cells is not None:
                classes[name] = cells
        if "all" not in classes:
            raise Stop(f"{path}: no line for all classes")
        total = classes.pop("all")
        if sum(classes.values()) != total:
            raise Stop(f"{path}: the classes hold {sum(classes.values())} cells, the all line {total}")
        classes["all"] = total
        parts = [name for name in CLOCK_PARTS if name in classes]
        if parts and (len(parts) != len(CLOCK_PARTS) or CLOCK_BUFFERS in classes):
            raise Stop(f"{path}: the clock buffer classes are neither '{CLOCK_BUFFERS}' nor {' and '.join(CLOCK_PARTS)}")
        if parts:
            merged = {}
            for name, cells in classes.items():
                if name == CLOCK_PARTS[0]:
                    merged[CLOCK_BUFFERS] = sum(classes[part] for part in CLOCK_PARTS)
                merged[name] = cells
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
    lines += section("Cells and area", "figure", cell_rows(columns), labels,
                     "The first five rows come from utilization_layout.txt, the report rows from report.json.",
                     "A dash marks a report without the figure.")
    lines += section("Cells by class", "class", class_rows(columns), labels,
                     "From the first table of power_classes/table_slow.txt. Where the table splits the clock buffers"
                     " into the ungated trunk and the gated clock buffers, the clock buffers row is their sum.",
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
