import os
import re
import sys

import pya

# run as: klayout -zz -r flow/stream_gds.py -rd def_file=IN.def -rd gds_file=OUT.gds
environment = os.environ
platform = environment["PLATFORM_DIR"]
top_name = environment["DESIGN_NAME"]
lefs = [environment["TECH_LEF"], environment["SC_LEF"]] + environment["ADDITIONAL_LEFS"].split()
cell_gds = environment["GDS_FILES"].split()
allowed_empty = re.compile(environment["GDS_ALLOW_EMPTY"])

# The technology's LEF paths are given in full: relative ones count from the
# DEF's folder, and a DEF read from elsewhere then loses its signal vias with
# no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# the LEF views of the cells give way to their drawn layouts, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1

# signal vias must come through from the DEF
via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
via_instances = sum(1 for instance in merged_top.each_inst() if instance.cell.name.startswith("VIA_"))
print(f"stream: {via_cells} via cells, {via_instances} via instances in the top cell")
if via_instances == 0:
    print("stream: the top cell has no vias")
    errors += 1

merged.write(gds_file)
print(f"stream: wrote {gds_file}")
sys.exit(1 if errors else 0)
