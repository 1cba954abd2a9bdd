# usage: liberty_check.py BLOCK.txt VIEW.txt [BLOCK.txt VIEW.txt ...]
# Pairs of figures from scripts/liberty_check.tcl: the routed block against its
# Liberty view, per port. Exit 1 on a difference over the limit, 2 on a file
# that cannot be read or does not match its pair. Setup and the latest output
# are held to the limit both ways, hold and the earliest output only where the
# view is the more optimistic.
import re
import sys

LIMIT_PS = 5.0
LIMIT_SHARE = 0.02
GROUPS = ["hit_input", "hit_ready", "trk_ready", "track_output", "bypass_input", "bypass_output",
          "apb_input", "apb_output", "scan_input", "scan_output", "scan_enable"]


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# "):
        stop(f"{path} has no header")
    side, mode, corner = (field.strip() for field in lines[0][2:].split(":")[0].split(","))
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6 or fields[0] not in GROUPS:
            stop(f"unread line in {path}: {line}")
        rows[(fields[1], fields[2])] = fields
    return side, mode, corner, rows


def value(text):
    return None if text == "none" else float(text)


if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
    stop("usage: liberty_check.py BLOCK.txt VIEW.txt [BLOCK.txt VIEW.txt ...]")

failed = 0
noted = 0
for block_path, view_path in zip(sys.argv[1::2], sys.argv[2::2]):
    block_side, mode, corner, block = read(block_path)
    view_side, view_mode, view_corner, view = read(view_path)
    if (block_side, view_side) != ("block", "view") or (mode, corner) != (view_mode, view_corner):
        stop(f"{block_path} and {view_path} are not the block and the view of one mode and corner")
    if set(block) != set(view):
        stop(f"{block_path} and {view_path} list different ports")

    print(f"\n{mode} mode, {corner} corner: block against view (ns), worst difference (ps)")
    print(f"{'group':<14} {'ports':>5}  {'setup or latest out':<26} {'hold or earliest out':<26}")
    for group in GROUPS:
        ports = [key for key in block if block[key][0] == group]
        if not ports:
            stop(f"{block_path} has no port of {group}")
        summary = []
        for column in (4, 5):
            worst = None
            for key in ports:
                ours, theirs = value(block[key][column]), value(view[key][column])
                name = " ".join(key)
                if ours is None and theirs is None:
                    continue
                kind = "setup or latest output" if column == 4 else "hold or earliest output"
                if ours is None or theirs is None:
                    print(f"FAIL {mode} {corner} {name}: {kind} only in the {'view' if ours is None else 'block'}")
                    failed += 1
                    continue
                difference = (theirs - ours) * 1000
                over = abs(difference) > max(LIMIT_PS, LIMIT_SHARE * abs(ours) * 1000)
                # A view that asks for more hold, or gives an earlier output,
                # than the block only costs the chip margin.
                safe = column == 5 and (difference > 0) == (block[key][3] == "input")
                if over and safe:
                    noted += 1
                    print(f"NOTE {mode} {corner} {name}: {kind} {ours:.4f} in the block, {theirs:.4f} in the view, "
                          f"on the safe side")
                elif over:
                    print(f"FAIL {mode} {corner} {name}: {kind} {ours:.4f} in the block, {theirs:.4f} in the view")
                    failed += 1
                if worst is None or abs(difference) > abs(worst[2]):
                    worst = (ours, theirs, difference)
            summary.append("none" if worst is None else f"{worst[0]:7.4f} {worst[1]:7.4f} {worst[2]:+6.1f}")
        print(f"{group:<14} {len(ports):>5}  {summary[0]:<26} {summary[1]:<26}")

if failed:
    print(f"\nFAIL Liberty views: {failed} figures differ from the block by more than {LIMIT_PS:g} ps or {LIMIT_SHARE:.0%}")
    sys.exit(1)
print(f"\nPASS Liberty views within {LIMIT_PS:g} ps or {LIMIT_SHARE:.0%} of the block at every port"
      + (f", but for {noted} hold or earliest-output figures on the safe side" if noted else ""))
