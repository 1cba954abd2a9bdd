# usage: python3 scripts/check_frozen.py START.def ECO.def

import re
import sys

SHOWN = 5
TRACE_LIMIT = 100

OUTPUT_PINS = re.compile(r"^(X|Y|Z|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT\[\d+\])$")
PASSED = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
REGISTERS = re.compile(r"^sg13g2_(s?df|dl[hl])\w*_\d+$")
TIES = re.compile(r"^sg13g2_tie(hi|lo)$")
CLOCK_GATES = re.compile(r"^sg13g2_slgcp_\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
TREES = ("scan_en", "scan_en_mem", "rst_n", "apb_rst_n")
TREE_CELL = re.compile(rf"^tree_({'|'.join(TREES)})_[0-9]+$")
TREE_NET = re.compile(rf"^tree_({'|'.join(TREES)})_net_[0-9]+$")
PORT_CELL = re.compile(r"^(input|output)[0-9]+$|^scan_out_gate_")
SCAN_OUT = re.compile(r"^scan_out\b")

SECTION = re.compile(r"^(COMPONENTS|PINS|NETS) (\d+) ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*);\s*$", re.S)
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DIRECTION = re.compile(r"\+ DIRECTION (\w+)")
ESCAPE = re.compile(r"\\(.)")


class Stop(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pins = {}
        self.read()

    def read(self):
        try:
            source = open(self.path)
        except OSError as error:
            raise Stop(f"cannot read {self.path}: {error.strerror}")
        declared = {}
        section = None
        entry = ""
        net = None
        in_connections = False
        port = None
        with source:
            for number, line in enumerate(source, 1):
                if section is None:
                    match = SECTION.match(line)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                    continue
                if line.startswith("END "):
                    if line.split()[1] != section:
                        raise Stop(f"{self.path} line {number}: {section} ends with {line.strip()}")
                    if entry:
                        raise Stop(f"{self.path} line {number}: unfinished component {entry.split()[1]}")
                    section = None
                    continue
                text = line.strip()
                if not text:
                    continue

                # components, one entry to each ';'
                if section == "COMPONENTS":
                    entry = f"{entry} {text}" if entry else text
                    if entry.endswith(";"):
                        self.add_cell(entry, number)
                        entry = ""

                # ports and their directions
                elif section == "PINS":
                    if text.startswith("- "):
                        port = plain(text.split()[1])
                        self.ports[port] = None
                    match = DIRECTION.search(text)
                    if match and port is not None:
                        self.ports[port] = match.group(1)

                # connections, up to the first '+' or ';' of each net
                else:
                    if text.startswith("- "):
                        fields = text.split(None, 2)
                        net = plain(fields[1])
                        if net in self.nets:
                            raise Stop(f"{self.path} line {number}: net {net} is listed twice")
                        self.nets[net] = []
                        text = fields[2] if len(fields) > 2 else ""
                        in_connections = True
                    elif not in_connections:
                        continue
                    end = len(text)
                    for mark in ("+", ";"):
                        at = text.find(mark)
                        if at >= 0:
                            end = min(end, at)
                    part = text[:end]
                    if CONNECTION.sub("", part).strip():
                        raise Stop(f"{self.path} line {number}: cannot read the connections of net {net}")
                    for inst, pin in CONNECTION.findall(part):
                        inst = plain(inst)
                        pin = plain(pin)
                        self.nets[net].append((inst, pin))
                        self.pins.setdefault(inst, {})[pin] = net
                    if end < len(text):
                        in_connections = False
        if section is not None:
            raise Stop(f"{self.path}: no END {section}")

        # the sections as declared
        found = {"COMPONENTS": len(self.cells), "PINS": len(self.ports), "NETS": len(self.nets)}
        for name, count in found.items():
            if name not in declared:
                raise Stop(f"{self.path}: no {name} section")
            if declared[name] != count:
                raise Stop(f"{self.path}: {name} declares {declared[name]} entries, {count} read")
        missing = [name for name, direction in self.ports.items() if direction is None]
        if missing:
            raise Stop(f"{self.path}: no direction for port {missing[0]}")

    def add_cell(self, entry, number):
        match = COMPONENT.match(entry)
        if not match:
            raise Stop(f"{self.path} line {number}: cannot read component '{entry[:80]}'")
        name = plain(match.group(1))
        place = PLACE.search(match.group(3))
        place = f"{place.group(1)},{place.group(2)} {place.group(3)}" if place else "unplaced"
        self.cells[name] = (match.group(2), place)

    def master(self, name):
        return self.cells[name][0] if name in self.cells else None

    def drivers(self, net):
        found = []
        for inst, pin in self.nets.get(net, ()):
            if inst == "PIN" and self.ports.get(pin) in ("INPUT", "INOUT") or inst != "PIN" and OUTPUT_PINS.match(pin):
                found.append((inst, pin))
        return found

    def driver(self, inst, pin):
        net = self.pins.get(inst, {}).get(pin)
        if net is None:
            return "unconnected"
        found = self.drivers(net)
        if len(found) != 1:
            return " ".join(sorted(terminal(*end) for end in found)) or "undriven"
        return found[0]

    # Buffers and inverters of the data logic (repair, hold and slew buffers,
    # port buffers) are passed through, so that an ECO may add or remove them
    # on a path. An odd count of inverters is kept in the result.
    def source(self, inst, pin):
        inverted = False
        for _ in range(TRACE_LIMIT):
            found = self.driver(inst, pin)
            if isinstance(found, str):
                break
            inst = found[0]
            master = self.master(inst)
            if master is None or not PASSED.match(master) or inst.startswith(("tree_", "clkbuf_")):
                found = terminal(*found)
                break
            inverted ^= master.startswith("sg13g2_inv_")
            pin = "A"
        else:
            raise Stop(f"{self.path}: more than {TRACE_LIMIT} buffers before {inst}/{pin}")
        return f"{found} inverted" if inverted else found

    def sinks(self, net):
        drivers = self.drivers(net)
        return frozenset(terminal(inst, pin) for inst, pin in self.nets.get(net, ()) if (inst, pin) not in drivers)


def terminal(inst, pin):
    return f"PIN {pin}" if inst == "PIN" else f"{inst}/{pin}"


def label(found):
    return found if isinstance(found, str) else terminal(*found)


def scan_flops(layout):
    return [name for name, (master, place) in layout.cells.items() if SCAN_FLOPS.match(master)]


def scan_chains(layout):
    items = {}
    for flop in scan_flops(layout):
        items[f"{flop} SCD"] = layout.source(flop, "SCD")
    for port, direction in layout.ports.items():
        if not SCAN_OUT.match(port) or direction != "OUTPUT":
            continue
        found = layout.driver("PIN", port)
        if isinstance(found, str) or found[0] == "PIN":
            items[f"port {port}"] = label(found)
            continue
        gate = layout.source(*found)
        inst = gate.rsplit("/", 1)[0]
        inputs = sorted(pin for pin in layout.pins.get(inst, {}) if not OUTPUT_PINS.match(pin))
        items[f"port {port}"] = " ".join([gate] + [f"{pin}<{layout.source(inst, pin)}" for pin in inputs])
    return items


def scan_enables(layout):
    return {f"{flop} SCE": label(layout.driver(flop, "SCE")) for flop in scan_flops(layout)}


def tree_cells(layout):
    return {name: (master, place, " ".join(f"{pin}={net}" for pin, net in sorted(layout.pins.get(name, {}).items())))
            for name, (master, place) in layout.cells.items() if TREE_CELL.match(name)}


def tree_nets(layout):
    return {net: layout.sinks(net) for net in layout.nets if TREE_NET.match(net)}


def ties(layout):
    items = {}
    for name, (master, place) in layout.cells.items():
        if not TIES.match(master):
            continue
        fed = set()
        for net in layout.pins.get(name, {}).values():
            fed |= layout.sinks(net)
        items[name] = (master, place, frozenset(fed))
    return items


def clock_cells(layout):
    return {name: (master, place) for name, (master, place) in layout.cells.items()
            if name.startswith("clkbuf_") or "clockgate$" in name or CLOCK_GATES.match(master)}


def registers(layout):
    return {name: (master, place) for name, (master, place) in layout.cells.items() if REGISTERS.match(master)}


def port_cells(layout):
    return {name: (master, place) for name, (master, place) in layout.cells.items() if PORT_CELL.match(name)}


CLASSES = [
    ("scan chains", scan_chains),
    ("scan enables", scan_enables),
    ("tree cells", tree_cells),
    ("tree nets", tree_nets),
    ("tie cells", ties),
    ("clock cells", clock_cells),
    ("registers", registers),
    ("port cells", port_cells),
]
CELL_CLASSES = (tree_cells, ties, clock_cells, registers, port_cells)


def shown(value):
    if value is None:
        return "absent"
    if isinstance(value, tuple):
        return " ".join(shown(part) for part in value)
    if isinstance(value, frozenset):
        return f"{{{len(value)} pins}}"
    return str(value)


def difference(name, before, after):
    if isinstance(before, tuple) and isinstance(after, tuple) and len(before) == len(after):
        parts = [(old, new) for old, new in zip(before, after) if old != new]
        if len(parts) == 1:
            before, after = parts[0]
    if isinstance(before, frozenset) and isinstance(after, frozenset):
        lost = sorted(before - after)
        gained = sorted(after - before)
        listed = [f"-{pin}" for pin in lost[:3]] + [f"+{pin}" for pin in gained[:3]]
        if len(lost) + len(gained) > len(listed):
            listed.append("...")
        return f"{name}: {' '.join(listed)}"
    return f"{name}: {shown(before)} -> {shown(after)}"


def members_needed(layout, found):
    for title, items in found.items():
        if not items:
            raise Stop(f"{layout.path}: no {title} found")
    for tree in TREES:
        if not any(TREE_CELL.match(name).group(1) == tree for name in found["tree cells"]):
            raise Stop(f"{layout.path}: no cells of tree {tree}")
        if not any(TREE_NET.match(net).group(1) == tree for net in found["tree nets"]):
            raise Stop(f"{layout.path}: no nets of tree {tree}")
    if not any(key.startswith("port ") for key in found["scan chains"]):
        raise Stop(f"{layout.path}: no scan_out ports")


def main():
    if len(sys.argv) != 3:
        raise Stop("usage: python3 scripts/check_frozen.py START.def ECO.def")
    start = Layout(sys.argv[1])
    eco = Layout(sys.argv[2])
    print(f"start {start.path}: {len(start.cells)} cells, {len(start.nets)} nets")
    print(f"eco   {eco.path}: {len(eco.cells)} cells, {len(eco.nets)} nets")

    # both layouts' frozen parts
    before = {title: collect(start) for title, collect in CLASSES}
    after = {title: collect(eco) for title, collect in CLASSES}
    members_needed(start, before)
    members_needed(eco, after)

    # An unknown output pin name would leave scan inputs without a driver in
    # both layouts, which then compare equal.
    undriven = [key for title in ("scan chains", "scan enables") for key, value in before[title].items()
                if value in ("unconnected", "undriven")]
    if undriven:
        raise Stop(f"{start.path}: {len(undriven)} scan pins without a driver, first {undriven[0]}")

    # compare by class
    failed = []
    compared = 0
    print()
    print(f"{'class':<14} {'compared':>9} {'differing':>9}")
    for title, collect in CLASSES:
        old = before[title]
        new = after[title]
        names = sorted(set(old) | set(new))
        differing = [name for name in names if old.get(name) != new.get(name)]
        compared += len(names)
        print(f"{title:<14} {len(names):>9} {len(differing):>9}")
        for name in differing[:SHOWN]:
            print(f"    {difference(name, old.get(name), new.get(name))}")
        if len(differing) > SHOWN:
            print(f"    ... {len(differing) - SHOWN} more")
        if differing:
            failed.append(f"{title} {len(differing)}")

    # scan paths whose buffers changed around the same source
    rebuffered = sum(1 for flop in scan_flops(start) if flop in eco.cells
                     and label(start.driver(flop, "SCD")) != label(eco.driver(flop, "SCD"))
                     and before["scan chains"].get(f"{flop} SCD") == after["scan chains"].get(f"{flop} SCD"))
    print()
    print(f"scan-data inputs with other buffers before the same source: {rebuffered}")

    # the rest of the logic, for the record
    frozen = set()
    for collect in CELL_CLASSES:
        frozen |= set(collect(start)) | set(collect(eco))
    others_before = {name: master for name, (master, place) in start.cells.items()
                     if name not in frozen and not FILL.match(master)}
    others_after = {name: master for name, (master, place) in eco.cells.items()
                    if name not in frozen and not FILL.match(master)}
    added = len(set(others_after) - set(others_before))
    removed = len(set(others_before) - set(others_after))
    resized = sum(1 for name, master in others_before.items() if others_after.get(name, master) != master)
    print(f"other cells, fill excluded: {len(others_before)} before, {len(others_after)} after, "
          f"{added} added, {removed} removed, {resized} resized")

    print()
    if failed:
        print(f"FAIL frozen: {', '.join(failed)}")
        return 1
    print(f"PASS frozen: {compared} items in {len(CLASSES)} classes unchanged")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print(f"ERROR {error}")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
