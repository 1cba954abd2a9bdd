# REDONDELA-TV

REDONDELA-TV is the track vectorizer of a GridPix TPC readout concentrator. It
takes the pixel hits of one four-chip module, one hit a clock, calibrates them
for time walk, turns them into points, and reduces each frame of up to 256
points to a centroid, a principal direction, the leading eigenvalue and the
trace of its scatter matrix. It is a flat hard macro on IHP SG13G2 with a core
clock of 137.5 MHz, an asynchronous APB clock, four 256x64 frame buffers and a
64x64 time-walk table, and it carries a neighbour's 96-bit bypass bus across
the block.

![Routed layout](doc/layout.png)

The routed layout (`make picture`): the SRAM column at the north edge with its
two channels, the bypass corridor along its west side, the front end and the
registers in the west region, the moment unit and the eigensolver in the east
region. `doc/placed.png` shows the placed cells coloured by unit.

## Targets and results

**Signed off.** The whole sign-off run of commit d180b2d ended SIGNOFF PASS
(run 10 in `runs/index.rst`), and the project's own checks pass on the same
layout (run 9). RTL freeze is declared at commit a5a40ab, the last change of
`rtl/`; the outline is fixed from then on (core 1654.56 x 1179.36 um, die
1674.72 x 1202.04 um). All figures below come from commit d180b2d.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner | >= 0 at 7.27 ns, 0.22 ns uncertainty, 5% OCV | +0.645 ns (func, slow) | sign-off, run 10 |
| Hold, every mode and corner | >= 0, 0.05 ns uncertainty, fast corner too | +0.111 ns (fast) | sign-off, run 10 |
| Clock-pin slew, typical | <= 150 ps | 136 ps | sign-off, run 10 |
| Port skew at port registers | within the limits | 0.086 ns | sign-off, run 10 |
| Throughput | 1,000 hits per 1,000 cycles | 1,000 (160-hit frames) | bench `workload`, run 10 |
| Latency from the last second moment | 160 cycles (two lanes) | 144 cycles | RTL assertion, bench `short` and `workload` |
| Cells (planned 31,000, corrected to 41,600; bar 1.5 x 62,000) | | 40,934 synthesized, 38,724 logic | sign-off, run 10 |
| Starting utilization | 52% at W = 1.4 H | 52.00% at the floorplan, 55.95% final | own check, run 9 |
| Static IR drop | <= 3% per rail | 0.035% (0.42 mV) | sign-off, run 10 |
| DRC (main and extra rules), LVS, antennas, routing | clean | clean, 0 router violations | sign-off, run 10 |
| Equivalence, RTL to final netlist | proved | pass (equiv and rtl) | sign-off, run 10 |
| Bench on RTL and netlists, coverage, mutants | pass, 90% lines and branches | pass; lines 98.3%, branches 97.6% | sign-off, run 10 |
| Clock gating | >= 90% of flops | 99.35% | own check, run 9 |
| Full-load standard-cell power | | 38.10 mW (typical) | own check, run 9 |
| Idle power | <= 15% of full load | 1.6% (0.618 mW) | own check, run 9 |
| Quarter-load power | <= 40% of full load | 34.7% (13.21 mW) | own check, run 9 |
| Scan shift | every chain intact | 8 chains, 4,293 flops | own check, run 9 |
| Four-state reset | no unknown control output | 0 unknown on RTL, synthesized and final netlist | own check, run 9 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shape drawn | own check, run 9 |
| Clock-path slew limit in the SDC | measured where set | no such limit is set | own check, run 9 |

The sign-off command's power (36.37 mW) counts every cell and the SRAMs over
the whole workload run; the own power check counts standard cells alone over
each run's load window, which is why the two full-load figures differ.

## What is closed and what is open

Closed: the specification, the interface and integration manuals and the
review table; the bit-exact model and its tests; the full RTL at two lanes,
frozen; the self-checking bench with its twelve runs, coverage and mutants;
the constraints by mode; the flow from synthesis to GDS with scan, clock tree,
routing, a scripted ECO and the hand-off views (`make views`); the project's
own checks; the sign-off.

Open:
- Known weaknesses of the arithmetic (specification, Eigensolver accuracy):
  the review's first start-vector cases converge slowly in twelve products
  (4.2 and 36.5 mrad), and frames just above an eigenvalue ratio of 0.5 near
  the second review's case can keep the worse iteration (72 of 4,000 such
  frames, 5 to 21 mrad).
- Four mutant survivors without a test (`runs/05_function_checks.rst`).
- The hand-off SDCs source the sign-off command's helper script, and the
  Liberty views model the functional mode only (integration notes).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's function checks (lock,
design, bench, coverage, mutants), the flow through placement with its log
check, equivalence of the placed netlist with the RTL, the sign-off command's
early checks on the placed design, and the floorplan and scan check with a
damaged copy that must fail. `make signoff` builds every stage from a clean
checkout to the GDS and the hand-off views, ECO included, and runs the
sign-off command and the own checks (`make checks`; `make check-faults` shows
each of them failing on its bad input). Stage targets: `synth`, `floorplan`,
`place`, `cts`, `global-route`, `detail-route`, `eco`, `final`, `views`.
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
| `tb/`, `tests/` | the top-level bench, its case generator and cases, unit benches, bad inputs of the own checks |
| `model/` | the bit-exact reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per layout stage and the flow's settings |
| `tools/` | the tool layer (commands, synthesis script, hooks) |
| `scripts/` | the project's own checks and the layout pictures |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration, design review |
| `runs/` | the run table and the records of deciding runs |
