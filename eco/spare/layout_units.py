import os
import re
from collections import Counter

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"))
LEF_FILES = ["sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]

UNITS = ["u_hit_ingress", "u_time_walk", "u_hit_convert", "u_frame_store", "u_centroid_div", "u_moment_unit",
         "u_eigen_solver", "u_track_egress", "u_bypass_pipe", "u_apb_bridge", "u_reg_file", "u_core_reset"]
FLOW_CELLS = [
    ("clock", re.compile(r"clkbuf_|clockgate\$")),
    ("tree", re.compile(r"tree_")),
    ("repair", re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+$")),
    ("hold", re.compile(r"hold\d+$")),
    ("port", re.compile(r"(input|output)\d+$|scan_out_gate_\d+$")),
    ("antenna", re.compile(r"ANTENNA_")),
    ("spare", re.compile(r"spare_")),
]
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


class LayoutError(Exception):
    pass


def read_lef():
    sizes = {}
    outputs = {}
    for name in LEF_FILES:
        macro = pin = None
        path = os.path.join(PLATFORM, "lef", name)
        if not os.path.exists(path):
            raise LayoutError(f"no LEF {path}")
        for line in open(path):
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
    return sizes, outputs


def section(text, name):
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name)
    if start < 0 or end < 0:
        raise LayoutError(f"no {name} section")
    return text[start:end]


class Layout:
    """Placed cells, fences and signal nets of a DEF."""

    def __init__(self, def_file):
        if not os.path.exists(def_file):
            raise LayoutError(f"no DEF {def_file}")
        self.sizes, self.outputs = read_lef()
        text = open(def_file).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
        if not units or not die:
            raise LayoutError(f"{def_file} has no units or die area")
        self.scale = float(units.group(1))
        self.die = [float(value) / self.scale for value in die.groups()]

        placed = re.compile(r"^\s*- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
        self.cells = {}
        self.macros = {}
        listed = 0
        components = section(text, "COMPONENTS")
        for line in components.split(";"):
            if line.strip().startswith("- "):
                listed += 1
        for inst, master, _, _, x, y, orient in placed.findall(components):
            if master not in self.sizes:
                raise LayoutError(f"{inst} is a {master}, which no LEF read here defines")
            width, height = self.sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            entry = (master, float(x) / self.scale, float(y) / self.scale, width, height)
            if master.startswith("RM_IHPSG13"):
                self.macros[inst.replace("\\", "")] = entry
            else:
                self.cells[inst.replace("\\", "")] = entry
        if listed != len(self.cells) + len(self.macros):
            raise LayoutError(f"{listed - len(self.cells) - len(self.macros)} components are not placed or not read")
        if not self.cells:
            raise LayoutError(f"no placed cells in {def_file}")

        self.fences = {}
        if "\nREGIONS " in text:
            for name, x0, y0, x1, y1 in re.findall(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section(text, "REGIONS")):
                self.fences[name] = tuple(float(value) / self.scale for value in (x0, y0, x1, y1))

        self.nets = []
        for entry in section(text, "NETS").split("\n    - ")[1:]:
            head = entry.split("+", 1)[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            name = head.split()[0] if head.split() else ""
            self.nets.append((name.replace("\\", ""), "USE CLOCK" in entry[:len(head) + 40], pins))

    def centre(self, inst):
        _, x, y, width, height = self.cells[inst]
        return x + width / 2, y + height / 2

    def fence_of(self, inst):
        x, y = self.centre(inst)
        for name, (x0, y0, x1, y1) in self.fences.items():
            if x0 <= x < x1 and y0 <= y < y1:
                return name
        return None

    def flow_class(self, inst):
        for key, pattern in FLOW_CELLS:
            if pattern.match(inst):
                return key
        return None

    def is_logic(self, inst):
        """A cell of the function or its repairs: no fill, tap, diode, spare,
        clock or tree cell."""
        master = self.cells[inst][0]
        if master.startswith(NOT_LOGIC) or master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            return False
        return self.flow_class(inst) not in ("clock", "tree", "antenna", "spare")

    def trace_units(self):
        """Unit of every logic cell: named registers keep theirs, and each
        unnamed cell takes the unit of most of its traced neighbours, one
        logic level a pass."""
        label = {}
        for inst in self.cells:
            head = inst.split(".")[0]
            if head in UNITS:
                label[inst] = head
        skip_pins = {"CLK", "GATE", "GCLK", "SCE", "SCD", "RESET_B"}
        neighbours = {inst: [] for inst in self.cells}
        for _, clock, pins in self.nets:
            if clock:
                continue
            driver = None
            sinks = []
            for inst, pin in pins:
                if inst == "PIN" or inst not in self.cells or pin in skip_pins:
                    continue
                if pin in self.outputs[self.cells[inst][0]]:
                    driver = inst
                else:
                    sinks.append(inst)
            if driver is None or not sinks or len(sinks) > 24:
                continue
            for sink in sinks:
                neighbours[driver].append(sink)
                neighbours[sink].append(driver)
        pending = [inst for inst in self.cells if inst not in label and self.is_logic(inst)]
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
        return label
