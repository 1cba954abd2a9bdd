import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import redondela_tv as model  # noqa: E402

# every phase is one stream of frames sent back to back
PHASES = [
    {"seed": 21, "frames": [1, 2, 10, 64, 128, 256] * 2 + [257, 300, 600, 3, 1, 1, 2, 130]},
    {"seed": 22, "frames": [128] * 24},
    {"seed": 23, "frames": [1] * 12 + [2] * 6 + [10] * 12 + [64] * 12 + [128] * 4},
]


def make_points(rng, count):
    style = rng.randrange(4)
    points = []
    if style == 0:
        for _ in range(count):
            points.append(tuple(rng.randrange(1 << 16) for _ in range(3)))
    elif style == 1:
        # full-scale corners give the largest centered coordinates and sums
        for _ in range(count):
            points.append(tuple(rng.choice([0, 0xFFFF]) for _ in range(3)))
    elif style == 2:
        # one outlier against a cluster at zero
        for position in range(count):
            value = 0xFFFF if position == count - 1 else 0
            points.append((value, value, 0xFFFF - value))
    else:
        # a straight track with some spread
        start = [rng.randrange(1 << 16) for _ in range(3)]
        step = [rng.randrange(-200, 201) for _ in range(3)]
        for position in range(count):
            points.append(tuple(
                min(0xFFFF, max(0, start[axis] + step[axis] * position + rng.randrange(-40, 41)))
                for axis in range(3)
            ))
    return points


def field(value, bits):
    return value & ((1 << bits) - 1)


def write_phase(folder, phase, frames, rng):
    hits = []
    expected = []
    for length in frames:
        points = make_points(rng, length)
        kept = points[:model.POINTS_MAX]
        c = model.centroid(kept)
        m6 = model.moments(kept, c)
        word = min(length, model.HITS_MAX)
        for value in (c[2], c[1], c[0]):
            word = (word << 16) | value
        for value in reversed(m6):
            word = (word << 42) | field(value, 42)
        expected.append(word)
        hits.extend(model.point_word(p) for p in points)

    with open(os.path.join(folder, f"moment_{phase}_frames.hex"), "w") as out:
        out.writelines(f"{length:04x}\n" for length in frames)
    with open(os.path.join(folder, f"moment_{phase}_points.hex"), "w") as out:
        out.writelines(f"{value:012x}\n" for value in hits)
    with open(os.path.join(folder, f"moment_{phase}_expect.hex"), "w") as out:
        out.writelines(f"{value:080x}\n" for value in expected)
    return len(hits)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for phase, spec in enumerate(PHASES):
        rng = random.Random(spec["seed"])
        count = write_phase(folder, phase, spec["frames"], rng)
        print(f"phase {phase}: {len(spec['frames'])} frames, {count} hits")


if __name__ == "__main__":
    main()
