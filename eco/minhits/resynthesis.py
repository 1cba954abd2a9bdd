#!/usr/bin/env python3
"""Compare resynthesized netlists with release 1.1's, for the resynthesis
trials of release 1.5 (make IMPL=minhits report-minhits-resynthesis).

Flat netlists: the count of cells, and the sum over cell types of the
difference in count against the reference. Logic cells of a flat netlist
have no names that carry over, so this sum is a lower bound of the cells
that changed.

Netlists of the units form: for each module, its cells in the reference and
in the trial, and whether the module's text is the same character for
character.

Exits 2 where a file is missing or holds no cells or modules.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(', re.M)
MODULE = re.compile(r'^module\s+(\S+?)\s*\(.*?^endmodule', re.M | re.S)


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as f:
            return f.read()
    except OSError as err:
        fail(f"{path}: {err}")


def cell_types(path):
    counts = collections.Counter(CELL.findall(read(path)))
    if not counts:
        fail(f"{path}: no cells")
    return counts


def modules(path):
    found = {m.group(1): m.group(0) for m in MODULE.finditer(read(path))}
    if not found:
        fail(f"{path}: no modules")
    return found


def labelled(items):
    pairs = []
    for item in items:
        if '=' not in item:
            fail(f"'{item}' is not LABEL=FILE")
        pairs.append(item.split('=', 1))
    return pairs


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    ap.add_argument('--flat-reference', required=True)
    ap.add_argument('--flat', action='append', default=[], help='LABEL=FILE')
    ap.add_argument('--units-reference', required=True)
    ap.add_argument('--units', action='append', default=[], help='LABEL=FILE')
    args = ap.parse_args()

    ref = cell_types(args.flat_reference)
    print("Flat netlists against release 1.1's")
    print()
    print(f"{'trial':44s} {'cells':>7s} {'sum |diff| by type':>19s}")
    print(f"{'release 1.1 (reference)':44s} {sum(ref.values()):7d} {0:19d}")
    for label, path in labelled(args.flat):
        got = cell_types(path)
        diff = sum(abs(ref[k] - got[k]) for k in set(ref) | set(got))
        print(f"{label:44s} {sum(got.values()):7d} {diff:19d}")
    print()

    ref_units = modules(args.units_reference)
    trials = [(label, modules(path)) for label, path in labelled(args.units)]
    print("Units form: cells of each module, and whether its text equals release 1.1's units build")
    print()
    head = f"{'module':14s} {'1.1':>7s}"
    for label, _ in trials:
        head += f" | {label:>32s}"
    print(head)
    for name, text in ref_units.items():
        line = f"{name:14s} {len(CELL.findall(text)):7d}"
        for label, found in trials:
            other = found.get(name)
            if other is None:
                line += f" | {'missing':>32s}"
            else:
                same = 'same text' if other == text else 'differs'
                line += f" | {len(CELL.findall(other)):7d} {same:>24s}"
        print(line)
    for label, found in trials:
        extra = sorted(set(found) - set(ref_units))
        if extra:
            print(f"{label}: modules not in 1.1's units build: {' '.join(extra)}")


if __name__ == '__main__':
    main()
