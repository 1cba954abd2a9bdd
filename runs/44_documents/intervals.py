"""Summarizes one log of run 44's bench: the first three track intervals, the
steady-state intervals (tracks after cycle 60,000) of each frame size, and the
bounds that the specification gives for them. Exits 1 on a log it cannot read
or on a steady-state interval outside the bounds."""
import re
import sys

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
first = ", ".join(str(d) for _, _, d in tracks[1:4])
parts = []
all_ok = True
for n in dict.fromkeys(sizes):
    p = min(n, 256)
    lo, hi = max(p, 145), max(n + 5, 145)
    got = sorted(steady[n])
    ok = all(lo <= g <= hi for g in got)
    all_ok = all_ok and ok
    parts.append(f"{n}-hit frames {'/'.join(map(str, got))} after the one before "
                 f"(bounds {lo} to {hi}: {'within' if ok else 'OUTSIDE'})")
print(f"{a} and {b} hits: tracks 2 to 4 at {first}; steady: {'; '.join(parts)}; "
      f"{summary.group(1)} hits per 1,000 cycles, mean {summary.group(2)}")
sys.exit(0 if all_ok else 1)
