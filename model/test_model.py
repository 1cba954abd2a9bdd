import math
from fractions import Fraction

import numpy
import pytest

import redondela_tv as tv


CENTRE = (2048 * 16, 2048 * 16, 1024 * 16)
LANE_LIMIT = (1 << 23) - 1
MARGIN = 2.0 ** -12


def unit(vector):
    vector = numpy.asarray(vector, dtype=float)
    length = numpy.linalg.norm(vector)
    return vector / length if length else vector


def angle(vector, reference):
    cosine = abs(float(unit(vector) @ unit(reference)))
    return math.acos(min(1.0, cosine))


def direction(eig):
    return (eig["ux"], eig["uy"], eig["uz"])


def eigenvalue(eig):
    return math.ldexp(eig["R"], eig["s"] + 2)


def separation(m6):
    values = numpy.linalg.eigvalsh(numpy.array(tv.matrix(m6), dtype=float))
    return values[1] / values[2] if values[2] > 0 else 1.0


def pitch_points(offsets):
    return [tuple(CENTRE[axis] + 16 * offset[axis] for axis in range(3)) for offset in offsets]


def frame_moments(points):
    return tv.moments(points, tv.centroid(points))


def power_float(m6, sign):
    # same start vector and twelve products in double precision
    a = numpy.array(tv.matrix(m6), dtype=float)
    v = a @ numpy.array(sign, dtype=float)
    for _ in range(11):
        if not v.any():
            break
        v = a @ unit(v)
    return unit(v)


def rayleigh_float(m6, vector):
    a = numpy.array(tv.matrix(m6), dtype=float)
    return float(vector @ a @ vector)


def solver_float(m6, eig):
    # both iterations from the model's sign vectors, and B kept only past the relative margin
    runs = {}
    for name in ("A", "B"):
        vector = power_float(m6, eig[name]["sign"])
        runs[name] = (vector, rayleigh_float(m6, vector))
    winner = "B" if runs["B"][1] > runs["A"][1] * (1 + MARGIN) else "A"
    return winner, runs[winner][0], runs[winner][1]


def to_points(array):
    array = numpy.clip(numpy.rint(array * 16), 0, 0xFFFF).astype(int)
    return [tuple(int(value) for value in row) for row in array]


def random_cloud(rng):
    count = int(rng.integers(2, 257))
    scales = numpy.exp(rng.uniform(math.log(0.3), math.log(300.0), 3))
    rotation, _ = numpy.linalg.qr(rng.normal(size=(3, 3)))
    offsets = rng.normal(size=(count, 3)) * scales @ rotation.T
    return to_points(offsets + 2048.0)


def random_track(rng):
    count = int(rng.integers(10, 257))
    scatter = rng.uniform(0.5, 3.0)
    length = rng.uniform(10.0, 300.0)
    line = unit(rng.normal(size=3))
    along = rng.uniform(-0.5, 0.5, count) * length
    offsets = numpy.outer(along, line) + rng.normal(size=(count, 3)) * scatter
    return to_points(offsets + numpy.array([1024.0, 1024.0, 1024.0]))


def compact_cloud(rng):
    # a few points within two pitches, so the block shift is far below zero
    count = int(rng.integers(2, 13))
    reach = int(rng.integers(1, 33))
    offsets = rng.integers(-reach, reach + 1, (count, 3))
    return [tuple(CENTRE[axis] + int(offset[axis]) for axis in range(3)) for offset in offsets]


def wide_cloud(rng):
    # spread over the whole module, clipped at its edges, for the largest block shifts
    count = int(rng.integers(32, 257))
    scales = numpy.array([rng.uniform(600.0, 1500.0), rng.uniform(20.0, 500.0), rng.uniform(20.0, 500.0)])
    rotation, _ = numpy.linalg.qr(rng.normal(size=(3, 3)))
    offsets = rng.normal(size=(count, 3)) * scales @ rotation.T
    return to_points(offsets + 2048.0)


# rounding helpers

def test_rnd_ties_away_from_zero():
    assert tv.rnd(3, 1) == 2
    assert tv.rnd(-3, 1) == -2
    assert tv.rnd(1, 1) == 1
    assert tv.rnd(-1, 1) == -1
    assert tv.rnd(6, 2) == 2
    assert tv.rnd(-6, 2) == -2
    assert tv.rnd(5, 2) == 1
    assert tv.rnd(-5, 2) == -1
    assert tv.rnd(7, 2) == 2
    assert tv.rnd(-7, 2) == -2
    assert tv.rnd(-12345, 0) == -12345


