# The kit's recommended rule TM2.bR: TopMetal2 lines at least 5.0 um apart
# where one of them is wider than 5.0 um and they run side by side for more
# than 50.0 um. Power straps, rings and fill are held to it like any line.

import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
LAYERS = {"drawing": (134, 0), "fill": (134, 22)}
SHOWN = 20


def stop(text):
    print(f"ERROR {text}")
    sys.exit(2)


def layout_path():
    if "gds" in globals():
        return globals()["gds"]
    if len(sys.argv) == 2:
        return sys.argv[1]
    stop("usage: $PYTHON_EXE scripts/tm2_spacing.py LAYOUT.gds, or klayout -b -r scripts/tm2_spacing.py -rd gds=LAYOUT.gds")


def main():
    path = layout_path()
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    if top.bbox().empty():
        stop(f"{path} has no shapes")
    dbu = layout.dbu

    metal = db.Region()
    counts = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        counts[name] = shapes.count()
        metal += shapes
    metal.merge()

    # Wide parts survive shrinking by just over half the width and growing
    # back, so a line exactly 5.0 um wide is not taken as wide.
    half = int(round(WIDTH_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # edges of any line that face a wide part closer than the space, over a
    # projected run longer than the limit
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    # Unshielded, so that two wide lines that are both in either layer are
    # found, each place once from each side; the places are then merged.
    pairs = metal.separation_check(wide, space, False, db.Region.Projection, None, run, None, False)
    places = pairs.polygons().merged()

    print(f"{top.name}: TopMetal2 {counts['drawing']} drawn and {counts['fill']} fill shapes, "
          f"{wide.count()} parts wider than {WIDTH_UM} um")
    for index, place in enumerate(places.each()):
        if index == SHOWN:
            print(f"  ... {places.count() - SHOWN} more")
            break
        box = place.bbox()
        print(f"  ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}): "
              f"{min(box.width(), box.height()) * dbu:.3f} um apart over {max(box.width(), box.height()) * dbu:.3f} um")

    violations = places.count()
    print(f"FIGURE tm2_br_violations {violations}")
    if violations:
        print(f"FAIL TM2.bR: {violations} places where TopMetal2 lines are under {SPACE_UM} um apart "
              f"beside a line wider than {WIDTH_UM} um over more than {RUN_UM} um")
        sys.exit(1)
    print(f"PASS TM2.bR: wide TopMetal2 lines at least {SPACE_UM} um from their neighbours over runs of more than {RUN_UM} um")


main()
