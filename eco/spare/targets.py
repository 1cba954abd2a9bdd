"""Judges the own targets of release 1.6 against release 1.5.

usage: python3 eco/spare/targets.py POWER_TXT GATING_TXT UTILIZATION_TXT LAYOUT_DEF PENDING > OUT.txt

The power check's figures (standard cells at the slow corner for the full,
quarter and idle runs, with min_hits at 0), the clock-gating check's share
of the function's flip-flops behind gates, and the utilization check's
figure against the pool's share of the core, taken from the layout. A miss
that signoff/pending lists as own:redondela_tv_spare:NAME is OPEN; any other
miss FAILs (exit 1), and a file or figure that does not read is an ERROR
(exit 2).
"""
import re
import sys

from layout_units import Layout, LayoutError

# release 1.5's figures at the slow corner and its utilization (run 32)
FULL_1_5 = 31.785
IDLE_1_5 = 0.611
UTILIZATION_1_5 = 55.99
AREA_1_1 = 666607.0

FULL_SPREAD = 0.005
IDLE_SPREAD = 0.02
IDLE_SHARE = 0.15
QUARTER_SHARE = 0.40
GATED_SHARE = 90.0
POOL_SHARE = (0.010, 0.030)
# the utilization figure is printed to two decimals
ROUNDING = 0.01

PENDING_KEY = "own:redondela_tv_spare:"


class Stop(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise Stop(f"cannot read {path}: {error.strerror}")


def power(lines, path):
    found = {}
    pattern = re.compile(r"^slow: (full|quarter|idle)\s+standard cells\s+(\d+\.\d+) mW")
    for line in lines:
        match = pattern.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    for load in ("full", "quarter", "idle"):
        if load not in found:
            raise Stop(f"{path}: no standard-cell power of the {load} run at the slow corner")
    return found


def figure(lines, path, name):
    pattern = re.compile(rf"^FIGURE {name} (\d+(\.\d+)?)$")
    for line in lines:
        match = pattern.match(line)
        if match:
            return float(match.group(1))
    raise Stop(f"{path}: no FIGURE {name} line")


def core_area(lines, path):
    for line in lines:
        match = re.match(r"^core \S+ x \S+ um, (\d+) um2$", line)
        if match:
            return float(match.group(1))
    raise Stop(f"{path}: no core line")


def main(argv):
    if len(argv) != 6:
        raise Stop(__doc__.strip().splitlines()[2])
    power_path, gating_path, utilization_path, def_path, pending_path = argv[1:]
    loads = power(read(power_path), power_path)
    gating_lines = read(gating_path)
    share = figure(gating_lines, gating_path, "clock_gated_pct")
    spare_line = [line for line in gating_lines if line.startswith("spare flip-flops ")]
    utilization_lines = read(utilization_path)
    utilization = figure(utilization_lines, utilization_path, "utilization_pct")
    core = core_area(utilization_lines, utilization_path)
    try:
        layout = Layout(def_path)
    except LayoutError as error:
        raise Stop(f"{def_path}: {error}")
    pool = sum(width * height for name, (_, _, _, width, height) in layout.cells.items() if name.startswith("spare_"))
    buffers = sum(width * height for name, (_, _, _, width, height) in layout.cells.items()
                  if re.match(r"tree_\w+_spare_\d+$", name))
    if not pool:
        raise Stop(f"{def_path}: no spare cell")
    listed = {line.split()[0][len(PENDING_KEY):] for line in read(pending_path) if line.startswith(PENDING_KEY)}

    rise = utilization - UTILIZATION_1_5
    allowed = 100 * (pool + buffers) / core
    items = [
        ("full_slow", abs(loads["full"] / FULL_1_5 - 1) <= FULL_SPREAD,
         f"full-load standard-cell power {loads['full']:.3f} mW, {100 * (loads['full'] / FULL_1_5 - 1):+.2f}% "
         f"against 1.5's {FULL_1_5:.3f}, within 0.5%"),
        ("idle_slow", abs(loads["idle"] / IDLE_1_5 - 1) <= IDLE_SPREAD,
         f"idle standard-cell power {loads['idle']:.3f} mW, {100 * (loads['idle'] / IDLE_1_5 - 1):+.2f}% "
         f"against 1.5's {IDLE_1_5:.3f}, within 2%"),
        ("idle_share", loads["idle"] <= IDLE_SHARE * loads["full"],
         f"idle {100 * loads['idle'] / loads['full']:.1f}% of full load, at most 15%"),
        ("quarter_share", loads["quarter"] <= QUARTER_SHARE * loads["full"],
         f"quarter load {100 * loads['quarter'] / loads['full']:.1f}% of full load, at most 40%"),
        ("clock_gating", share >= GATED_SHARE and len(spare_line) == 1,
         f"{share:.2f}% of the function's flip-flops behind a clock gate, at least 90%, "
         f"{spare_line[0] if spare_line else 'no line for the spare flip-flops'}"),
        ("pool_area", POOL_SHARE[0] <= pool / AREA_1_1 <= POOL_SHARE[1],
         f"pool {pool:.0f} um2, {100 * pool / AREA_1_1:.2f}% of 1.1's standard-cell area, 1.0% to 3.0%"),
        ("utilization", rise <= allowed + ROUNDING,
         f"utilization {utilization:.2f}%, {rise:+.2f} points from 1.5's {UTILIZATION_1_5:.2f}%, at most the pool's "
         f"{100 * pool / core:.2f} and its tree buffers' {100 * buffers / core:.2f} points"),
    ]
    failed = 0
    for name, passed, text in items:
        if passed:
            print(f"PASS {name}: {text}")
        elif name in listed:
            print(f"OPEN {name}: {text} (listed in signoff/pending)")
        else:
            print(f"FAIL {name}: {text}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Stop as stop:
        print(f"ERROR {stop}")
        sys.exit(2)