def test_rnd_against_fractions():
    for shift in range(0, 6):
        for value in range(-200, 201):
            exact = Fraction(value, 1 << shift)
            expected = math.floor(abs(exact) + Fraction(1, 2))
            expected = expected if value >= 0 else -expected
            assert tv.rnd(value, shift) == expected


def test_sat_symmetric():
    top = (1 << 23) - 1
    assert tv.sat(1 << 23, 24) == top
    assert tv.sat(-(1 << 23), 24) == -top
    assert tv.sat(top, 24) == top
    assert tv.sat(-top, 24) == -top
    assert tv.sat(1 << 40, 16) == 32767
    assert tv.sat(-(1 << 40), 16) == -32767


def test_mul_rounds_and_saturates():
    assert tv.mul(3, 1, 1) == 2
    assert tv.mul(-3, 1, 1) == -2
    assert tv.mul(1 << 23, 1 << 23, 22) == (1 << 23) - 1
    assert tv.mul(-(1 << 23), 1 << 23, 22) == -((1 << 23) - 1)


def test_seed_table():
    assert sorted(tv.SEED) == list(range(16, 64))
    for idx, value in tv.SEED.items():
        reference = math.floor(2 ** 22 / math.sqrt((idx + 0.5) / 16) + 0.5)
        assert value == min(1 << 22, reference)
        assert 0 < value < (1 << 23)


# hit word

def test_hit_word_round_trip():
    word = tv.hit_word(chip=2, col=200, row=17, toa=0xBEEF, tot=0x2A5, last=1)
    assert tv.split_hit(word) == {"chip": 2, "col": 200, "row": 17, "toa": 0xBEEF, "tot": 0x2A5, "last": 1}
    reserved = (0x3FFF << 26) | (0x1F << 58)
    assert tv.split_hit(word | reserved) == tv.split_hit(word)
    with pytest.raises(ValueError):
        tv.hit_word(chip=4, col=0, row=0, toa=0, tot=0, last=0)


# time walk

def test_time_walk_entry():
    cfg = tv.Config()
    cfg.table[5] = tv.table_entry(offset=100 * 16 + 3, slope=-2 * 16 - 5)
    tot = (5 << 4) | 7
    corr = 100 * 16 + 3 + (-2 * 16 - 5) * 7
    assert tv.time_walk(cfg, 1000, tot) == (1000 << 4) - corr

    cfg.table[63] = tv.table_entry(offset=-1, slope=-1) | (0xDEADBEEF << 32)
    assert tv.time_walk(cfg, 10, 0x3FF) == (10 << 4) + 1 + 15


def test_time_walk_saturation():
    cfg = tv.Config()
    cfg.table[0] = tv.table_entry(offset=5, slope=0)
    assert tv.time_walk(cfg, 0, 0) == 0
    cfg.table[1] = tv.table_entry(offset=-(1 << 19), slope=-(1 << 11))
    assert tv.time_walk(cfg, 0xFFFF, 0x1F) == (1 << 20) - 1
    cfg.table[2] = tv.table_entry(offset=0, slope=0)
    assert tv.time_walk(cfg, 0xFFFF, 0x20) == 0xFFFF0


# conversion

def test_orientation_rotates_about_chip_centre():
    rng = numpy.random.default_rng(1)
    rotations = [(1, 0, 0, 1), (0, -1, 1, 0), (-1, 0, 0, -1), (0, 1, -1, 0)]
    for orient, (r00, r01, r10, r11) in enumerate(rotations):
        cfg = tv.Config(origin=[(160, 32)] * 4, orient=[orient] * 4)
        for _ in range(50):
            col, row = (int(value) for value in rng.integers(0, 256, 2))
            x, y, _ = tv.convert(cfg, 3, col, row, 0)
            local = (16 * col + 8 - 2048, 16 * row + 8 - 2048)
            assert x - 160 - 2048 == r00 * local[0] + r01 * local[1]
            assert y - 32 - 2048 == r10 * local[0] + r11 * local[1]


