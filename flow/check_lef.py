# usage: $PYTHON_EXE flow/check_lef.py BLOCK.lef FINAL.def TECH.lef
# Exit 1 on a missing or wrong item of the abstract, 2 when an input cannot be read.
import re
import sys

import klayout.db as db

lef_path, def_path, tech_path = sys.argv[1:4]
units = 1000
routing = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
failures = []


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def check(condition, message):
    print(f"{'PASS' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def um(value):
    return round(float(value) * units)


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            found.append((layer, db.Box(*(um(value) for value in match.groups()))))
        elif re.match(r"\s*(RECT|POLYGON|VIA)\b", line):
            stop(f"unread shape line in {lef_path}: {line.strip()}")
    return found


lef = read(lef_path)
layout = read(def_path)
tech = read(tech_path)

# the layout's pins
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
x0, y0, x1, y1 = (int(value) * units // def_units
                  for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout).groups())
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", layout, re.S | re.M)
if not section:
    stop(f"no PINS in {def_path}")
def_pins = {}
def_straps = {}
for entry in section.group(1).split(";\n"):
    name = re.search(r"^\s*- (\S+) \+ NET", entry)
    if not name:
        continue
    name = name.group(1).replace("\\", "")
    if "+ USE SIGNAL" in entry:
        port = re.search(r"\+ DIRECTION (\w+).*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                         r"\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not port or port.group(9) != "N":
            stop(f"unread pin {name} in {def_path}: one shape, placed N, is expected")
        direction, layer, left, bottom, right, top, x, y = port.groups()[:8]
        x, y = int(x), int(y)
        shape = db.Box(int(left) + x, int(bottom) + y, int(right) + x, int(top) + y)
        def_pins[name] = (direction, layer, shape.transformed(db.ICplxTrans(units / def_units)))
    else:
        full = 0
        for found in re.finditer(r"\+ LAYER TopMetal1 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            bottom, top = int(found.group(2)), int(found.group(4))
            full += (top - bottom) * units // def_units == y1 - y0
        def_straps[name] = full
if not def_pins:
    stop(f"no signal pins in {def_path}")

# outline
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", lef, re.S | re.M)
if not macro:
    stop(f"no MACRO in {lef_path}")
body = macro.group(2)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
check(re.search(r"^\s*CLASS BLOCK\s*;", body, re.M) is not None, "class BLOCK")
check(size is not None and (um(size.group(1)), um(size.group(2))) == (x1 - x0, y1 - y0),
      f"outline {(x1 - x0) / units:g} x {(y1 - y0) / units:g} um as the layout's die")
die = db.Box(0, 0, x1 - x0, y1 - y0)

# signal pins, each on its edge with the layout's layer and shape
lef_pins = {}
for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
    use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
    lef_pins[name] = (use.group(1) if use else None, direction.group(1) if direction else None, shapes(pin))
signals = {name: pin for name, pin in lef_pins.items() if pin[0] == "SIGNAL"}
check(set(signals) == set(def_pins),
      f"{len(signals)} signal pins, as the layout's {len(def_pins)}"
      + "".join(f"; missing {name}" for name in sorted(set(def_pins) - set(signals))[:10])
      + "".join(f"; extra {name}" for name in sorted(set(signals) - set(def_pins))[:10]))
wrong = []
edges = {}
for name in sorted(set(signals) & set(def_pins)):
    direction, layer, shape = def_pins[name]
    pin_shapes = signals[name][2]
    shape = shape.moved(-x0, -y0)
    touching = [edge for edge, at in (("west", shape.left == 0), ("east", shape.right == die.right),
                                      ("south", shape.bottom == 0), ("north", shape.top == die.top)) if at]
    if signals[name][1] != direction or pin_shapes != [(layer, shape)] or len(touching) != 1:
        wrong.append(name)
        continue
    key = (touching[0], layer)
    edges[key] = edges.get(key, 0) + 1
check(not wrong, "every signal pin has the layout's direction, layer and shape, on one edge"
      + (f"; not so: {' '.join(wrong[:10])}" if wrong else ""))
print("pins by edge: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))

# supply straps on TopMetal1
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = lef_pins.get(name)
    straps = [shape for layer, shape in pin[2] if shape.bottom == 0 and shape.top == die.top] if pin else []
    layers = sorted({layer for layer, shape in pin[2]}) if pin else []
    check(pin is not None and pin[0] == use and layers == ["TopMetal1"] and def_straps.get(name) and
          len(straps) == def_straps[name],
          f"{name} is a {use} pin of {len(straps)} TopMetal1 straps over the die height, "
          f"as the layout's {def_straps.get(name, 0)}")

# obstructions: Metal1 to TopMetal1 blocked over the die but for the pins,
# which stay free within their layer's spacing
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
blocked = shapes(obstruction.group(1)) if obstruction else []
for layer in routing:
    cover = db.Region([shape for found, shape in blocked if found == layer]).merged()
    pins = db.Region([shape for pin in lef_pins.values() for found, shape in pin[2] if found == layer]).merged()
    rule = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", tech, re.S | re.M)
    space = re.search(r"SPACINGTABLE.*?WIDTH\s+\S+\s+(\S+)|^\s*SPACING\s+(\S+)\s*;", rule.group(1), re.S | re.M) if rule else None
    if not space:
        stop(f"no spacing of {layer} in {tech_path}")
    halo = um(space.group(1) or space.group(2))
    open_area = db.Region(die) - cover - pins.sized(halo)
    check(not cover.is_empty() and open_area.is_empty() and (cover & pins).is_empty(),
          f"{layer} blocked over the die but for {pins.count()} pin shapes and {halo / units:g} um around them"
          + ("" if open_area.is_empty() else f"; {open_area.area() / units**2:.1f} um2 open elsewhere")
          + ("" if (cover & pins).is_empty() else "; a pin is under the obstruction"))

# nothing above TopMetal1
layers_named = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
check(not layers_named & {"TopMetal2", "TopVia2"}, "no shape on TopMetal2 or TopVia2")
check(layers_named <= set(routing), f"shapes only on {', '.join(routing)}"
      + "".join(f"; also {layer}" for layer in sorted(layers_named - set(routing))))

if failures:
    print(f"FAIL LEF abstract {lef_path}: {len(failures)} items wrong or missing")
    sys.exit(1)
print(f"PASS LEF abstract {lef_path}")
