# REDONDELA-TV

REDONDELA-TV is the track vectorizer of a GridPix TPC readout concentrator. It
takes the pixel hits of one four-chip module, one hit a clock, calibrates them
for time walk, turns them into points, and reduces each frame of up to 256
points to a centroid, a principal direction, the leading eigenvalue and the
trace of its scatter matrix. It is a flat hard macro on IHP SG13G2 with an
asynchronous APB clock, four 256x64 frame buffers and a 64x64 time-walk
table, and it carries a neighbour's 96-bit bypass bus across the block. The
RTL is frozen at commit a5a40ab, and so are the outline (core 1654.56 x
1179.36 um, die 1674.72 x 1202.04 um), the pins and the pin order. The block
comes in a standard grade at 137.5 MHz and a 150 MHz grade.

![Routed layout of release 1.6](doc/layout_spare.png)

The routed layout of release 1.6 (`make IMPL=spare picture`); its spare
groups are drawn in `doc/spares.png`. The earlier layouts' pictures are in
*REDONDELA-TV releases* (`doc/releases.rst`).

## Releases

| Release | Configuration | Commit | Verdict | Use |
|---|---|---|---|---|
| 1.6 | `redondela_tv_spare` | 2e402d7 | SIGNOFF PASS at 137.5 MHz (runs 37, 38) | recommended, the standard-grade mainline for metal-only changes |
| 1.5 | `redondela_tv_minhits` | 765f47d | SIGNOFF PASS (runs 32, 33) | kept as released |
| 1.4 | `redondela_tv_lp` | 3dfcade | not signed off, two own targets open | kept as released |
| 1.3 | `redondela_tv_150` | e5a5e28 | SIGNOFF PASS at 150 MHz (runs 25, 26, 35) | recommended at 150 MHz |
| 1.2 | `redondela_tv_eco` | 775e169 | not signed off, listed goals open | kept as released |
| 1.1 | `redondela_tv` | d935fcb | SIGNOFF PASS at 137.5 MHz (runs 18, 19) | kept as released |

Release 1.6 adds spare cells to the routed release-1.5 layout (which carries
the MINHITS register of release 1.5 on the 1.1 layout). It is the one
standard-grade mainline, and a later change of the standard grade is made on
it in the metal layers alone. Release 1.3 is the layout for a chip that needs
150 MHz. Releases 1.1 to 1.6 keep the outline, pins and pin order, and their
LEF abstracts differ at most in antenna figures (1.6's is 1.1's byte for
byte), so the chip can take any of them in the same place. Release 1.0 is commit 162bd73 (runs 15
and 16).

## Targets

The table sets the specification's targets against the two recommended
layouts. The 1.6 figures come from commit 2e402d7, built from a clean checkout by one
`make signoff-record` of all six configurations (run 37). The 1.3 figures come
from commit 765f47d, built from a clean checkout by one `make signoff-record`
(run 32), which rebuilt the run-25 layout byte for byte and repeated its
figures.