def test_orientation_corners():
    expected = {0: (8, 8), 1: (4088, 8), 2: (4088, 4088), 3: (8, 4088)}
    for orient, corner in expected.items():
        cfg = tv.Config(orient=[orient] * 4)
        assert tv.convert(cfg, 0, 0, 0, 0)[:2] == corner


def test_conversion_uses_chip_geometry_and_saturates():
    cfg = tv.Config(origin=[(0, 0), (4096, 0), (0, 4096), (0xFF00, 0xFF00)], orient=[0, 0, 0, 0])
    assert tv.convert(cfg, 1, 3, 4, 0)[:2] == (4096 + 56, 72)
    assert tv.convert(cfg, 2, 3, 4, 0)[:2] == (56, 4096 + 72)
    assert tv.convert(cfg, 3, 255, 255, 0)[:2] == (0xFFFF, 0xFFFF)


def test_z_rounding():
    cfg = tv.Config(drift=1)
    assert tv.convert(cfg, 0, 0, 0, 2047)[2] == 0
    assert tv.convert(cfg, 0, 0, 0, 2048)[2] == 1
    assert tv.convert(cfg, 0, 0, 0, 6144)[2] == 2
    rng = numpy.random.default_rng(2)
    for _ in range(500):
        t_corr = int(rng.integers(0, 1 << 20))
        cfg.drift = int(rng.integers(0, 1 << 16))
        exact = math.floor(Fraction(t_corr * cfg.drift, 4096) + Fraction(1, 2))
        assert tv.convert(cfg, 0, 0, 0, t_corr)[2] == min(exact, 0xFFFF)
    cfg.drift = 0xFFFF
    assert tv.convert(cfg, 0, 0, 0, (1 << 20) - 1)[2] == 0xFFFF


# centroid

def test_centroid_rounds_half_up():
    assert tv.centroid([(0, 0, 0), (1, 2, 3)]) == (1, 1, 2)
    assert tv.centroid([(0, 0, 0), (0, 0, 0), (1, 2, 1)]) == (0, 1, 0)
    rng = numpy.random.default_rng(3)
    for _ in range(300):
        count = int(rng.integers(1, 257))
        points = [tuple(int(v) for v in row) for row in rng.integers(0, 0x10000, (count, 3))]
        for axis, value in enumerate(tv.centroid(points)):
            exact = Fraction(sum(p[axis] for p in points), count)
            assert value == math.floor(exact + Fraction(1, 2))
            assert 0 <= value <= 0xFFFF


# design review start-vector cases

CASE_A = [(-16, 0, 0), (16, 0, 0), (0, -14, -14), (0, 14, 14)]
CASE_B = (15360, 15360, 24000, 15360, 0, 0)
CASE_C = [(9, 1, 1), (-9, -1, -1), (0, 8, -8), (0, -8, 8)]


def review_moments():
    m6_a = frame_moments(pitch_points(CASE_A))
    m6_c = frame_moments(pitch_points(CASE_C))
    assert m6_a == tuple(256 * value for value in (512, 392, 392, 0, 0, 392))
    assert m6_c == tuple(256 * value for value in (162, 130, 130, 18, 18, -126))
    return {"a": m6_a, "b": CASE_B, "c": m6_c}


@pytest.mark.parametrize("name", ["a", "b", "c"])
def test_review_case_follows_float_algorithm(name):
    m6 = review_moments()[name]
    eig = tv.eigen(m6)
    reference, lam = tv.eigen_float(m6)
    winner, ideal, rayleigh = solver_float(m6, eig)
    assert eig["winner"] == winner
    assert angle(direction(eig), ideal) < 1e-4
    assert eigenvalue(eig) == pytest.approx(rayleigh, rel=1e-4)
    assert angle(direction(eig), reference) < 0.05
    assert eigenvalue(eig) == pytest.approx(lam, rel=0.01)


@pytest.mark.parametrize("name", [
    pytest.param("a", marks=pytest.mark.xfail(strict=True, reason="lambda2/lambda1 = 0.65, twelve products leave 4.24 mrad")),
    pytest.param("b", marks=pytest.mark.xfail(strict=True, reason="lambda2/lambda1 = 0.78, twelve products leave 36.5 mrad")),
    "c",
])
def test_review_case_direction(name):
    m6 = review_moments()[name]
    eig = tv.eigen(m6)
    reference, lam = tv.eigen_float(m6)
    assert angle(direction(eig), reference) < 1e-3
    assert eigenvalue(eig) == pytest.approx(lam, rel=0.01)


