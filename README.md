# REDONDELA-TV

REDONDELA-TV is the track vectorizer of a GridPix TPC readout concentrator. It
takes the pixel hits of one four-chip module, one hit a clock, calibrates them
for time walk, turns them into points, and reduces each frame of up to 256
points to a centroid, a principal direction, the leading eigenvalue and the
trace of its scatter matrix. It is a flat hard macro on IHP SG13G2 with an
asynchronous APB clock, four 256x64 frame buffers and a 64x64 time-walk
table, and it carries a neighbour's 96-bit bypass bus across the block. The
RTL's logic is frozen at commit a5a40ab (since then only two comment lines of
the register file changed, at 0be0b7c, with the same netlist), and so are the
outline (core 1654.56 x 1179.36 um, die 1674.72 x 1202.04 um), the pins and
the pin order. The block
comes in a standard grade at 137.5 MHz and a 150 MHz grade.

![Routed layout of release 1.7](doc/layout_flags.png)

The routed layout of release 1.7 (`make IMPL=flags picture`); its change on
the 1.6 layout is drawn in `doc/flags.png`, and the earlier layouts are in
*REDONDELA-TV releases* (`doc/releases.rst`).

## Releases

| Release | Configuration | Commit | Verdict | Use |
|---|---|---|---|---|
| 1.7 | `redondela_tv_flags` | 1bb27a6 | SIGNOFF PASS at 137.5 MHz (runs 40 to 42) | recommended, the standard-grade mainline |
| 1.6 | `redondela_tv_spare` | 2e402d7 | SIGNOFF PASS at 137.5 MHz (runs 37, 38, 40 to 42) | kept as released |
| 1.5 | `redondela_tv_minhits` | 765f47d | SIGNOFF PASS (runs 32, 33, 42) | kept as released |
| 1.4 | `redondela_tv_lp` | 3dfcade | not signed off, two own targets open | kept as released |
| 1.3 | `redondela_tv_150` | e5a5e28 | SIGNOFF PASS at 150 MHz (runs 25, 26, 35, 42) | recommended at 150 MHz |
| 1.2 | `redondela_tv_eco` | 775e169 | not signed off, listed goals open | kept as released |
| 1.1 | `redondela_tv` | d935fcb | SIGNOFF PASS at 137.5 MHz (runs 18, 19, 42) | kept as released |

Release 1.7 adds two sticky flags to STATUS, `dropped` and `suppressed`
(write one to clear), made in the metal layers alone from spare cells of the
routed 1.6 layout. It is the standard-grade mainline for later metal-only
changes; release 1.3 serves a chip that needs 150 MHz. Releases 1.1 to 1.7 keep the outline, pins and pin
order, and their LEF abstracts differ at most in antenna figures (1.6's and
1.7's are 1.1's byte for byte). Release 1.0 is commit 162bd73 (runs 15, 16).

## Targets

The figures come from commit 1a59caf, built from a clean checkout by one
`make signoff-record` of all seven configurations with the specification's
limits of that commit, which hold the static IR drop to 0.5% per rail (run
42). They equal those of record 40 (1.7, commit 1bb27a6) and record 32 (1.3,
commit 765f47d). Release 1.6's are in *REDONDELA-TV releases*, Figures.

