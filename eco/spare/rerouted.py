# python3 eco/spare/rerouted.py START.def FINAL.def > OUT.txt
"""Nets whose wiring differs between two layouts, by cause: new nets, start
nets that gained or lost pins, and start nets that only the router moved,
with clock and tree nets apart."""
import re
import sys
from collections import Counter


class BadInput(Exception):
    pass


def nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")
    found = {}
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        end = text.find(f"\nEND {section}")
        if section == "NETS" and (start < 0 or end < 0):
            raise BadInput(f"{path} has no NETS section")
        if section == "SPECIALNETS":
            continue
        body = text[start:end]
        listed = int(re.match(r"\nNETS (\d+) ;", body).group(1))
        for entry in body.split("\n    - ")[1:]:
            head, _, wiring = entry.partition("+ ROUTED")
            name = head.split()[0].replace("\\", "")
            pins = frozenset(pin.replace("\\", "") for pin in re.findall(r"\( (\S+ \S+) \)", head.split("+", 1)[0]))
            use = re.search(r"\+ USE (\w+)", entry)
            found[name] = (pins, wiring.strip(), use.group(1) if use else "SIGNAL")
        if len(found) != listed:
            raise BadInput(f"{path}: {len(found)} nets read of {listed}")
    return found


def kind(name, use):
    if use == "CLOCK":
        return "clock"
    if name.startswith("tree_"):
        return "tree"
    return "signal"


def main(start_path, final_path):
    start = nets(start_path)
    final = nets(final_path)
    causes = Counter()
    examples = {}
    for name, (pins, wiring, use) in final.items():
        if name not in start:
            cause = "new"
        elif start[name][0] != pins:
            cause = "pins changed"
        elif start[name][1] != wiring:
            cause = "moved by the router"
        else:
            continue
        key = (cause, kind(name, use))
        causes[key] += 1
        examples.setdefault(key, name)
    gone = [name for name in start if name not in final]
    print(f"nets of {final_path} whose wiring differs from {start_path}")
    print(f"{'cause':22s} {'kind':7s} {'nets':>6s}  example")
    for (cause, net_kind), count in sorted(causes.items()):
        print(f"{cause:22s} {net_kind:7s} {count:6d}  {examples[(cause, net_kind)]}")
    print(f"{'total':30s} {sum(causes.values()):6d}")
    print(f"start nets gone: {len(gone)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    try:
        main(*sys.argv[1:])
    except BadInput as error:
        print(f"ERROR rerouted: {error}")
        sys.exit(2)