def test_review_case_c_needs_iteration_b():
    m6 = review_moments()["c"]
    eig = tv.eigen(m6)
    reference, lam = tv.eigen_float(m6)
    assert angle(reference, (0, 1, -1)) < 1e-9
    assert lam == pytest.approx(256 * 256)

    # lambda1 = 2**16 becomes 2**23 after the left shift by 7, so R is close to 2**21
    assert eig["s"] == -7
    assert abs(eig["R"] - (1 << 21)) <= 1
    assert eig["winner"] == "B"
    assert angle(eig["A"]["U"], (9, 1, 1)) < 1e-3
    assert angle(eig["A"]["U"], reference) > 1.57
    assert eig["B"]["R"] > eig["A"]["R"] + (eig["A"]["R"] >> 12)


# random accuracy

SWEEPS = {
    "clouds": (random_cloud, 20, 3000, 2500),
    "tracks": (random_track, 21, 800, 700),
    "compact": (compact_cloud, 30, 2000, 600),
    "wide": (wide_cloud, 31, 600, 400),
}


@pytest.mark.parametrize("name", list(SWEEPS))
def test_random_accuracy(name):
    make, seed, frames, minimum = SWEEPS[name]
    rng = numpy.random.default_rng(seed)
    worst = {}
    worst_direction = (0.0, None)
    worst_lambda = (0.0, None)
    for _ in range(frames):
        m6 = frame_moments(make(rng))
        if separation(m6) >= 0.5:
            continue
        eig = tv.eigen(m6)
        reference, lam = tv.eigen_float(m6)
        error = angle(direction(eig), reference)
        lambda_error = abs(eigenvalue(eig) / lam - 1)
        assert error < 1e-3, m6
        assert lambda_error < 1e-4, m6
        count, shift_direction, shift_lambda = worst.get(eig["s"], (0, 0.0, 0.0))
        worst[eig["s"]] = (count + 1, max(shift_direction, error), max(shift_lambda, lambda_error))
        worst_direction = max(worst_direction, (error, m6))
        worst_lambda = max(worst_lambda, (lambda_error, m6))

    checked = sum(count for count, _, _ in worst.values())
    print(f"\n{name}: {checked} frames with lambda2/lambda1 < 0.5")
    print("   s frames direction eigenvalue")
    for shift, (count, shift_direction, shift_lambda) in sorted(worst.items()):
        print(f"{shift:4d} {count:6d} {shift_direction:9.2e} {shift_lambda:10.2e}")
    print(f"worst direction: {worst_direction[0]:.2e} rad {worst_direction[1]}")
    print(f"worst eigenvalue: {worst_lambda[0]:.2e} {worst_lambda[1]}")
    assert checked >= minimum


def test_fixed_point_follows_float_iteration():
    # each product rounds by half an LSB of a[][], and lambda1 is at least 2**22 such LSB
    rng = numpy.random.default_rng(22)
    worst = (0.0, None)
    for make in (random_cloud, compact_cloud, wide_cloud):
        for _ in range(300):
            m6 = frame_moments(make(rng))
            reference, lam = tv.eigen_float(m6)
            if lam == 0:
                continue
            eig = tv.eigen(m6)
            scaled = lam * 2.0 ** -eig["s"]
            assert scaled >= 1 << 22
            bound = 3e-5 + 8 / scaled
            for name in ("A", "B"):
                iteration = eig[name]
                ideal = power_float(m6, iteration["sign"])
                if not ideal.any() or abs(float(unit(iteration["sign"]) @ reference)) < 0.05:
                    continue
                error = angle(iteration["U"], ideal)
                assert error < bound, m6
                worst = max(worst, (error, m6))
    print(f"\nworst fixed-point against float iteration: {worst[0]:.2e} rad {worst[1]}")


# selection between the iterations

SELECTION_CASES = [
    (497060686, 343257725, 1063931238, -25688079, -29359164, -79186628),
    (25534, 15849, 39915, 3747, 9789, 14058),
    (16010, 7755, 6230, -1186, -1426, 260),
]


