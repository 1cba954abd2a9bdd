"""Compares a speed grade's LEF abstract with the standard grade's.

usage: compare_lef.py STANDARD.lef GRADE.lef

A grade is a drop-in for the standard grade, so its abstract must give the
same macro (name, class, origin, size, symmetry), the same pins in the same
order with the same direction, use and port shapes, and the same supply pins
and obstructions. What a new layout legitimately changes is the antenna
figures of each signal pin, which follow the port buffers and the wire on the
pin; those are listed, pin by pin, and do not fail the comparison.

Prints one PASS or FAIL line per item and exits 1 on a difference, 2 on a
file that cannot be read or parsed.
"""
import re
import sys


def stop(message):
    print(f"ERROR {message}")
    sys.exit(2)


def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    macro = None
    preamble = []
    header = []
    pins = {}
    order = []
    obs = []
    pin = None
    section = None
    for raw in lines:
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "MACRO":
            if macro is not None:
                stop(f"{path} holds more than one macro")
            macro = words[1]
            section = "macro"
            continue
        if macro is None:
            preamble.append(line)
            continue
        if section == "macro" and words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                stop(f"{path} gives pin {pin} twice")
            pins[pin] = {"shapes": [], "antenna": [], "other": []}
            order.append(pin)
            section = "pin"
            continue
        if section == "pin":
            if words[0] == "END" and len(words) == 2 and words[1] == pin:
                section = "macro"
                pin = None
            elif words[0].startswith("ANTENNA"):
                pins[pin]["antenna"].append(line)
            elif words[0] in ("LAYER", "RECT", "POLYGON", "VIA"):
                pins[pin]["shapes"].append(line)
            elif words[0] in ("PORT", "END"):
                pins[pin]["shapes"].append(line)
            else:
                pins[pin]["other"].append(line)
            continue
        if section == "macro" and words[0] == "OBS":
            section = "obs"
            continue
        if section == "obs":
            if words == ["END"]:
                section = "macro"
            else:
                obs.append(line)
            continue
        if section == "macro":
            if words[0] == "END" and len(words) == 2 and words[1] == macro:
                section = "done"
                continue
            header.append(line)
    if macro is None:
        stop(f"{path} holds no macro")
    if section != "done":
        stop(f"{path} ends inside its macro ({section})")
    if not pins:
        stop(f"{path} gives no pin")
    return {"macro": macro, "preamble": preamble, "header": header, "pins": pins, "order": order, "obs": obs}


def antenna_summary(lines):
    values = {}
    for line in lines:
        match = re.match(r"(ANTENNA\w+)\s+([-0-9.eE]+)(?:\s+LAYER\s+(\S+))?", line)
        if match:
            values[(match.group(1), match.group(3))] = float(match.group(2))
    return values


def main():
    if len(sys.argv) != 3:
        stop(__doc__.strip().splitlines()[2])
    standard = parse(sys.argv[1])
    grade = parse(sys.argv[2])
    failed = False

    def verdict(ok, text):
        nonlocal failed
        print(("PASS " if ok else "FAIL ") + text)
        failed = failed or not ok

    verdict(standard["preamble"] == grade["preamble"], "version, bus and divider characters, units")
    verdict(standard["macro"] == grade["macro"], f"macro name: {grade['macro']} against {standard['macro']}")
    differ = [line for line in grade["header"] if line not in standard["header"]]
    differ += [line for line in standard["header"] if line not in grade["header"]]
    same = not differ and standard["header"] == grade["header"]
    verdict(same, "class, origin, size, symmetry and site" + (f": differ in {differ or 'order'}" if not same else
            ": " + "; ".join(line.rstrip(" ;") for line in grade["header"] if line.startswith("SIZE"))))
    missing = [name for name in standard["order"] if name not in grade["pins"]]
    extra = [name for name in grade["order"] if name not in standard["pins"]]
    verdict(not missing and not extra, f"{len(grade['order'])} pins against {len(standard['order'])}" +
            (f"; missing {' '.join(missing[:5])}" if missing else "") + (f"; extra {' '.join(extra[:5])}" if extra else ""))
    verdict(standard["order"] == grade["order"], "pin order as listed")
    shapes = [name for name in standard["order"] if name in grade["pins"]
              and standard["pins"][name]["shapes"] != grade["pins"][name]["shapes"]]
    verdict(not shapes, "port shapes and layers of every pin" + (f"; differ on {' '.join(shapes[:5])}" if shapes else ""))
    other = [name for name in standard["order"] if name in grade["pins"]
             and standard["pins"][name]["other"] != grade["pins"][name]["other"]]
    verdict(not other, "direction, use and shape of every pin" + (f"; differ on {' '.join(other[:5])}" if other else ""))
    verdict(standard["obs"] == grade["obs"], f"obstructions ({len(grade['obs'])} lines against {len(standard['obs'])})")

    # An input keeps its gate area and an output its diffusion area, whatever
    # the values; a diode may add a diffusion area to an input.
    kinds = []
    for name in standard["order"]:
        if name not in grade["pins"]:
            continue
        before = {key[0] for key in antenna_summary(standard["pins"][name]["antenna"])}
        after = {key[0] for key in antenna_summary(grade["pins"][name]["antenna"])}
        for kind in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            if kind in before and kind not in after:
                kinds.append(f"{name} {kind}")
    verdict(not kinds, "gate and diffusion areas on every pin that has them" +
            (f"; missing {' '.join(kinds[:5])}" if kinds else ""))

    # the antenna figures, which the grade's own port cells and pin wires set
    changed = 0
    largest = {}
    for name in standard["order"]:
        if name not in grade["pins"]:
            continue
        before = antenna_summary(standard["pins"][name]["antenna"])
        after = antenna_summary(grade["pins"][name]["antenna"])
        if before != after:
            changed += 1
            for key in set(before) | set(after):
                delta = abs(after.get(key, 0.0) - before.get(key, 0.0))
                if delta > largest.get(key[0], (0.0, ""))[0]:
                    largest[key[0]] = (delta, name)
    print(f"NOTE antenna figures differ on {changed} of {len(grade['order'])} pins, as the grade's port cells and pin wires "
          "set them; largest change by kind: " +
          (", ".join(f"{kind} {value:.4f} ({pin})" for kind, (value, pin) in sorted(largest.items())) or "none"))
    print("FAIL the abstracts differ" if failed else "PASS the grade's abstract equals the standard grade's but for antenna figures")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