| Target | Specification | 1.6, 137.5 MHz | 1.3, 150 MHz (run 32) |
|---|---|---|---|
| Core clock `clk` | 7.27 ns standard, 6.667 ns 150 MHz grade | 7.27 ns | 6.667 ns |
| Setup, every mode and corner | >= 0, 0.22 ns uncertainty, 5% OCV | +0.333 ns (func, slow); goal >= 0.10 | +0.080 ns (func, slow) |
| Hold, every mode and corner | >= 0, 0.05 ns uncertainty | +0.118 ns (fast) | +0.118 ns (fast) |
| Recovery, removal | >= 0, both modes | +3.958 ns, +0.269 ns | +3.373 ns, +0.333 ns |
| Clock-pin slew, typical | <= 150 ps | 121 ps | 128 ps |
| Port skew, func and shift | 0.5 ns and 0.6 ns | 0.092 ns, 0.516 ns | 0.108 ns, 0.522 ns |
| Throughput | 1,000 hits per 1,000 cycles | 1,000 | 1,000 |
| Latency from the last second moment | 160 cycles | 144 cycles | 144 cycles |
| Die area | <= 2,013,081 um2 (frozen outline) | 2,013,080 um2 | 2,013,080 um2 |
| Standard-cell area | release goals only | 688,158 um2 (goal <= 689,400) | 668,469 um2 |
| Utilization | 52% at the floorplan | 51.83%, 56.95% final (+0.96 for the pool) | 52.04%, 55.95% final |
| Full-load power, slow | reference | 31.80 mW (+0.05% on 1.5) | 34.49 mW |
| Quarter-load power, slow | <= 40% of full load | 34.8% (11.07 mW) | 34.8% (12.01 mW) |
| Idle power, slow | <= 15% of full load | 1.9% (0.613 mW, +0.33% on 1.5) | 1.9% (0.666 mW) |
| Clock gating | >= 90% of flops | 99.35%, 111 spare flops apart | 99.35% |
| Static IR drop | <= 3% per rail | 0.056% | 0.041% |
| DRC, LVS, antennas, routing | clean | clean | clean |
| Equivalence, RTL to final netlist | proved | proved | proved in two steps |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.4%, 98.6%; mutants 93%, 95% | pass; 99.3%, 98.4%; mutants 93%, 95% |
| Scan shift | every chain intact | 8 chains, 4,291 flops (1.5's) | 8 chains, 4,282 flops |
| Hand-off views against the block | Liberty within 2% or 5 ps | pass; abstract byte for byte 1.1's | pass |

Power is the project's own check of standard cells over each bench run's load
window. The figures of every release, with the run that made each, are in
*REDONDELA-TV releases*, Figures.

## What is open

Closed are the specification and manuals, the model, the frozen RTL, the
bench, the constraints, the flow to GDS, the hand-off views, the own checks,
and the sign-off of releases 1.1, 1.3, 1.5 and 1.6 with their release bars
(repeated at commit 2e402d7 in runs 37 and 38). Open:

- Release 1.6: the router reports crosstalk on six reset nets by its own
  estimate, which no limit asks for, and the table strip holds no spare group
  (*REDONDELA-TV release 1.6*, Known weaknesses).
- Release 1.4 misses two own targets in `signoff/pending`: idle power 0.465 mW
  at the slow corner against 0.30, and frame buffer 2's clock pin 0.202 ns
  after its capture registers against 0.15 (runs 28 and 29).
- Release 1.2 misses its goals in `signoff/pending`: full-load power 0.83%
  under 1.1 against 5%, and area 1.40% under against 2% (runs 20 and 21).
- Release 1.5's patched RTL, synthesized flat, does not give 1.1's cells in
  the untouched units (runs 31 and 34), and its mutant draw, like 1.6's,
  caught 26 of 30 at the release bars, the bar (runs 33 and 38).
- The 150 MHz grade keeps 0.080 ns of setup on the eigensolver's operand
  select, and 1.04 ns of flip-flop skew that moving the capture registers
  did not mend (run 24).
- In every release: no capture mode at the functional clock is constrained,
  284 compare points of the `rtl` check rest on random cycles and the two-step
  proof, three mutant survivors have no test, and there is no metal fill.

The full list, with causes and records, is in *REDONDELA-TV releases*, Open
items, and in the release notes.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

At commit 4dc2099 it ran the model's tests, the sign-off command's function
checks, the flow through placement with equivalence and the early sign-off
checks for the standard grade, the 150 MHz grade and `redondela_tv_lp`,
release 1.5's patched sources and benches, release 1.6's configuration and
scripts on missing inputs, and the floorplan, design description and make
isolation checks, each with a bad input that must fail. It took 11.4 minutes
on a clean clone with an empty `HOME`. CI leaves out routing, the whole
sign-off, the hand-off views and the own checks, which `make signoff` runs.

`make signoff` builds every layout from a clean checkout to the GDS and its
hand-off views, runs the sign-off command on each configuration and then the
project's own checks and reports. `IMPL=150`, `IMPL=lp`, `IMPL=minhits` or
`IMPL=spare` runs one implementation alone into `build/redondela_tv_IMPL`
(`GRADE=150` is the same as `IMPL=150`), and a variable given on make's
command line reaches only the implementation that it names.
`make signoff-record` also writes `runs/signoff.csv`, and `make release` runs
the release bars. Stage targets: `synth`, `floorplan`, `global-place`,
`trees`, `place`, `cts`, `global-route`, `detail-route`, `eco`, `final`,
`power-eco`, `views`. The bad-input targets of every own check are listed in
*REDONDELA-TV releases*, Building and checking.

The project needs the `signoff` command (version 1.6d), which is the project's
sign-off; only its verdict SIGNOFF PASS signs the block off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in `tools/README.rst`. The IHP SG13G2 kit and the
OpenROAD flow's platform files are read where they are installed.

## Layout of the repository

| Sign-off configuration | Release | Layout |
|---|---|---|
| `signoff/redondela_tv.toml` | 1.1 | the standard grade from the flow |
| `signoff/redondela_tv_eco.toml` | 1.2 | power and area recovery on the 1.1 layout |
| `signoff/redondela_tv_150.toml` | 1.3 | the 150 MHz grade from the flow |
| `signoff/redondela_tv_lp.toml` | 1.4 | the low-power clock network from the flow |
| `signoff/redondela_tv_minhits.toml` | 1.5 | MINHITS as a functional ECO on the 1.1 layout |
| `signoff/redondela_tv_spare.toml` | 1.6 | spare cells on the 1.5 layout |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the top-level bench, its case generator and cases, unit benches, bad inputs of the own checks |
| `model/` | the bit-exact reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc`, with the core period as the grades' parameter |
| `flow/` | one script per layout stage, the flow's settings, each implementation's settings (`impl_*.mk`) and the hand-off views |
| `tools/` | the tool layer (commands, synthesis script, hooks) |
| `scripts/` | the project's own checks and reports and the pictures |
| `eco/` | the recovery of release 1.2, the MINHITS ECO of release 1.5 (`eco/minhits/`) and the spare cells of release 1.6 (`eco/spare/`) |
| `signoff/` | the six sign-off configurations, their shared settings, the specification's limits and the open items (`pending`) |
| `doc/` | specification, interface, integration, pin order, design review, release notes and release history |
| `runs/` | the run table and the records of deciding runs |

`design.json` describes the design for the sign-off command; make checks
`design_150.json` and `design_minhits.json` against fresh copies from their
generators.
