"""Writes the design description of release 1.5 from design.json.

usage: python3 eco/minhits/design.py OUT.json

The RTL, bench and model are the copies in the build folder to which make
applies the patches of eco/minhits. The bench's twelve runs are those of
eco/minhits/runs.txt; every other run of design.json and the throughput run
with a threshold set stand in the configuration's extra bench of the same
top. The output is committed; make check-minhits-design writes it again and
compares.
"""
import json
import sys
import tomllib

SOURCE = "build/redondela_tv_minhits/src/"
CONFIG = "signoff/redondela_tv_minhits.toml"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    design = json.load(open("design.json"))
    runs = [line.strip() for line in open("eco/minhits/runs.txt") if line.strip()]
    if not runs or len(runs) > 12:
        sys.exit(f"ERROR eco/minhits/runs.txt lists {len(runs)} runs, not 1 to 12")
    extra = [run for bench in tomllib.load(open(CONFIG, "rb")).get("extra_bench", [])
             if bench["top"] == design["bench"]["top"] for run in bench["plusargs"]]
    for run in design["bench"]["plusargs"]:
        if run not in runs and run not in extra:
            sys.exit(f"ERROR the run '{run}' of design.json is in neither runs.txt nor the extra bench of {CONFIG}")
    design["files"] = [SOURCE + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [SOURCE + name for name in bench["files"]]
    bench["data"] = bench["data"] + [SOURCE + "tests/cases_minhits"]
    bench["plusargs"] = runs
    design["model"] = SOURCE + design["model"]
    open(sys.argv[1], "w").write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
