# usage: check_handoff_sdc.py ORIGINAL.txt HANDOFF.txt [ORIGINAL.txt HANDOFF.txt ...]
# Pairs of port slacks from flow/port_slacks.tcl, the same layout and corner
# under the source SDC and under its hand-off copy. Exit 1 on a difference,
# 2 on a file that cannot be read or does not match its pair.
import re
import sys

# The hand-off reference is the register nearest the mean at all three
# corners, and its arrival lies a few ps from each corner's mean (the
# *_reference.txt files list it). At one corner alone the helper picks the
# register nearest that corner's mean, so slacks are held to 5 ps, the
# tolerance of the Liberty test.
LIMIT_PS = 5.0


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    header = re.match(r"# port, direction, worst setup slack, worst hold slack \(ns\) at (\S+), (\S+)$",
                      lines[0] if lines else "")
    if not header:
        stop(f"{path} has no header")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            stop(f"unread line in {path}: {line}")
        rows[fields[0]] = fields[2:]
    if not rows:
        stop(f"{path} lists no port")
    return header.group(1), header.group(2), rows


if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
    stop("usage: check_handoff_sdc.py ORIGINAL.txt HANDOFF.txt [ORIGINAL.txt HANDOFF.txt ...]")

failed = 0
for original_path, handoff_path in zip(sys.argv[1::2], sys.argv[2::2]):
    corner, original_sdc, original = read(original_path)
    handoff_corner, handoff_sdc, handoff = read(handoff_path)
    if corner != handoff_corner or set(original) != set(handoff):
        stop(f"{original_path} and {handoff_path} are not one corner with the same ports")
    timed = 0
    worst = 0.0
    for port in sorted(original):
        for kind, ours, theirs in zip(("setup", "hold"), original[port], handoff[port]):
            if ours == "none" and theirs == "none":
                continue
            if "none" in (ours, theirs):
                print(f"FAIL {corner} {port}: {kind} slack {ours} under {original_sdc}, {theirs} under {handoff_sdc}")
                failed += 1
                continue
            timed += 1
            difference = (float(theirs) - float(ours)) * 1000
            worst = max(worst, abs(difference))
            if abs(difference) > LIMIT_PS:
                print(f"FAIL {corner} {port}: {kind} slack {ours} under {original_sdc}, {theirs} under {handoff_sdc}")
                failed += 1
    print(f"{handoff_sdc} at {corner}: {timed} port slacks, largest difference {worst:.1f} ps from {original_sdc}")

if failed:
    print(f"FAIL hand-off SDC: {failed} port slacks differ by more than {LIMIT_PS:g} ps or are missing")
    sys.exit(1)
print(f"PASS hand-off SDC: every port slack within {LIMIT_PS:g} ps of the source constraints")
