import re
import sys

# usage: pin_order.py FINAL.def OUT.txt
# Lists the block's signal pins edge by edge, as they lie in the routed DEF:
# west and east edges from the south end, south and north from the west end.
def_path, out_path = sys.argv[1:3]
text = open(def_path).read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

edges = {"west": [], "east": [], "south": [], "north": []}
for entry in pins_section.split(";\n"):
    name = re.search(r"^\s*- (\S+)", entry)
    if not name or "+ USE SIGNAL" not in entry:
        continue
    layer = re.search(r"\+ LAYER (\S+)", entry).group(1)
    x, y = (int(value) for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry).groups())
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    position = y if edge in ("west", "east") else x
    edges[edge].append((position, name.group(1).replace("\\", ""), layer))

with open(out_path, "w") as out:
    out.write(f"# redondela_tv pin order, from {def_path.split('/')[-1]}\n")
    out.write("# edge, then one pin a line: name, layer, position along the edge in um\n")
    for edge, pins in edges.items():
        out.write(f"\nedge {edge}\n")
        for position, name, layer in sorted(pins):
            out.write(f"{name} {layer} {position / units:.3f}\n")
print(f"pin order: {sum(len(pins) for pins in edges.values())} pins in {out_path}")
