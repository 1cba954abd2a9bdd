"""Judges the low-power implementation's own targets.

usage: python3 scripts/lp_targets.py POWER_TXT CLOCKS_TXT CLOCK_NETWORK_TXT PENDING > OUT.txt

The power check's figures (standard cells at the slow corner for the full,
quarter and idle runs), the clock report's flip-flop skew of clk and the
clock network report's SRAM clock pins against their capture registers are
held to the targets below. A miss that signoff/pending lists as
own:redondela_tv_lp:NAME is OPEN; any other miss FAILs (exit 1), and a file
or figure that does not read is an ERROR (exit 2).
"""
import re
import sys

# release 1.1's figures at the slow corner (runs 18 and 25)
FULL_1_1 = 31.72
QUARTER_1_1 = 11.04

IDLE_MAX = 0.30
FULL_SPREAD = 0.01
IDLE_SHARE = 0.15
QUARTER_SHARE = 0.40
SKEW_MAX = 0.40
MEMORY_GAP = 0.15

PENDING_KEY = "own:redondela_tv_lp:"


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


def skew(lines, path):
    found = {}
    pattern = re.compile(r"^clk\s+(slow|typical|fast)\s+flops\s+\d+\s+\S+\s+\S+\s+\S+\s+(\d+\.\d+)$")
    for line in lines:
        match = pattern.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    for corner in ("slow", "typical", "fast"):
        if corner not in found:
            raise Stop(f"{path}: no flip-flop skew of clk at the {corner} corner")
    return found


def memory_gaps(lines, path):
    gaps = {}
    corner = None
    means = {}
    heading = re.compile(r"^Clock arrival of the flops by cluster at the (\w+) corner")
    row = re.compile(r"^clk\s+(capture|clock_pin)\s+(\S+)\s+\d+\s+\S+\s+(\d+\.\d+)\s+\S+\s+\S+$")
    for line in lines:
        match = heading.match(line)
        if match:
            corner = match.group(1)
            continue
        match = row.match(line)
        if match and corner in ("slow", "fast"):
            means[(corner, match.group(2), match.group(1))] = float(match.group(3))
    for corner in ("slow", "fast"):
        memories = sorted({memory for (c, memory, _) in means if c == corner})
        if len(memories) != 5:
            raise Stop(f"{path}: {len(memories)} SRAMs at the {corner} corner, not 5")
        for memory in memories:
            for part in ("capture", "clock_pin"):
                if (corner, memory, part) not in means:
                    raise Stop(f"{path}: no {part} row of {memory} at the {corner} corner")
            gaps[(corner, memory)] = means[(corner, memory, "clock_pin")] - means[(corner, memory, "capture")]
    return gaps


def pending_rows(path):
    rows = set()
    for line in read(path):
        if line.startswith(PENDING_KEY):
            rows.add(line.split()[0][len(PENDING_KEY):])
    return rows


def main(argv):
    if len(argv) != 5:
        raise Stop(__doc__.strip().splitlines()[2])
    power_path, clocks_path, network_path, pending_path = argv[1:]
    loads = power(read(power_path), power_path)
    skews = skew(read(clocks_path), clocks_path)
    gaps = memory_gaps(read(network_path), network_path)
    listed = pending_rows(pending_path)

    items = [
        ("idle_slow", loads["idle"] <= IDLE_MAX,
         f"idle standard-cell power {loads['idle']:.3f} mW, at most {IDLE_MAX:.2f}"),
        ("quarter_slow", loads["quarter"] <= QUARTER_1_1,
         f"quarter-load standard-cell power {loads['quarter']:.3f} mW, at most 1.1's {QUARTER_1_1:.2f}"),
        ("full_slow", abs(loads["full"] / FULL_1_1 - 1) <= FULL_SPREAD,
         f"full-load standard-cell power {loads['full']:.3f} mW, {100 * (loads['full'] / FULL_1_1 - 1):+.2f}% "
         f"against 1.1's {FULL_1_1:.2f}, within 1%"),
        ("idle_share", loads["idle"] <= IDLE_SHARE * loads["full"],
         f"idle {100 * loads['idle'] / loads['full']:.1f}% of full load, at most 15%"),
        ("quarter_share", loads["quarter"] <= QUARTER_SHARE * loads["full"],
         f"quarter load {100 * loads['quarter'] / loads['full']:.1f}% of full load, at most 40%"),
        ("skew_slow", skews["slow"] <= SKEW_MAX,
         f"flip-flop skew of clk {skews['slow']:.3f} ns at the slow corner, at most {SKEW_MAX:.2f} "
         f"(typical {skews['typical']:.3f}, fast {skews['fast']:.3f})"),
    ]
    for (corner, memory), gap in sorted(gaps.items()):
        items.append((f"memory_clock_{corner}:{memory}", abs(gap) <= MEMORY_GAP,
                      f"{memory} clock pin {gap:+.3f} ns from its capture registers' mean at the {corner} "
                      f"corner, within {MEMORY_GAP:.2f}"))

    failed = 0
    for name, met, text in items:
        verdict = "PASS" if met else ("OPEN" if name in listed or name.split(":")[0] in listed else "FAIL")
        failed += verdict == "FAIL"
        print(f"{verdict} {name}: {text}")
    for name in sorted(listed):
        if all(met for item, met, _ in items if item == name or item.split(":")[0] == name):
            print(f"FAIL {name}: listed in signoff/pending, but met")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Stop as error:
        print(f"ERROR {error}")
        sys.exit(2)
