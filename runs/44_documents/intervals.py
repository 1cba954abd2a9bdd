"""Summarizes one log of run 44's bench: the first three track intervals, the
steady-state intervals (tracks after cycle 60,000) of each frame size, the
bounds that the specification gives for them, and the number of intervals from
the third track on that lie outside those bounds. Exits 1 on a log it cannot read
or on a steady-state interval outside the bounds."""
import re
import sys


def bounds(n):
    """Steady-state interval bounds for a frame of n hits."""
    return max(min(n, 256), 145), max(n + 5, 145)


log, a, b = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
text = open(log).read()
tracks = [(int(n), int(c), int(d)) for n, c, d in
          re.findall(r"^track (\d+) at cycle (\d+), (\d+) after the one before$", text, re.M)]
summary = re.search(r"^frames of \d+ and \d+ hits: (\d+) hits per 1,000 cycles, mean track interval ([\d.]+)", text, re.M)
if len(tracks) < 50 or summary is None or [n for n, _, _ in tracks] != list(range(1, len(tracks) + 1)):
    sys.exit(f"{log}: no complete track list or summary")
sizes = [a, b]
steady = {}
for n, cycle, gap in tracks[1:]:
    if cycle > 60000:
        steady.setdefault(sizes[(n - 1) % 2], set()).add(gap)
early_out = sum(1 for n, _, gap in tracks[2:]
                if not bounds(sizes[(n - 1) % 2])[0] <= gap <= bounds(sizes[(n - 1) % 2])[1])
first = ", ".join(str(d) for _, _, d in tracks[1:4])
parts = []
all_ok = True
for n in dict.fromkeys(sizes):
    lo, hi = bounds(n)
    got = sorted(steady[n])
    ok = all(lo <= g <= hi for g in got)
    all_ok = all_ok and ok
    parts.append(f"{n}-hit frames {'/'.join(map(str, got))} after the one before "
                 f"(bounds {lo} to {hi}: {'within' if ok else 'OUTSIDE'})")
print(f"{a} and {b} hits: tracks 2 to 4 at {first}; steady: {'; '.join(parts)}; "
      f"from track 3, {early_out} of {len(tracks) - 2} intervals outside; "
      f"{summary.group(1)} hits per 1,000 cycles, mean {summary.group(2)}")
sys.exit(0 if all_ok else 1)
