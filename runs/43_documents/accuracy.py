"""Measurement script of run 43 (not part of the test suite): the solver's
direction error by the ratio lambda2/lambda1, on the model tests' four sweeps,
on random scatter matrices and on one five-hit frame.

Usage: python3 runs/43_documents/accuracy.py [MATRICES_PER_SEED]
"""
import math
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import redondela_tv as tv  # noqa: E402
from test_model import SWEEPS, angle, direction, frame_moments, separation  # noqa: E402


def error(m6):
    eig = tv.eigen(m6)
    reference, _ = tv.eigen_float(m6)
    return angle(direction(eig), reference)


def worst_by_range(frames):
    ranges = {}
    for m6 in frames:
        ratio = separation(m6)
        if ratio >= 0.5:
            continue
        key = "below 0.47" if ratio < 0.47 else "0.47 to 0.5"
        count, worst = ranges.get(key, (0, 0.0))
        ranges[key] = (count + 1, max(worst, error(m6)))
    return ranges


def sweep_frames():
    for make, seed, frames, _ in SWEEPS.values():
        rng = numpy.random.default_rng(seed)
        for _ in range(frames):
            yield frame_moments(make(rng))


def matrices(seed, count, low=0.40, high=0.50):
    # eigenvalues l1 > l1 t > l3 with t from low to high, in a random frame,
    # over the range of magnitudes that the moment sums take
    rng = numpy.random.default_rng(seed)
    for _ in range(count):
        l1 = math.exp(rng.uniform(math.log(2.0 ** 10), math.log(2.0 ** 38)))
        t = rng.uniform(low, high)
        l3 = l1 * t * rng.uniform(0.0, 1.0)
        rotation, _ = numpy.linalg.qr(rng.normal(size=(3, 3)))
        a = rotation @ numpy.diag([l1, l1 * t, l3]) @ rotation.T
        yield tuple(int(round(v)) for v in (a[0, 0], a[1, 1], a[2, 2], a[0, 1], a[0, 2], a[1, 2]))


def main():
    per_seed = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    points = [(185.5, 96.5, 1898.875), (81.5, 173.5, 1884.5625), (162.5, 155.5, 1960.0),
              (138.5, 177.5, 1963.6875), (174.5, 78.5, 1856.3125)]
    m6 = frame_moments([tuple(int(round(v * 16)) for v in p) for p in points])
    print(f"five-hit frame: lambda2/lambda1 {separation(m6):.4f}, direction error {error(m6):.2e} rad")
    for name, frames in (("model tests' sweeps", sweep_frames()),
                         (f"random scatter matrices, 4 x {per_seed}",
                          (m for seed in (11, 12, 13, 14) for m in matrices(seed, per_seed))),
                         (f"random scatter matrices from 0.49 to 0.50, 3 x {per_seed * 15 // 2}",
                          (m for seed in (21, 22, 23) for m in matrices(seed, per_seed * 15 // 2, 0.49, 0.50)))):
        for key, (count, worst) in sorted(worst_by_range(frames).items(), reverse=True):
            print(f"{name}: {key}: {count} frames, worst direction error {worst:.2e} rad")


if __name__ == "__main__":
    main()