| Target | Specification | 1.7, 137.5 MHz | 1.3, 150 MHz |
|---|---|---|---|
| Core clock `clk` | 7.27 ns standard, 6.667 ns 150 MHz grade | 7.27 ns | 6.667 ns |
| Setup, every mode and corner | >= 0, 0.22 ns uncertainty, 5% OCV | +0.222 ns (func, slow); goal >= 0.10 | +0.080 ns (func, slow) |
| Hold, every mode and corner | >= 0, 0.05 ns uncertainty | +0.118 ns (fast) | +0.118 ns (fast) |
| Recovery, removal | >= 0, both modes | +3.931 ns, +0.269 ns | +3.373 ns, +0.333 ns |
| Clock-pin slew, typical | <= 150 ps | 121 ps | 128 ps |
| Port skew, func and shift | 0.5 ns and 0.6 ns | 0.092 ns, 0.516 ns | 0.108 ns, 0.522 ns |
| Throughput | 1,000 hits per 1,000 cycles | 1,000 | 1,000 |
| Latency from the last second moment | 160 cycles | 144 cycles (bench's bound of 160 held) | 144 cycles |
| Die area | <= 2,013,081 um2 (frozen outline) | 2,013,080 um2 | 2,013,080 um2 |
| Standard-cell area | release goals only | 688,158 um2 (goal: 1.6's, no cell added) | 668,469 um2 |
| Utilization | 52% at the floorplan | 51.83%, 56.95% final, as 1.6 | 52.04%, 55.95% final |
| Full-load power, slow | reference | 31.83 mW (+0.07% on 1.6) | 34.49 mW |
| Quarter-load power, slow | <= 40% of full load | 34.8% (11.08 mW) | 34.8% (12.01 mW) |
| Idle power, slow | <= 15% of full load | 2.0% (0.621 mW, +1.31% on 1.6) | 1.9% (0.666 mW) |
| Clock gating | >= 90% of flops | 99.32%, the 2 used spare flops counted, 109 apart | 99.35% |
| Static IR drop | <= 0.5% per rail, the block's share of the 3% limit | 0.056% (0.670 mV) | 0.041% (0.493 mV) |
| DRC, LVS, antennas, routing | clean | clean | clean |
| Masks against 1.6 | metal-only change | base layers, Via4, Metal5, TopVia1, TopMetal1 unchanged; 0 cells added, removed, moved or resized | - |
| Equivalence, RTL to final netlist | proved | proved (sign-off `equiv`; `make IMPL=flags equivalence`, two steps) | proved in two steps |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.4%, 98.7%; mutants 93%, 95% | pass; 99.3%, 98.4%; mutants 93%, 95% |
| Scan shift | every chain intact | 8 chains, 4,293 flops | 8 chains, 4,282 flops |
| Hand-off views against the block | Liberty within 2% or 5 ps | pass; abstract byte for byte 1.1's | pass |

Power is the project's own check of standard cells over each bench run's load
window. The figures of every release, with the run that made each, are in
*REDONDELA-TV releases*, Figures.

## What is open

Closed are the specification and manuals, the model, the frozen RTL, the
bench, the constraints, the flow to GDS, the hand-off views, the own checks,
and the sign-off of releases 1.1, 1.3, 1.5, 1.6 and 1.7, with the static IR
drop held to the block's 0.5% share (record 42 of all seven configurations
at commit 1a59caf), and their release bars at that share (run 45). Open:

- Release 1.7: STATUS bit 2's read detours through a spare group 300 um away
  and is the worst setup path (+0.222 ns against 1.6's +0.333 ns); smaller
  weaknesses in *REDONDELA-TV release 1.7*, Known weaknesses.
- The solver's direction error just below lambda2/lambda1 = 0.5 rests on
  random searches (at most 3.8e-4 rad found, about 5e-4 stated; run 43),
  not on a proof.
- The steady-state spacing of tracks in mixed streams, max(P, 145) to
  max(N + 5, 145) cycles, rests on twenty measured streams of one or two
  frame sizes (runs 43 and 44), not on a proof for every mix of sizes.
- Release 1.6: the router's crosstalk estimate on six reset nets, and no spare
  group in the table strip.
- Release 1.4 misses two own targets in `signoff/pending`: idle power 0.465
  mW against 0.30, and frame buffer 2's clock pin 0.202 ns late against 0.15.
- Release 1.2 misses its goals in `signoff/pending`: power 0.83% under 1.1
  against 5%, area 1.40% under against 2%.
- Release 1.5's patched RTL, synthesized flat, does not give 1.1's cells in
  the untouched units (runs 31 and 34).
- The 150 MHz grade keeps 0.080 ns of setup and 1.04 ns of flip-flop skew
  (run 24).
- In every release: no functional capture mode is constrained, about 280
  `rtl` compare points rest on random cycles, three mutant survivors have no
  test, and there is no metal fill.

The full list, with causes and records, is in *REDONDELA-TV releases*, Open
items, and in the release notes.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's function checks, the flow
through placement with equivalence and the early sign-off checks of the
standard, 150 MHz and low-power layouts, the patched sources and benches of
releases 1.5 and 1.7, the scripts of releases 1.6 and 1.7 on missing inputs,
and the floorplan, design description and make isolation checks, each with a
bad input that must fail (at commit 4f47355 it passed in 21.5 minutes on a
clean clone with an empty `HOME`, run beside the release bars). Routing, the whole
sign-off, the views and the own checks are left to `make signoff`.

`make signoff` builds every layout from a clean checkout to the GDS and its
hand-off views, then runs the sign-off command and the own checks and reports
on each configuration. `IMPL=150`, `lp`, `minhits`, `spare` or `flags` runs
one alone into `build/redondela_tv_IMPL`, building the 1.1 layout and the
layouts it starts from on the way; a variable on make's command line reaches
only the implementation that it names. `make
signoff-record` also writes `runs/signoff.csv`; `make IMPL=flags
signoff-record` signs off and records releases 1.1, 1.5, 1.6 and 1.7. `make
release` runs the release bars. The stage and bad-input targets are listed in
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
| `signoff/redondela_tv_flags.toml` | 1.7 | sticky status flags in metal on the 1.6 layout |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the top-level bench and its cases, unit benches, bad inputs of the own checks |
| `model/` | the bit-exact reference model and its tests |
| `constraints/` | `func.sdc` and `shift.sdc`, with the core period as the grades' parameter |
| `flow/` | one script per layout stage, the settings (`impl_*.mk` for each implementation), the hand-off views |
| `tools/` | the tool layer (commands, synthesis script, hooks) |
| `scripts/` | the project's own checks and reports and the pictures |
| `eco/` | the changes on routed layouts: 1.2's recovery, 1.5 (`minhits/`), 1.6 (`spare/`), 1.7 (`flags/`) |
| `signoff/` | the seven sign-off configurations, their shared settings, the specification's limits and the open items (`pending`) |
| `doc/` | specification, interface, integration, pin order, design review, release notes and release history |
| `runs/` | the run table and the records of deciding runs |

`design.json` describes the design for the sign-off command; make checks
`design_150.json`, `design_minhits.json` and `design_flags.json` against
fresh copies from their generators.
