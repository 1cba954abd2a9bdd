# usage: damage_view.py lef|sdc|liberty|def IN OUT
# Writes a copy of a hand-off view, or of the final DEF, with one known fault.
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()


def replace(pattern, replacement, flags=0, count=1):
    global text
    text, count = re.subn(pattern, replacement, text, count=count, flags=flags)
    if count == 0:
        print(f"ERROR {source} has nothing that matches {pattern}")
        sys.exit(2)


if kind == "lef":
    # one bypass input dropped, and a TopMetal2 shape over the block
    replace(r"^  PIN byp_in_data\[5\]\n.*?^  END byp_in_data\[5\]\n", "", re.S | re.M)
    replace(r"^  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n      RECT 100 100 200 110 ;\n", re.M)
elif kind == "sdc":
    # the APB budgets counted from the clock pin, as before the tree is built
    replace(r"(-clock apb_clk) -reference_pin \[get_pins \{[^}]*\}\]", r"\1", count=0)
elif kind == "liberty":
    # 60 ps more setup at hit_data[5]
    def later(block):
        return re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 0.06:.5f}", block.group(0))
    pin = re.search(r'^    pin\("hit_data\[5\]"\) \{\n.*?^    \}\n', text, re.S | re.M)
    setup = re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin.group(0), re.S) if pin else None
    if not setup:
        print(f"ERROR {source} has no setup arc at hit_data[5]")
        sys.exit(2)
    damaged = re.sub(r"values\(.*?\);", later, setup.group(0), flags=re.S)
    block = pin.group(0).replace(setup.group(0), damaged)
    text = text[:pin.start()] + block + text[pin.end():]
elif kind == "def":
    # one bypass output a pin pitch east of its input
    def moved(found):
        return f"{found.group(1)}{int(found.group(2)) + 960} {found.group(3)}"
    replace(r"(- byp_out_data\[17\] .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+ \))", moved, re.S)
else:
    print(f"ERROR unknown view '{kind}', not lef, sdc, liberty or def")
    sys.exit(2)

open(target, "w").write(text)
print(f"damaged {kind}: {target}")
