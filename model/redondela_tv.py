import math
from dataclasses import dataclass, field

POINTS_MAX = 256
HITS_MAX = 511


# fixed-point helpers

def rnd(x, s):
    if s == 0:
        return x
    half = 1 << (s - 1)
    if x >= 0:
        return (x + half) >> s
    return -((-x + half) >> s)


def sat(x, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, x))


def mul(a, b, s):
    return sat(rnd(a * b, s), 24)


def bitlen(x):
    return x.bit_length()


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# 1/sqrt seeds, Q1.22, for m in [idx / 16, (idx + 1) / 16)
# Computed in integers: round half up of 2**22 / sqrt((idx + 0.5) / 16) never meets a tie.

def seed_value(idx):
    return min(1 << 22, (math.isqrt((1 << 51) // (2 * idx + 1)) + 1) // 2)


SEED = {idx: seed_value(idx) for idx in range(16, 64)}


# configuration

@dataclass
class Config:
    table: list = field(default_factory=lambda: [0] * 64)
    drift: int = 0
    origin: list = field(default_factory=lambda: [(0, 0)] * 4)
    orient: list = field(default_factory=lambda: [0] * 4)


def table_entry(offset, slope):
    if not -(1 << 19) <= offset < (1 << 19) or not -(1 << 11) <= slope < (1 << 11):
        raise ValueError("table entry out of range")
    return ((slope & 0xFFF) << 20) | (offset & 0xFFFFF)


def split_entry(entry):
    return signed(entry, 20), signed(entry >> 20, 12)


# hit word

def hit_word(chip, col, row, toa, tot, last):
    fields = ((chip, 2), (col, 8), (row, 8), (toa, 16), (tot, 10), (int(last), 1))
    for value, bits in fields:
        if not 0 <= value < (1 << bits):
            raise ValueError("hit field out of range")
    return (int(last) << 63) | (chip << 56) | (col << 48) | (row << 40) | (tot << 16) | toa


def split_hit(word):
    return {
        "toa": word & 0xFFFF,
        "tot": (word >> 16) & 0x3FF,
        "row": (word >> 40) & 0xFF,
        "col": (word >> 48) & 0xFF,
        "chip": (word >> 56) & 0x3,
        "last": (word >> 63) & 0x1,
    }


# time walk and conversion

def time_walk(cfg, toa, tot):
    offset, slope = split_entry(cfg.table[tot >> 4])
    corr = offset + slope * (tot & 0xF)
    t_raw = (toa << 4) - corr
    return min(max(t_raw, 0), (1 << 20) - 1)


def convert(cfg, chip, col, row, t_corr):
    orient = cfg.orient[chip]
    if orient == 0:
        u, v = col, row
    elif orient == 1:
        u, v = 255 - row, col
    elif orient == 2:
        u, v = 255 - col, 255 - row
    else:
        u, v = row, 255 - col
    origin_x, origin_y = cfg.origin[chip]
    x = min(origin_x + 16 * u + 8, 0xFFFF)
    y = min(origin_y + 16 * v + 8, 0xFFFF)
    z = min(rnd(t_corr * cfg.drift, 12), 0xFFFF)
    return x, y, z


def point_word(point):
    x, y, z = point
    return (z << 32) | (y << 16) | x


# centroid and second moments

def centroid(points):
    count = len(points)
    if count == 0:
        raise ValueError("empty frame")
    sums = [sum(p[axis] for p in points) for axis in range(3)]
    return tuple((2 * total + count) // (2 * count) for total in sums)


def moments(points, c):
    deltas = [[p[axis] - c[axis] for axis in range(3)] for p in points]
    pairs = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))
    return tuple(sum(d[i] * d[j] for d in deltas) for i, j in pairs)


def matrix(m6):
    xx, yy, zz, xy, xz, yz = m6
    return [[xx, xy, xz], [xy, yy, yz], [xz, yz, zz]]


# eigensolver

def sign_of(x):
    return -1 if x < 0 else 1


def sign_vectors(a):
    k = 0
    for i in (1, 2):
        if a[i][i] > a[k][k]:
            k = i
    p, q = [i for i in range(3) if i != k]

    if a[p][k] != 0 and a[q][k] != 0:
        sp, sq = sign_of(a[p][k]), sign_of(a[q][k])
    elif a[p][k] != 0:
        sp = sign_of(a[p][k])
        sq = sign_of(a[p][q]) * sp if a[p][q] != 0 else 1
    elif a[q][k] != 0:
        sq = sign_of(a[q][k])
        sp = sign_of(a[p][q]) * sq if a[p][q] != 0 else 1
    else:
        sp, sq = 1, sign_of(a[p][q])

    s_a = [0, 0, 0]
    s_b = [0, 0, 0]
    s_a[k], s_a[p], s_a[q] = 1, sp, sq
    s_b[k], s_b[p], s_b[q] = 0, sp, -sq
    return k, s_a, s_b


def norm(w):
    largest = max(abs(wi) for wi in w)
    if largest == 0:
        return [0, 0, 0]
    length = bitlen(largest)
    if length < 23:
        return [wi << (23 - length) for wi in w]
    if length == 23:
        return list(w)
    return [sat(rnd(wi, length - 23), 24) for wi in w]


def matvec(a, v):
    return [sum(mul(a[i][j], v[j], 23) for j in range(3)) for i in range(3)]


def inverse_sqrt(n):
    if n == 0:
        return {"t": 0, "m": 0, "idx": None, "seed": 0, "newton": [], "Y": 0}
    t = 0 if n < (1 << 23) else -2
    m = n if t == 0 else rnd(n, 2)
    idx = m >> 17
    y = SEED[idx]
    newton = []
    for _ in range(2):
        yy = mul(y, y, 22)
        hm = mul(m, yy, 22)
        y = mul(y, (3 << 21) - hm, 22)
        newton.append({"yy": yy, "hm": hm, "Y": y})
    return {"t": t, "m": m, "idx": idx, "seed": SEED[idx], "newton": newton, "Y": y}


def power_iteration(a, sign):
    start = [sum(a[i][j] * sign[j] for j in range(3)) for i in range(3)]
    raw = [start]
    v = norm(start)
    steps = [v]
    for _ in range(11):
        product = matvec(a, v)
        raw.append(product)
        v = norm(product)
        steps.append(v)
    w = matvec(a, v)

    n = sum(rnd(vi * vi, 23) for vi in v)
    q = sum(mul(v[i], rnd(w[i], 2), 23) for i in range(3))
    inv = inverse_sqrt(n)
    t, y = inv["t"], inv["Y"]
    u = [sat(rnd(v[i] * y, 29 - t // 2), 16) for i in range(3)]
    yy2 = mul(y, y, 22)

    # q sums three lane results and can pass 2**23, so it is halved twice before its product
    q_scaled = sat(rnd(q, 2), 24)
    r = mul(q_scaled, yy2, 18 - t)

    result = {"sign": list(sign), "raw": raw, "steps": steps, "v11": v, "w12": w, "n": n, "q": q}
    result.update(inv)
    result.update({"yy2": yy2, "U": u, "R": r})
    return result


def eigen(m6):
    m6 = tuple(int(value) for value in m6)
    full = matrix(m6)
    largest = max(m6[0], m6[1], m6[2])
    # the largest diagonal is brought to 23 bits, by a left shift for small frames
    s = bitlen(largest) - 23 if largest > 0 else 0
    if s >= 0:
        a = [[sat(rnd(full[i][j], s), 24) for j in range(3)] for i in range(3)]
    else:
        a = [[full[i][j] << -s for j in range(3)] for i in range(3)]

    k, s_a, s_b = sign_vectors(a)
    iter_a = power_iteration(a, s_a)
    iter_b = power_iteration(a, s_b)
    # b must win by more than rounding noise, since both agree once converged
    winner = "B" if iter_b["R"] > iter_a["R"] + (iter_a["R"] >> 12) else "A"
    best = iter_a if winner == "A" else iter_b

    ux, uy, uz = best["U"]
    return {
        "ux": ux, "uy": uy, "uz": uz, "R": best["R"], "s": s, "winner": winner,
        "a": a, "k": k, "sA": s_a, "sB": s_b, "A": iter_a, "B": iter_b,
    }


def trace_fields(m6, r, s):
    trace = int(m6[0]) + int(m6[1]) + int(m6[2])
    exp = max(0, bitlen(trace) - 8)
    trace_mant = trace >> exp
    shift = int(s) + 2 - exp
    lambda_mant = min(255, int(r) << shift if shift >= 0 else int(r) >> -shift)
    return exp, trace_mant, lambda_mant


# track word

TRACK_FIELDS = (
    ("cx", 0, 16), ("cy", 16, 16), ("cz", 32, 16),
    ("ux", 48, 16), ("uy", 64, 16), ("uz", 80, 16),
    ("hits", 96, 9), ("first", 105, 1), ("exp", 106, 6),
    ("trace_mant", 112, 8), ("lambda_mant", 120, 8),
)
SIGNED_FIELDS = ("ux", "uy", "uz")


def pack_track(cx, cy, cz, ux, uy, uz, hits, first, exp, trace_mant, lambda_mant):
    values = {"cx": cx, "cy": cy, "cz": cz, "ux": ux, "uy": uy, "uz": uz, "hits": hits,
              "first": int(first), "exp": exp, "trace_mant": trace_mant, "lambda_mant": lambda_mant}
    word = 0
    for name, low, bits in TRACK_FIELDS:
        value = values[name]
        if name in SIGNED_FIELDS:
            ok = -(1 << (bits - 1)) <= value < (1 << (bits - 1))
        else:
            ok = 0 <= value < (1 << bits)
        if not ok:
            raise ValueError(f"track field {name} out of range: {value}")
        word |= (value & ((1 << bits) - 1)) << low
    return word


def unpack_track(word):
    fields = {}
    for name, low, bits in TRACK_FIELDS:
        value = (word >> low) & ((1 << bits) - 1)
        fields[name] = signed(value, bits) if name in SIGNED_FIELDS else value
    return fields


# whole frame

def frame(cfg, hits, first=False):
    if not hits:
        raise ValueError("empty frame")
    for position, word in enumerate(hits):
        if ((word >> 63) & 1) != (position == len(hits) - 1):
            raise ValueError("last flag must be set on the final hit only")

    points = []
    times = []
    for word in hits[:POINTS_MAX]:
        hit = split_hit(word)
        t_corr = time_walk(cfg, hit["toa"], hit["tot"])
        times.append(t_corr)
        points.append(convert(cfg, hit["chip"], hit["col"], hit["row"], t_corr))

    count = min(len(hits), HITS_MAX)
    sums = tuple(sum(p[axis] for p in points) for axis in range(3))
    c = centroid(points)
    m6 = moments(points, c)
    eig = eigen(m6)
    exp, trace_mant, lambda_mant = trace_fields(m6, eig["R"], eig["s"])
    word = pack_track(c[0], c[1], c[2], eig["ux"], eig["uy"], eig["uz"],
                      count, first, exp, trace_mant, lambda_mant)
    return {
        "points": points, "times": times, "hits": count, "sums": sums,
        "centroid": c, "moments": m6, "eigen": eig,
        "exp": exp, "trace_mant": trace_mant, "lambda_mant": lambda_mant, "word": word,
    }


def frame_track(cfg, hits, first=False):
    return frame(cfg, hits, first)["word"]


# double-precision reference

def eigen_float(m6):
    import numpy

    values, vectors = numpy.linalg.eigh(numpy.array(matrix(m6), dtype=float))
    lam = float(values[-1])
    if lam <= 0.0:
        return numpy.zeros(3), 0.0
    return vectors[:, -1], lam
