"""Writes a speed grade's design description from design.json.

usage: python3 scripts/grade_design.py PERIOD_NS OUT.json

The grade's file equals design.json but for the core clock's period and
target, which the bench receives as +period_ns. The output is committed; make
check-grade-design writes it again and compares.
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    period = float(sys.argv[1])
    text = open("design.json").read()
    line = re.compile(r'^( *\{"port": "clk", "period_ns": )[0-9.]+(, "target_ns": )[0-9.]+(\},?)$', re.M)
    text, count = line.subn(rf"\g<1>{period:g}\g<2>{period:g}\g<3>", text)
    if count != 1:
        sys.exit("ERROR design.json has no single clk line to change")
    design = json.loads(text)
    if design["clocks"][0]["port"] != "clk" or design["clocks"][0]["period_ns"] != period:
        sys.exit("ERROR the changed clk entry does not read back")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
