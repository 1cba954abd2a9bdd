import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import redondela_tv as model  # noqa: E402

# frame lengths cover the boundary cases: single hits, the 256-point limit and the 511 count limit
PHASES = [
    {"seed": 1, "frames": [1, 1, 2, 3, 5, 128, 256, 257, 300, 2, 600, 1, 64, 17, 40, 1, 2, 9]},
    {"seed": 2, "frames": [3, 128, 130, 7, 1, 2, 64, 1, 1, 5, 200, 2, 31]},
]


def make_table(rng):
    table = []
    for index in range(64):
        if index == 0:
            offset, slope = 0, 0
        elif index == 1:
            offset, slope = (1 << 19) - 1, (1 << 11) - 1
        elif index == 2:
            offset, slope = -(1 << 19), -(1 << 11)
        else:
            offset = rng.randrange(-(1 << 19), 1 << 19)
            slope = rng.randrange(-(1 << 11), 1 << 11)
        table.append(model.table_entry(offset, slope))
    return table


def make_config(phase, rng, table):
    cfg = model.Config()
    cfg.table = table
    if phase == 0:
        cfg.drift = rng.randrange(0x10, 0xF0)
        cfg.origin = [(rng.randrange(1 << 16), rng.randrange(1 << 16)) for _ in range(4)]
        cfg.orient = [0, 1, 2, 3]
    else:
        # full-scale drift and origins close to the top so that x, y and z saturate
        cfg.drift = 0xFFFF
        cfg.origin = [(0xF400 + rng.randrange(0x800), 0xF400 + rng.randrange(0x800)) for _ in range(4)]
        cfg.orient = [3, 2, 1, 0]
    return cfg


def make_hit(rng, last):
    chip = rng.randrange(4)
    col = rng.choice([0, 255, rng.randrange(256)])
    row = rng.choice([0, 255, rng.randrange(256)])
    toa = rng.choice([0, 0xFFFF, rng.randrange(1 << 16), rng.randrange(256)])
    tot = rng.choice([rng.randrange(48), rng.randrange(1 << 10)])
    return model.hit_word(chip, col, row, toa, tot, last)


def write_phase(folder, phase, cfg, frames, rng):
    hits = []
    expected = []
    for length in frames:
        for position in range(length):
            last = position == length - 1
            word = make_hit(rng, last)
            fields = model.split_hit(word)
            t_corr = model.time_walk(cfg, fields["toa"], fields["tot"])
            x, y, z = model.convert(cfg, fields["chip"], fields["col"], fields["row"], t_corr)
            count = min(position + 1, model.HITS_MAX)
            keep = position < model.POINTS_MAX
            hits.append(word)
            expected.append(
                (int(last) << 78) | (int(keep) << 77) | (count << 68)
                | (z << 52) | (y << 36) | (x << 20) | t_corr
            )

    origin_words = [(y << 16) | x for x, y in cfg.origin]
    orient = sum(value << (2 * chip) for chip, value in enumerate(cfg.orient))
    config = [cfg.drift, orient] + origin_words + cfg.table

    with open(os.path.join(folder, f"front_config_{phase}.hex"), "w") as out:
        out.writelines(f"{value:08x}\n" for value in config)
    with open(os.path.join(folder, f"front_hits_{phase}.hex"), "w") as out:
        out.writelines(f"{value:016x}\n" for value in hits)
    with open(os.path.join(folder, f"front_expect_{phase}.hex"), "w") as out:
        out.writelines(f"{value:020x}\n" for value in expected)
    with open(os.path.join(folder, f"front_frames_{phase}.hex"), "w") as out:
        out.writelines(f"{length:04x}\n" for length in frames)
    return len(hits)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    table = make_table(random.Random(0))
    for phase, spec in enumerate(PHASES):
        rng = random.Random(spec["seed"])
        cfg = make_config(phase, rng, table)
        count = write_phase(folder, phase, cfg, spec["frames"], rng)
        print(f"phase {phase}: {len(spec['frames'])} frames, {count} hits")


if __name__ == "__main__":
    main()
