"""Judges the power targets of release 1.5 against release 1.1.

usage: python3 eco/minhits/targets.py POWER_TXT GATING_TXT PENDING > OUT.txt

The power check's figures (standard cells at the slow corner for the full,
quarter and idle runs, with min_hits at 0) and the clock-gating check's share
of flip-flops behind gates are held to the targets below. A miss that
signoff/pending lists as own:redondela_tv_minhits:NAME is OPEN; any other
miss FAILs (exit 1), and a file or figure that does not read is an ERROR
(exit 2).
"""
import re
import sys

# release 1.1's figures at the slow corner (run 29)
FULL_1_1 = 31.722
IDLE_1_1 = 0.6088

FULL_SPREAD = 0.01
IDLE_SPREAD = 0.02
IDLE_SHARE = 0.15
QUARTER_SHARE = 0.40
GATED_SHARE = 90.0

PENDING_KEY = "own:redondela_tv_minhits:"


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


def gated(lines, path):
    pattern = re.compile(r"^FIGURE clock_gated_pct (\d+(\.\d+)?)$")
    for line in lines:
        match = pattern.match(line)
        if match:
            return float(match.group(1))
    raise Stop(f"{path}: no FIGURE clock_gated_pct line")


def main(argv):
    if len(argv) != 4:
        raise Stop(__doc__.strip().splitlines()[2])
    power_path, gating_path, pending_path = argv[1:]
    loads = power(read(power_path), power_path)
    share = gated(read(gating_path), gating_path)
    listed = {line.split()[0][len(PENDING_KEY):] for line in read(pending_path) if line.startswith(PENDING_KEY)}

    items = [
        ("full_slow", abs(loads["full"] / FULL_1_1 - 1) <= FULL_SPREAD,
         f"full-load standard-cell power {loads['full']:.3f} mW, {100 * (loads['full'] / FULL_1_1 - 1):+.2f}% "
         f"against 1.1's {FULL_1_1:.3f}, within 1%"),
        ("idle_slow", abs(loads["idle"] / IDLE_1_1 - 1) <= IDLE_SPREAD,
         f"idle standard-cell power {loads['idle']:.3f} mW, {100 * (loads['idle'] / IDLE_1_1 - 1):+.2f}% "
         f"against 1.1's {IDLE_1_1:.4f}, within 2%"),
        ("idle_share", loads["idle"] <= IDLE_SHARE * loads["full"],
         f"idle {100 * loads['idle'] / loads['full']:.1f}% of full load, at most 15%"),
        ("quarter_share", loads["quarter"] <= QUARTER_SHARE * loads["full"],
         f"quarter load {100 * loads['quarter'] / loads['full']:.1f}% of full load, at most 40%"),
        ("clock_gating", share >= GATED_SHARE,
         f"{share:.2f}% of flip-flops behind clock gates, at least {GATED_SHARE:.0f}%"),
    ]
    failed = 0
    for name, met, text in items:
        verdict = "PASS" if met else ("OPEN" if name in listed else "FAIL")
        failed += verdict == "FAIL"
        print(f"{verdict} {name}: {text}")
    for name in sorted(listed):
        if all(met for item, met, _ in items if item == name):
            print(f"FAIL {name}: listed in signoff/pending, but met")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Stop as error:
        print(f"ERROR {error}")
        sys.exit(2)
