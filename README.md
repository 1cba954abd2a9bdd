# REDONDELA-TV

REDONDELA-TV is the track vectorizer of a GridPix TPC readout concentrator. It
takes the pixel hits of one four-chip module, one hit a clock, calibrates them
for time walk, turns them into points, and reduces each frame of up to 256
points to a centroid, a principal direction, the leading eigenvalue and the
trace of its scatter matrix. It is a flat hard macro on IHP SG13G2 with a core
clock of 137.5 MHz, an asynchronous APB clock, four 256x64 frame buffers and a
64x64 time-walk table, and it carries a neighbour's 96-bit bypass bus across
the block.

![Placed layout, units in colour](doc/placed.png)

The picture is the placed design of run 3 (`make picture-placed`): the SRAM
column at the north edge with its two channels, the front end and registers
in the west region, the moment unit (blue) and eigensolver (purple) in the
east region, the egress (magenta) at the east edge and the two bypass stages
(olive) at the south and north ends of the corridor.

## Targets and results

Figures are from commit a5a40ab unless a row says otherwise; runs are listed
in `runs/index.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 7.27 ns, WNS >= 0 | placed WNS +0.929 ns, TNS 0 (estimated wires, ideal clocks) | run 3 |
| Placed WNS for the trial netlist | no worse than -0.36 ns | +0.929 ns | run 3 |
| Hold, slow and fast corner | >= 0 | -0.452 ns before the clock tree, not yet repaired | run 3 |
| Throughput | 1,000 hits per 1,000 cycles | 1,000.0 (160-hit frames) | bench `workload` |
| Track latency from the last second moment | 160 cycles (two lanes) | 144 cycles | RTL assertion, bench `short` and `workload` |
| Cells (planned 31,000; size bar 62,000) | | 41,604 at two lanes, 44,859 at three | run 1 |
| Starting utilization | 52% at W = 1.4 H | core 1628.64 x 1160.46 um from 52% | run 3 floorplan |
| Equivalence of the placed netlist with the RTL | proved | equivalent | `make equivalence`, run 3 |
| Bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs pass; lines 98.3%, branches 97.6%; mutants pass the bars | sign-off `--only lock,design,bench,coverage,mutants` |
| Early sign-off (constraints) | pass | lock, constrained, exceptions, sdc pass in both modes | `signoff run --early`, run 3 |
| Idle power | <= 15% of full load | not measured yet | |
| Quarter-load power | <= 40% of full load | not measured yet | |
| Clock gating | >= 90% of flops | not measured yet | |
| Static IR drop | <= 3% per rail | not measured yet | |
| DRC, LVS, antennas | clean | not run yet (no routed layout) | |

## What is closed and what is open

Closed: the specification, the interface manual and the review table; the
bit-exact model and its tests; the full RTL at two lanes; the self-checking
bench with its twelve runs, coverage and mutants; the constraints by mode; the
flow from synthesis through detailed placement with scan stitching, whose
placed netlist is proved equal to the RTL.

Open: the clock tree, routing, the GDS and a whole sign-off run; the power,
clock-gating, clock-slew, TopMetal2, scan-shift and four-state reset scripts.
The block is not signed off. Known weaknesses of the arithmetic are listed in
the specification (Eigensolver, Accuracy): the review's first start-vector
cases converge slowly in twelve products (4.2 and 36.5 mrad). Mutant
survivors of the last run are listed in `runs/05_function_checks.rst`.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's function checks (lock,
design, bench, coverage, mutants), the flow through placement with its log
check, equivalence of the placed netlist with the RTL, the sign-off command's
early checks on the placed design, and the floorplan and scan check with a
damaged copy that must fail. Other targets: `make synth`, `make floorplan`,
`make place`, `make equivalence`, `make early`, `make check-floorplan`.
`tests/run_bench.sh` runs the bench alone.

The project needs the `signoff` command (version 1.6d), which is the project's
sign-off; only its verdict SIGNOFF PASS signs the block off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in `tools/README.rst`. The IHP SG13G2 kit and the
OpenROAD flow's platform files are read where they are installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the top-level bench, its case generator and cases, unit benches |
| `model/` | the bit-exact reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per layout stage and the flow's settings |
| `tools/` | the tool layer (commands, synthesis script, hooks) |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of deciding runs |