@pytest.mark.parametrize("m6", SELECTION_CASES, ids=["shift7", "lambda50k", "lambda16k"])
def test_selection_between_iterations(m6):
    eig = tv.eigen(m6)
    reference, lam = tv.eigen_float(m6)
    assert separation(m6) < 0.5
    assert angle(direction(eig), reference) < 1e-3
    assert eigenvalue(eig) == pytest.approx(lam, rel=1e-4)

    winner = eig[eig["winner"]]
    for name in ("A", "B"):
        iteration = eig[name]
        if iteration["R"] > winner["R"]:
            assert iteration["R"] - winner["R"] <= winner["R"] >> 12
        elif angle(iteration["U"], reference) < 1e-3:
            assert winner["R"] - iteration["R"] <= winner["R"] >> 12


def test_selection_margin_covers_rounding():
    # once both iterations have converged, their quotients differ by rounding only
    rng = numpy.random.default_rng(23)
    noise = (0.0, None)
    compared = 0
    for _ in range(1000):
        m6 = frame_moments(random_cloud(rng))
        if separation(m6) >= 0.5:
            continue
        eig = tv.eigen(m6)
        reference, _ = tv.eigen_float(m6)
        if max(angle(eig[name]["U"], reference) for name in ("A", "B")) >= 1e-3:
            continue
        compared += 1
        noise = max(noise, (abs(eig["A"]["R"] - eig["B"]["R"]) / eig["A"]["R"], m6))
    print(f"\nlargest relative difference of converged quotients: {noise[0]:.2e} {noise[1]}")
    assert compared > 500
    assert noise[0] < MARGIN / 8


@pytest.mark.xfail(strict=True, reason="lambda2/lambda1 = 0.52: B has converged and leads A by 1.7e-4 of R, "
                                       "inside the margin, so A is kept 18.9 mrad off")
def test_selection_margin_near_review_case_c():
    m6 = (204500, 202614, 198827, 14440, 22529, -197246)
    eig = tv.eigen(m6)
    reference, _ = tv.eigen_float(m6)
    assert angle(eig["B"]["U"], reference) < 1e-4
    assert angle(direction(eig), reference) < 1e-3


def test_small_matrix_direction():
    m6 = (41, 338, 145, -117, -76, 221)
    eig = tv.eigen(m6)
    reference, lam = tv.eigen_float(m6)
    assert separation(m6) < 0.5
    assert eig["s"] == -14
    assert angle(direction(eig), reference) < 1e-3
    assert eigenvalue(eig) == pytest.approx(lam, rel=1e-4)


# solver internals

