"""Writes the design description of release 1.7 from design.json.

usage: python3 eco/flags/design.py OUT.json

It generates the committed design_flags.json; make check-flags-design writes
it again and compares. The RTL, bench and model are the copies in the build
folder to which make applies release 1.5's patches and those of eco/flags.
The bench's runs, twelve at most, are those of eco/flags/runs.txt; every
other run of design.json and of release 1.5, its design description and its
extra bench, must stand in this configuration's extra bench of the same top.
"""
import json
import sys
import tomllib

SOURCE = "build/redondela_tv_flags/src/"
CONFIG = "signoff/redondela_tv_flags.toml"
RUNS = "eco/flags/runs.txt"
MINHITS_DESIGN = "design_minhits.json"
MINHITS_CONFIG = "signoff/redondela_tv_minhits.toml"


def extra_runs(config, top):
    return [run for bench in tomllib.load(open(config, "rb")).get("extra_bench", [])
            if bench["top"] == top for run in bench["plusargs"]]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    design = json.load(open("design.json"))
    top = design["bench"]["top"]
    runs = [line.strip() for line in open(RUNS) if line.strip()]
    if not runs or len(runs) > 12:
        sys.exit(f"ERROR {RUNS} lists {len(runs)} runs, not 1 to 12")
    if len(set(runs)) != len(runs):
        sys.exit(f"ERROR {RUNS} lists a run twice")
    extra = extra_runs(CONFIG, top)
    kept = [("design.json", run) for run in design["bench"]["plusargs"]]
    kept += [(MINHITS_DESIGN, run) for run in json.load(open(MINHITS_DESIGN))["bench"]["plusargs"]]
    kept += [(f"the extra bench of {MINHITS_CONFIG}", run) for run in extra_runs(MINHITS_CONFIG, top)]
    for where, run in kept:
        if run not in runs and run not in extra:
            sys.exit(f"ERROR the run '{run}' of {where} is in neither runs.txt nor the extra bench of {CONFIG}")
    design["files"] = [SOURCE + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [SOURCE + name for name in bench["files"]]
    bench["data"] = bench["data"] + [SOURCE + "tests/cases_minhits"]
    bench["plusargs"] = runs
    design["model"] = SOURCE + design["model"]
    open(sys.argv[1], "w").write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
