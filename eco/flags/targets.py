"""Judges the own targets of release 1.7 against release 1.6.

usage: python3 eco/flags/targets.py POWER_TXT GATING_TXT UTILIZATION_TXT CHAINS_TXT PENDING > OUT.txt

The power check's figures (standard cells at the slow corner for the full,
quarter and idle runs, with min_hits at 0), the clock-gating check's share
of the function's flip-flops behind gates with the used spare flip-flops
among them, the utilization, which no cell may change, and the chain
report's lengths against the ones that the interface states. A miss that
signoff/pending lists as own:redondela_tv_flags:NAME is OPEN; any other miss
FAILs (exit 1), and a file or figure that does not read is an ERROR (exit 2).
"""
import re
import sys

# release 1.6's figures at the slow corner and its utilization (run 37)
FULL_1_6 = 31.802
IDLE_1_6 = 0.613
UTILIZATION_1_6 = 56.95

FULL_SPREAD = 0.005
IDLE_SPREAD = 0.02
IDLE_SHARE = 0.15
QUARTER_SHARE = 0.40
GATED_SHARE = 90.0
USED_SPARES = 2
# chains 0 to 7: release 1.6's with dropped in chain 3 and suppressed in chain 2
CHAIN_LENGTHS = [599, 609, 600, 601, 599, 600, 600, 85]

PENDING_KEY = "own:redondela_tv_flags:"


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


def chains(lines, path):
    lengths = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise Stop(f"{path}:{number}: cannot read '{line}'")
        lengths[int(words[0])] = lengths.get(int(words[0]), 0) + 1
    return [lengths.get(chain, 0) for chain in range(len(CHAIN_LENGTHS))]


def main(argv):
    if len(argv) != 6:
        raise Stop(__doc__.strip().splitlines()[2])
    power_path, gating_path, utilization_path, chains_path, pending_path = argv[1:]
    loads = power(read(power_path), power_path)
    gating_lines = read(gating_path)
    share = figure(gating_lines, gating_path, "clock_gated_pct")
    used = [line for line in gating_lines if line.startswith("spare flip-flops on a clock ")]
    used_count = int(used[0].split()[5].rstrip(",")) if len(used) == 1 else 0
    utilization = figure(read(utilization_path), utilization_path, "utilization_pct")
    lengths = chains(read(chains_path), chains_path)
    listed = {line.split()[0][len(PENDING_KEY):] for line in read(pending_path) if line.startswith(PENDING_KEY)}

    items = [
        ("full_slow", abs(loads["full"] / FULL_1_6 - 1) <= FULL_SPREAD,
         f"full-load standard-cell power {loads['full']:.3f} mW, {100 * (loads['full'] / FULL_1_6 - 1):+.2f}% "
         f"against 1.6's {FULL_1_6:.3f}, within 0.5%"),
        ("idle_slow", abs(loads["idle"] / IDLE_1_6 - 1) <= IDLE_SPREAD,
         f"idle standard-cell power {loads['idle']:.3f} mW, {100 * (loads['idle'] / IDLE_1_6 - 1):+.2f}% "
         f"against 1.6's {IDLE_1_6:.3f}, within 2%"),
        ("idle_share", loads["idle"] <= IDLE_SHARE * loads["full"],
         f"idle {100 * loads['idle'] / loads['full']:.1f}% of full load, at most 15%"),
        ("quarter_share", loads["quarter"] <= QUARTER_SHARE * loads["full"],
         f"quarter load {100 * loads['quarter'] / loads['full']:.1f}% of full load, at most 40%"),
        ("clock_gating", share >= GATED_SHARE and used_count == USED_SPARES,
         f"{share:.2f}% of the function's flip-flops behind a clock gate, at least 90%, "
         f"{used_count} used spare flip-flops counted with them, {USED_SPARES} expected"),
        ("utilization", abs(utilization - UTILIZATION_1_6) < 0.005,
         f"utilization {utilization:.2f}%, release 1.6's {UTILIZATION_1_6:.2f}% since no cell is added"),
        ("chains", lengths == CHAIN_LENGTHS,
         f"chain lengths {' '.join(map(str, lengths))}, stated {' '.join(map(str, CHAIN_LENGTHS))}"),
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