def test_block_shift():
    for largest in (1, 2, 255, (1 << 22) - 1, 1 << 22, (1 << 23) - 1, 1 << 23, (1 << 40) - 1):
        m6 = (largest // 3, largest, largest // 2, -(largest // 4), largest // 5, 0)
        eig = tv.eigen(m6)
        a = eig["a"]
        assert eig["s"] == largest.bit_length() - 23
        assert a[1][1].bit_length() == 23
        assert all(abs(value) <= LANE_LIMIT for row in a for value in row)
        if eig["s"] <= 0:
            assert a == [[value << -eig["s"] for value in row] for row in tv.matrix(m6)]
        else:
            assert a == [[tv.sat(tv.rnd(value, eig["s"]), 24) for value in row] for row in tv.matrix(m6)]


def adversarial_moments():
    top = 1 << 38
    corners = [(0, 0, 0), (0xFFFF, 0xFFFF, 0xFFFF)] * 128
    crossed = [(0, 0xFFFF, 0), (0xFFFF, 0, 0xFFFF), (0xFFFF, 0xFFFF, 0), (0, 0, 0xFFFF)] * 64
    review = review_moments()
    return [
        (5592405,) * 6, ((1 << 23) - 1,) * 6, ((1 << 24) - 1,) * 6,
        (top,) * 6, (top, top, top, -top, -top, top),
        (1 << 22, 0, 0, 0, 0, 0), ((1 << 22) - 1, 0, 0, 0, 0, 0), (0, 0, 1 << 40, 0, 0, 0),
        (1, 0, 0, 0, 0, 0), (1, 1, 1, 1, 1, 1), (1, 1, 1, -1, -1, 1), (100, 100, 100, 0, 0, 0),
        (41, 338, 145, -117, -76, 221), review["a"], review["b"], review["c"],
        frame_moments(corners), frame_moments(crossed),
        frame_moments([(0, 0, 0), (1, 0, 0)]), frame_moments([(0, 0, 0), (1, 1, 1)]),
        *SELECTION_CASES,
    ]


def lane_operands(eig):
    # operands of every lane product, split into those taken through mul and the others
    a = eig["a"]
    through_mul = []
    others = []
    for name in ("A", "B"):
        iteration = eig[name]
        for v in iteration["steps"]:
            through_mul += [(a[i][j], v[j]) for i in range(3) for j in range(3)]
        v, w = iteration["v11"], iteration["w12"]
        others += [(value, value) for value in v]
        through_mul += [(v[i], tv.rnd(w[i], 2)) for i in range(3)]

        y, m = iteration["seed"], iteration["m"]
        for step in iteration["newton"]:
            through_mul += [(y, y), (m, step["yy"]), (y, (3 << 21) - step["hm"])]
            y = step["Y"]
        assert y == iteration["Y"]
        others += [(value, y) for value in v]
        through_mul += [(y, y), (tv.rnd(iteration["q"], 2), iteration["yy2"])]
    return through_mul, others


def test_lane_operands_fit(monkeypatch):
    recorded = []
    plain_mul = tv.mul

    def recording_mul(a, b, s):
        recorded.append((a, b))
        return plain_mul(a, b, s)

    monkeypatch.setattr(tv, "mul", recording_mul)
    rng = numpy.random.default_rng(32)
    frames = [frame_moments(random_cloud(rng)) for _ in range(150)]
    frames += [frame_moments(random_track(rng)) for _ in range(50)]
    frames += [frame_moments(compact_cloud(rng)) for _ in range(50)]
    frames += [frame_moments(wide_cloud(rng)) for _ in range(50)]
    frames += adversarial_moments()

    largest = {"q_scaled": 0, "Y": 0, "w12 / 4": 0, "Newton factor": 0}
    for m6 in frames:
        recorded.clear()
        eig = tv.eigen(m6)
        through_mul, others = lane_operands(eig)
        assert sorted(recorded) == sorted(through_mul)
        for a, b in through_mul + others:
            assert abs(a) <= LANE_LIMIT and abs(b) <= LANE_LIMIT, m6

        for name in ("A", "B"):
            iteration = eig[name]
            for vector in iteration["steps"]:
                if any(vector):
                    assert max(abs(value) for value in vector).bit_length() == 23
            if iteration["n"]:
                assert (1 << 21) <= iteration["n"] < 3 << 23
                assert 16 <= iteration["idx"] <= 63
                real = 2 ** 22 / math.sqrt(iteration["m"] / 2 ** 21)
                assert abs(iteration["Y"] - real) <= 2
                length = math.sqrt(sum(value * value for value in iteration["U"]))
                assert abs(length - 32768) <= 4
                factors = [(3 << 21) - step["hm"] for step in iteration["newton"]]
                largest["Newton factor"] = max(largest["Newton factor"], *factors)
            largest["q_scaled"] = max(largest["q_scaled"], abs(tv.rnd(iteration["q"], 2)))
            largest["Y"] = max(largest["Y"], iteration["Y"])
            largest["w12 / 4"] = max(largest["w12 / 4"], *(abs(tv.rnd(value, 2)) for value in iteration["w12"]))
        assert eig["R"] >= 0

    print()
    for name, value in largest.items():
        print(f"largest {name}: {value} ({value / 2 ** 23:.3f} x 2**23)")

    # lambda1 = 2**24 - 1 gives q past 2**23, and R within rounding of lambda1 / 4
    eig = tv.eigen((5592405,) * 6)
    assert eig["A"]["q"] == 12582906
    assert abs(eig["R"] - ((1 << 24) - 1) / 4) <= 2


def test_sign_vectors():
    k, s_a, s_b = tv.sign_vectors([[5, -1, 2], [-1, 3, 0], [2, 0, 4]])
    assert (k, s_a, s_b) == (0, [1, -1, 1], [0, -1, -1])
    k, s_a, s_b = tv.sign_vectors([[1, 0, 0], [0, 7, 0], [0, -3, 7]])
    assert (k, s_a, s_b) == (1, [1, 1, -1], [1, 0, 1])
    k, s_a, s_b = tv.sign_vectors([[2, -4, 0], [-4, 1, 0], [0, 0, 2]])
    assert (k, s_a, s_b) == (0, [1, -1, 1], [0, -1, -1])


def test_zero_matrix():
    eig = tv.eigen((0, 0, 0, 0, 0, 0))
    assert direction(eig) == (0, 0, 0)
    assert eig["R"] == 0
    assert eig["winner"] == "A"
    assert tv.trace_fields((0, 0, 0, 0, 0, 0), 0, 0) == (0, 0, 0)


def test_trace_fields():
    m6 = (1000000, 300000, 20000, 5, 6, 7)
    exp, trace_mant, lambda_mant = tv.trace_fields(m6, 250000, 0)
    assert exp == (1320000).bit_length() - 8
    assert trace_mant == 1320000 >> exp
    assert lambda_mant == 1000000 >> exp
    assert tv.trace_fields((200, 0, 0, 0, 0, 0), 60, 0) == (0, 200, 240)
    assert tv.trace_fields((200, 0, 0, 0, 0, 0), 70, 0)[2] == 255

    m6 = (200, 0, 0, 0, 0, 0)
    eig = tv.eigen(m6)
    assert eig["s"] == -15
    assert tv.trace_fields(m6, eig["R"], eig["s"]) == (0, 200, 200)
    assert tv.trace_fields(m6, (200 << 13) - 1, -15) == (0, 200, 199)
    assert tv.trace_fields((1 << 30, 0, 0, 0, 0, 0), 1 << 20, 8) == (23, 128, 128)


def test_lambda_mantissa():
    # T < 4 D, so for a nonzero matrix s + 2 - E lies in -20..-13 and lambda_mant only shifts right
    rng = numpy.random.default_rng(33)
    frames = [frame_moments(make(rng)) for make in (random_cloud, compact_cloud, wide_cloud) for _ in range(150)]
    shifts = set()
    for m6 in frames + adversarial_moments():
        if not any(m6):
            continue
        eig = tv.eigen(m6)
        _, lam = tv.eigen_float(m6)
        exp, trace_mant, lambda_mant = tv.trace_fields(m6, eig["R"], eig["s"])
        shifts.add(eig["s"] + 2 - exp)
        assert abs(lambda_mant - min(255, math.floor(lam / 2 ** exp))) <= 1, m6
        assert lambda_mant <= trace_mant + 1, m6
    assert shifts <= set(range(-20, -12))
    print(f"\nlambda_mant shifts seen: {sorted(shifts)}")


# frames and track word

def track_config():
    origin = [(0, 0), (4096, 0), (0, 4096), (4096, 4096)]
    table = [tv.table_entry(offset=8 * idx - 100, slope=(idx % 7) - 3) for idx in range(64)]
    return tv.Config(table=table, drift=0x0400, origin=origin, orient=[0, 1, 2, 3])


def pixel_hits(count, rng):
    words = []
    for position in range(count):
        chip, col, row = int(rng.integers(0, 4)), int(rng.integers(0, 256)), int(rng.integers(0, 256))
        toa, tot = int(rng.integers(0, 1 << 16)), int(rng.integers(0, 1 << 10))
        words.append(tv.hit_word(chip, col, row, toa, tot, position == count - 1))
    return words


def test_frame_matches_step_functions():
    cfg = track_config()
    rng = numpy.random.default_rng(24)
    for count in (1, 2, 17, 256):
        words = pixel_hits(count, rng)
        result = tv.frame(cfg, words)
        points = []
        for word in words:
            hit = tv.split_hit(word)
            t_corr = tv.time_walk(cfg, hit["toa"], hit["tot"])
            points.append(tv.convert(cfg, hit["chip"], hit["col"], hit["row"], t_corr))
        assert result["points"] == points
        assert result["centroid"] == tv.centroid(points)
        assert result["moments"] == frame_moments(points)
        fields = tv.unpack_track(result["word"])
        eig = tv.eigen(result["moments"])
        assert (fields["ux"], fields["uy"], fields["uz"]) == direction(eig)
        assert fields["hits"] == count


def test_single_point_frame():
    cfg = track_config()
    word = tv.hit_word(1, 10, 20, 300, 40, 1)
    result = tv.frame(cfg, [word], first=True)
    assert result["moments"] == (0, 0, 0, 0, 0, 0)
    fields = tv.unpack_track(result["word"])
    assert (fields["ux"], fields["uy"], fields["uz"]) == (0, 0, 0)
    assert (fields["exp"], fields["trace_mant"], fields["lambda_mant"]) == (0, 0, 0)
    assert fields["hits"] == 1
    assert fields["first"] == 1
    assert (fields["cx"], fields["cy"], fields["cz"]) == result["points"][0]


def test_frame_point_limit():
    cfg = track_config()
    rng = numpy.random.default_rng(25)
    words = pixel_hits(300, rng)
    kept = words[:256]
    kept[-1] |= 1 << 63
    result = tv.frame(cfg, words)
    assert len(result["points"]) == 256
    assert result["hits"] == 300
    reference = tv.unpack_track(tv.frame_track(cfg, kept))
    fields = tv.unpack_track(result["word"])
    assert fields["hits"] == 300
    assert {**fields, "hits": 256} == reference


def test_frame_hit_count_saturates():
    cfg = track_config()
    rng = numpy.random.default_rng(26)
    fields = tv.unpack_track(tv.frame_track(cfg, pixel_hits(600, rng)))
    assert fields["hits"] == 511
    fields = tv.unpack_track(tv.frame_track(cfg, pixel_hits(511, rng)))
    assert fields["hits"] == 511


def test_frame_needs_last_on_final_hit():
    cfg = track_config()
    rng = numpy.random.default_rng(27)
    words = pixel_hits(4, rng)
    with pytest.raises(ValueError):
        tv.frame(cfg, words[:3])
    with pytest.raises(ValueError):
        tv.frame(cfg, [words[3]] + words)


def test_track_word_round_trip():
    cfg = track_config()
    rng = numpy.random.default_rng(28)
    for count in (3, 40, 129):
        for first in (False, True):
            words = pixel_hits(count, rng)
            result = tv.frame(cfg, words, first=first)
            assert tv.frame_track(cfg, words, first=first) == result["word"]
            fields = tv.unpack_track(result["word"])
            eig = result["eigen"]
            assert fields == {
                "cx": result["centroid"][0], "cy": result["centroid"][1], "cz": result["centroid"][2],
                "ux": eig["ux"], "uy": eig["uy"], "uz": eig["uz"], "hits": count, "first": int(first),
                "exp": result["exp"], "trace_mant": result["trace_mant"], "lambda_mant": result["lambda_mant"],
            }
            assert tv.pack_track(**fields) == result["word"]
    fields = {"cx": 0xFFFF, "cy": 1, "cz": 0x8000, "ux": -32767, "uy": 32767, "uz": -1, "hits": 511,
              "first": 1, "exp": 63, "trace_mant": 255, "lambda_mant": 128}
    word = tv.pack_track(**fields)
    assert word < (1 << 128)
    assert tv.unpack_track(word) == fields
    assert (word >> 48) & 0xFFFF == 0x8001
    with pytest.raises(ValueError):
        tv.pack_track(**{**fields, "lambda_mant": 256})


def test_track_frames_through_hit_path():
    cfg = tv.Config(origin=[(0, 0), (4096, 0), (0, 4096), (4096, 4096)], orient=[0, 0, 0, 0], drift=0x1000)
    rng = numpy.random.default_rng(29)
    checked = 0
    for _ in range(40):
        count = int(rng.integers(10, 257))
        start = rng.uniform(100, 400, 3)
        line = unit(rng.normal(size=3))
        along = rng.uniform(0, rng.uniform(20, 200), count)
        scatter = rng.uniform(0.5, 3.0)
        positions = start + numpy.outer(along, line) + rng.normal(size=(count, 3)) * scatter
        positions = numpy.clip(positions, 0, 511.9)
        words = []
        for position, (x, y, z) in enumerate(positions):
            chip = int(x >= 256) + 2 * int(y >= 256)
            words.append(tv.hit_word(chip, int(x) % 256, int(y) % 256, int(z), 0, position == count - 1))
        result = tv.frame(cfg, words)
        m6 = result["moments"]
        if separation(m6) >= 0.5:
            continue
        checked += 1
        reference, lam = tv.eigen_float(m6)
        assert angle(direction(result["eigen"]), reference) < 1e-3
        assert eigenvalue(result["eigen"]) == pytest.approx(lam, rel=0.005)
    assert checked > 30
