import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import redondela_tv as model  # noqa: E402

TOP = (1 << 41) - 1

# design review cases, a zero frame and full-scale matrices
FIXED = [
    (162, 130, 130, 18, 18, -126),
    (512, 392, 392, 0, 0, 392),
    (15360, 15360, 24000, 15360, 0, 0),
    (0, 0, 0, 0, 0, 0),
    (1, 0, 0, 0, 0, 0),
    (0, 0, 1, 0, 0, 0),
    (1, 1, 1, 1, 1, 1),
    (1, 1, 1, -1, -1, 1),
    (TOP, TOP, TOP, TOP, TOP, TOP),
    (TOP, TOP, TOP, -TOP, TOP, -TOP),
    (TOP, TOP, TOP, 0, 0, 0),
    (TOP, TOP - 1, 1 << 40, -(1 << 40), 1 << 39, -(1 << 39)),
    (TOP, 0, 0, 0, 0, 0),
    (0, TOP, 0, 0, 0, 0),
    (0, 0, TOP, 0, 0, 0),
    ((1 << 23) - 1, (1 << 23) - 1, 0, (1 << 23) - 1, 0, 0),
    (1 << 23, 1 << 22, 1 << 21, 0, 0, 0),
    ((1 << 22) + 3, (1 << 22) + 3, (1 << 22) + 3, 5, -7, 0),
    (1000, 1000, 1000, 0, 0, 0),
    (1000, 1000, 10, 0, 0, -99),
    (1000, 10, 1000, 0, 0, 99),
    (10, 1000, 1000, 0, 0, 0),
]


def clamp(value):
    return min(0xFFFF, max(0, int(round(value))))


def cloud_points(rng):
    style = rng.randrange(7)
    count = rng.choice([1, 2, 3, 4, 7, 16, 64, 128, 200, 256, rng.randrange(1, 257)])
    if style == 0:
        # a straight track with some scatter
        centre = [rng.uniform(2000, 63000) for _ in range(3)]
        line = [rng.gauss(0, 1) for _ in range(3)]
        length = math.sqrt(sum(x * x for x in line)) or 1.0
        line = [x / length for x in line]
        reach = rng.uniform(16, 8000)
        scatter = rng.uniform(0.5, 200)
        points = []
        for _ in range(count):
            along = rng.uniform(-0.5, 0.5) * reach
            points.append(tuple(clamp(centre[a] + along * line[a] + rng.gauss(0, scatter)) for a in range(3)))
        return points
    if style == 1:
        # an ellipsoidal blob with random axis lengths
        centre = [rng.uniform(0, 65535) for _ in range(3)]
        spread = [math.exp(rng.uniform(math.log(0.3), math.log(20000))) for _ in range(3)]
        return [tuple(clamp(centre[a] + rng.gauss(0, spread[a])) for a in range(3)) for _ in range(count)]
    if style == 2:
        # full-scale corners for the largest moments
        return [tuple(rng.choice([0, 0xFFFF]) for _ in range(3)) for _ in range(count)]
    if style == 3:
        # a few points within a few pitches
        centre = [rng.randrange(100, 65000) for _ in range(3)]
        reach = rng.randrange(1, 40)
        return [tuple(centre[a] + rng.randrange(-reach, reach + 1) for a in range(3)) for _ in range(count)]
    if style == 4:
        # points on one plane or one axis
        axis = rng.randrange(3)
        flat = rng.randrange(65536)
        points = []
        for _ in range(count):
            point = [rng.randrange(65536) for _ in range(3)]
            point[axis] = flat
            points.append(tuple(point))
        return points
    if style == 5:
        return [tuple(rng.randrange(65536) for _ in range(3)) for _ in range(count)]
    # one outlier against a cluster
    base = [rng.randrange(65536) for _ in range(3)]
    far = [rng.randrange(65536) for _ in range(3)]
    return [tuple(far) if i == count - 1 else tuple(base) for i in range(count)]


def factor_matrix(rng):
    # sums of outer products are positive semidefinite at any size
    while True:
        bits = rng.randrange(1, 21)
        rank = rng.randrange(1, 4)
        m = [0] * 6
        for _ in range(rank):
            w = [rng.randrange(-(1 << bits), (1 << bits) + 1) for _ in range(3)]
            if rng.random() < 0.3:
                w[rng.randrange(3)] = 0
            m[0] += w[0] * w[0]
            m[1] += w[1] * w[1]
            m[2] += w[2] * w[2]
            m[3] += w[0] * w[1]
            m[4] += w[0] * w[2]
            m[5] += w[1] * w[2]
        if max(abs(x) for x in m) <= TOP:
            return tuple(m)


def pattern_matrix(rng):
    # diagonally dominant, with chosen couplings zero and ties on the diagonal
    bits = rng.randrange(2, 41)
    diagonal = [rng.randrange(1 << (bits - 1), 1 << bits) for _ in range(3)]
    if rng.random() < 0.4:
        first, second = rng.sample(range(3), 2)
        diagonal[second] = diagonal[first]
    couple = []
    for _ in range(3):
        if rng.random() < 0.4:
            couple.append(0)
        else:
            couple.append(rng.randrange(-(min(diagonal) // 2), min(diagonal) // 2 + 1))
    return (diagonal[0], diagonal[1], diagonal[2], couple[0], couple[1], couple[2])


def expect(m6):
    eig = model.eigen(m6)
    exp, trace_mant, lambda_mant = model.trace_fields(m6, eig["R"], eig["s"])
    if not 0 <= lambda_mant <= 255:
        raise SystemExit(f"moments {m6} give lambda {lambda_mant}")
    return eig["ux"], eig["uy"], eig["uz"], exp, trace_mant, lambda_mant


def line(m6, centre, hits):
    ux, uy, uz, exp, trace_mant, lambda_mant = expect(m6)
    fields = [f"{value & ((1 << 42) - 1):011x}" for value in m6]
    fields += [f"{value:04x}" for value in centre]
    fields.append(f"{hits:03x}")
    fields += [f"{value & 0xFFFF:04x}" for value in (ux, uy, uz)]
    fields += [f"{exp:02x}", f"{trace_mant:02x}", f"{lambda_mant:02x}"]
    return " ".join(fields)


def main():
    folder = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 600
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 31)
    os.makedirs(folder, exist_ok=True)

    lines = []
    for m6 in FIXED:
        centre = tuple(rng.randrange(65536) for _ in range(3))
        lines.append(line(m6, centre, rng.randrange(1, 512)))
    while len(lines) < count:
        kind = rng.random()
        if kind < 0.6:
            points = cloud_points(rng)
            centre = model.centroid(points)
            m6 = model.moments(points, centre)
            hits = min(len(points) + (rng.randrange(300) if rng.random() < 0.1 else 0), 511)
        else:
            m6 = factor_matrix(rng) if kind < 0.8 else pattern_matrix(rng)
            centre = tuple(rng.randrange(65536) for _ in range(3))
            hits = rng.randrange(1, 512)
        lines.append(line(m6, centre, hits))

    with open(os.path.join(folder, "eigen_vectors.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
