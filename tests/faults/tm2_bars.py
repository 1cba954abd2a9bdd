# usage: $PYTHON_EXE tests/faults/tm2_bars.py OUT_DIR
# Two TopMetal2 bars side by side in each layout, for the TM2.bR check.

import os
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

# name: (width of the first bar, width of the second, gap, run), in um
CASES = {
    "tm2_close": (10.0, 10.0, 3.0, 60.0),
    "tm2_one_wide": (10.0, 2.0, 3.0, 60.0),
    "tm2_apart": (10.0, 10.0, 6.0, 60.0),
    "tm2_short_run": (10.0, 10.0, 3.0, 40.0),
    "tm2_narrow": (4.0, 4.0, 3.0, 60.0),
}


def draw(path, first_width, second_width, gap, run):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TM2_BARS")
    metal = layout.layer(134, 0)
    um = 1 / layout.dbu
    top.shapes(metal).insert(db.Box(0, 0, int(run * um), int(first_width * um)))
    bottom = int((first_width + gap) * um)
    top.shapes(metal).insert(db.Box(0, bottom, int(run * um), bottom + int(second_width * um)))
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for name, sizes in CASES.items():
    draw(os.path.join(out, name + ".gds"), *sizes)
