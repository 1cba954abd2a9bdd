"""Each start net that the change touched, with its cause.

usage: python3 eco/flags/net_causes.py EDITS CUT_REPORT SPLICE_REPORT > OUT.txt

A start net gains pins (a branch), loses pins (a cut), or has a pin joined
again after a cut took its only access; the splice report says whether the
router moved any of its old shapes. Exit 2 on a file that does not read.
"""
import sys
from collections import defaultdict


def read(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        print(f"ERROR cannot read {path}: {error.strerror}")
        sys.exit(2)


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    edits, cut_report, splice_report = (read(path) for path in argv[1:])
    new = {line.split()[1] for line in edits if line.startswith("new ")}
    gained, lost, rejoined, moved = defaultdict(list), defaultdict(list), defaultdict(list), defaultdict(int)
    for line in edits:
        words = line.split()
        if words[0] == "join" and words[1] not in new:
            gained[words[1]].append(f"{words[2]}/{words[3]}")
        elif words[0] == "cut":
            lost[words[1]].append(f"{words[2]}/{words[3]}")
    for line in cut_report:
        words = line.split()
        if words and words[0] == "rejoin":
            pin = f"{words[2]}/{words[3]}"
            if pin not in gained[words[1]]:
                rejoined[words[1]].append(pin)
    for line in splice_report:
        if line.startswith("moved "):
            moved[line.split()[1].rstrip(":")] += 1
    nets = sorted(set(gained) | set(lost) | set(rejoined))
    print(f"{len(nets)} start nets touched, {len(new)} new nets")
    for net in nets:
        causes = []
        if gained[net]:
            causes.append("gains " + ", ".join(gained[net]))
        if lost[net]:
            causes.append("loses " + ", ".join(lost[net]))
        if rejoined[net]:
            causes.append("joins again " + ", ".join(rejoined[net]))
        if moved[net]:
            causes.append(f"{moved[net]} old elements moved by the router")
        print(f"{net}: " + "; ".join(causes))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
