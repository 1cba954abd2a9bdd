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

The routed layout of release 1.2 (`make picture`, run 22): the SRAM column at
the north edge with its two channels, the bypass corridor along its west side,
the front end and the registers in the west region, the moment unit and the
eigensolver in the east region. `doc/placed.png` (`make picture-placed`) shows
the placed cells of the same layout coloured by unit, the scan-enable and
reset trees, repair and hold buffers apart, with a legend.

## Status

**Signed off: release 1.1, commit d935fcb.** Its whole sign-off from a clean
checkout ended SIGNOFF PASS (run 18 in `runs/index.rst`), with every own check
and report passing, and so did its release bars (run 19). Release 1.1
distributes `scan_en` and the two synchronized resets through balanced buffer
trees and times `scan_en` in the shift mode (`doc/release_1.1.rst`). It
rebuilds from its commit, and the current commit rebuilds its layout exactly
on the way to release 1.2 (run 22: SIGNOFF PASS again on that layout).

**Not signed off: release 1.2, commit 775e169.** Release 1.2 recovers
power and area on the routed 1.1 layout as an ECO (`eco/`,
`doc/release_1.2.rst`). Its layout passes every check of its own sign-off
configuration but the goals of the full-load power and area targets, which
three attempts missed (runs 20 and 21): full-load standard-cell power is
0.83% under release 1.1 against the 5% asked, and standard-cell area 1.40%
under against 2%. The misses stand in `signoff/pending`, so the sign-off of
the recovered layout ends SIGNOFF OPEN on its goals (run 22) and its release
bars end SIGNOFF FAIL on them (run 23), with every other check passing.
Release 1.1 remains the signed-off release; its layout, rebuilt by the same
commit, passed the sign-off and the release bars again (runs 22 and 23).

Release 1.0 is commit 162bd73 (runs 15 and 16, `doc/release_1.0.rst`). RTL
freeze is at commit a5a40ab, the last change of `rtl/`; the outline is fixed
since then (core 1654.56 x 1179.36 um, die 1674.72 x 1202.04 um).

The figures below come from commit 775e169, built from a clean checkout
with an empty `build/` by `make signoff-record` (run 22): the 1.1 column from
its sign-off of the rebuilt 1.1 layout and from run 18, the 1.2 column from
the sign-off, own checks and reports of the recovered layout. The commits
after 775e169 change only documents, records, pictures, the wording of one
pending reason, and the netlist that `make equivalence` takes by default (now
the released one, which run 23 proved with the same command given the path).

## Targets and results

| Target | Specification | Release 1.1 (run 18) | Release 1.2 (run 22) | Source |
|---|---|---|---|---|
| Setup, every mode and corner | >= 0 at 7.27 ns, 0.22 ns uncertainty, 5% OCV | +0.423 ns (func, slow) | +0.224 ns (func, slow) | sign-off |
| Setup guard of the recovery, slow, func and shift | >= 0.10 ns | | +0.224 ns, +0.478 ns | sign-off goal |
| Hold, every mode and corner | >= 0, 0.05 ns uncertainty, fast corner too | +0.115 ns (fast) | +0.117 ns (fast) | sign-off |
| Recovery and removal at every clear | >= 0, both modes | recovery +4.167 ns (func, slow), removal +0.269 ns (shift, fast) | recovery +4.210 ns (func, slow), removal +0.269 ns (shift, fast) | own report `report-paths` |
| `scan_en` setup in the shift view, slow | within one shift cycle after the port's budget (11.78 ns) | 1.976 ns | 1.957 ns | hand-off view |
| Clock-pin slew, typical | <= 150 ps | 121 ps | 121 ps | sign-off |
| Port skew at port registers | within the limits (0.5 ns clk, 0.6 ns in shift) | 0.092 ns func, 0.523 ns shift | 0.090 ns func, 0.516 ns shift | sign-off |
| Throughput | 1,000 hits per 1,000 cycles | 1,000 | 1,000 | bench `workload` |
| Latency from the last second moment | 160 cycles (two lanes) | 144 cycles | 144 cycles | RTL assertion, benches `short` and `workload` |
| Cells (planned 31,000, corrected to 41,600; bar 1.5 x 62,000) | | 40,710 synthesized, 46,637 placed | 40,710 synthesized, 45,965 placed | sign-off |
| Standard-cell area | recovery: <= 653,300 um2 (2% under 1.1) | 666,607 um2 | 657,261 um2 (-1.40%), **missed** | sign-off goal |
| Utilization | 52% at the floorplan | 51.83%, 55.85% final | 51.83%, 55.37% final | own check |
| Die area | <= 2,013,081 um2 (frozen outline) | 2,013,080 um2 | 2,013,080 um2 | sign-off goal |
| Static IR drop | <= 3% per rail | 0.056% | 0.055% | sign-off |
| DRC (main and extra rules), LVS, antennas, routing | clean | clean | clean | sign-off |
| Frozen parts against 1.1 | ports, pins, order, outline, clock tree, logic; chains, trees, ties | | unchanged (217 cells added, 889 removed, 1,417 resized) | sign-off `frozen`, own check `check-frozen` |
| Equivalence, RTL to final netlist | proved | proved in two steps | proved in two steps | `make equivalence`, sign-off `equiv` and `rtl` |
| Bench on RTL and netlists, coverage, mutants | pass, 90% lines and branches | pass; 99.3%, 98.4%; mutants 93% and 95% | pass; 99.3%, 98.4%; mutants 93% and 95% | sign-off |
| Clock gating | >= 90% of flops | 99.35% | 99.35% | own check |
| Full-load standard-cell power, slow corner | recovery: <= 30.13 mW (5% under 1.1) | 31.72 mW | 31.46 mW (-0.83%), **missed** | own check |
| Standard-cell power at sign-off's typical corner | recovery: <= 29.30 mW | 30.84 mW | 30.58 mW, **missed** | sign-off goal |
| Quarter-load power, slow corner | <= 40% of full load; recovery: <= 11.04 mW | 34.8% (11.04 mW) | 34.8% (10.94 mW) | own check |
| Idle power, slow corner | <= 15% of full load; recovery: <= 0.609 mW | 1.9% (0.6088 mW) | 1.9% (0.6083 mW) | own check |
| Scan shift | every chain intact | 8 chains, 4,282 flops | 8 chains, 4,282 flops | own check |
| Four-state reset | no unknown control output | none | none | own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shape | no TopMetal2 shape | own check |
| Clock-path slew limit in the SDC | measured where set | no such limit | no such limit | own check |
| Hand-off views against the block | Liberty within 2% or 5 ps, SDC as the source | pass | pass | own check `check-views` |

The sign-off command's power counts every cell and the SRAMs over the whole
workload run at the typical corner (36.91 mW for 1.1, 36.65 mW for 1.2); the
own power check counts standard cells alone over each run's load window, at
each corner. `make report-power-classes` breaks the latter down by class of
cell: the clock network is 57% of full load, and the logic and buffers that
the recovery may change are 28% (run 20).

Equivalence is proved in two steps. The project's check (`make equivalence`,
`tools/README.rst`) proves the RTL equal to the synthesized netlist with
synthesis's hints, then the synthesized netlist equal to the final netlist
register by register, both with `scan_en` held at 0; it passed on the
recovered netlist of run 22 as on the 1.1 netlist of run 18. Sign-off's
`equiv` check proves the synthesized netlist equal to the final netlist on its
own. Sign-off's `rtl` check compares the final netlist with the RTL directly
and proves 4,008 of 4,292 registers' next states, every output, clock, reset
and memory input; the other 284 compare points rest on 64 random runs of
20,000 cycles with no difference. They are the product registers of the
moment unit (162), the hit converter (44) and the time-walk interpolation
(20), and 58 eigensolver registers fed by products (`best`, `best_b`,
`row_value`, `row_bits`, `row_length` and one lane bit). Their next states
contain a multiplier that synthesis restructured, which the check's bounded
SAT search does not decide; the RTL is frozen and the netlist is synthesis's,
so no change of either is well founded, and the two-step proof stands in for
them.

## What is closed and what is open

Closed: the specification, the interface and integration manuals, the edge
pin order and the review table; the bit-exact model and its tests; the full
RTL at two lanes, frozen; the self-checking bench with its twelve runs, the
final-read extra bench, coverage and mutants; the constraints by mode, with
`scan_en` timed in shift; the flow from synthesis to GDS with scan, balanced
scan-enable and reset trees, clock tree, tie sharing, routing and a scripted
ECO on the layout's own extraction; the power and area recovery of release
1.2 as a scripted ECO on the 1.1 database, with its own sign-off
configuration, frozen check and repair rounds; the hand-off views (GDS, LEF,
Liberty of both modes at three corners, netlist, SPEF, stand-alone SDCs, pin
order) with their own checks; the project's own checks and reports; the
sign-off of release 1.1 at the specification's corners.

Open, and listed in the release note:
- Release 1.2 misses two of its targets (`signoff/pending`): full-load
  standard-cell power is 0.83% under release 1.1, not 5%, and standard-cell
  area 1.40% under, not 2%. The clock network and the registers, which the
  recovery may not change, take 72% of full-load power, and the Liberty's
  fanout limit holds two thirds of the repair buffers (runs 20 and 21).
- Release 1.2's idle power is under 1.1's by 0.5 µW only; the rerouted wires
  beside the clock trunk move it by a few microwatts (run 21).
- Known weaknesses of the arithmetic (specification, Eigensolver accuracy):
  the review's first start-vector cases converge slowly in twelve products
  (4.2 and 36.5 mrad), and frames just above an eigenvalue ratio of 0.5 near
  the second review's case can keep the worse iteration (72 of 4,000 such
  frames, 5 to 21 mrad).
- Three mutant survivors without a test that the specification allows
  (`runs/05_function_checks.rst`, `runs/18_closing_run.rst`). The moment
  unit's final-read timing is caught by the extra bench, which the release
  bars do not count.
- The rtl check of sign-off rests 284 compare points on random cycles; they
  are proved only by the two-step equivalence above.
- `scan_en` reaches its 4,351 sinks through the release-1.1 tree, 0.97 to
  2.08 ns at the slow corner on the 1.2 layout; the recovery keeps the tree
  as it is.
- The wire from each reset pin to its synchronizer is repeated by the repairs
  with small buffers, not by the tree stage; the recovery removed some of them
  where slack allowed, and the core reset tree's insertion at the slow corner
  moved from 1.09 to 1.81 ns (1.1) to 1.15 to 1.86 ns (1.2). It meets its
  bound of half a core period.
- The clock builder moves each unit clock gate to the middle of its
  registers, so the ungated clock trunk reaches into the units; the skew of
  `clk` over its flip-flops is 0.85 ns at the slow corner.
- No capture mode at the functional clock is constrained; the capture cycle
  is timed at shift speed only.
- The 1,383 remaining tie cells are mostly reset pins of registers without
  reset and the memories' BIST pins (`runs/11_constants_and_ties.rst`).
- No metal fill, and density is unchecked.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's function checks (lock,
design, bench with its extra bench, coverage, mutants), the final-read
benches and their failing case, the flow through placement with its log
check, equivalence of the placed netlist with the RTL, the sign-off command's
early checks on the placed design, and the floorplan and scan check with a
damaged copy that must fail.

`make signoff` builds every stage from a clean checkout to the GDS, the
1.1 layout and its ECO, the power and area recovery (`make power-eco`) and
the hand-off views of the recovered layout, and runs the sign-off command on
both layouts (`signoff/redondela_tv.toml` on the 1.1 layout,
`signoff/redondela_tv_eco.toml` on the recovered one), then the project's own
checks (`make checks report-power-classes check-reset-layout check-views
check-frozen`) and reports (`make report-ties report-paths report-clocks
report-trees`) on the recovered layout; `make signoff-record` also writes
`runs/signoff.csv`, and `make release` runs the release bars on both.
`make check-faults check-views-fails check-moment-pass-fails report-paths-fails
report-clocks-fails report-resets-fails report-trees-fails check-frozen-fails
report-power-classes-fails` shows each own check and report failing on its
bad input. Stage targets: `synth`, `floorplan`, `global-place`, `trees`,
`place`, `cts`, `global-route`, `detail-route`, `eco`, `final`, `power-eco`,
`views`. `tests/run_bench.sh` runs the bench alone.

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
| `flow/` | one script per layout stage, the flow's settings and the hand-off views |
| `tools/` | the tool layer (commands, synthesis script, hooks) |
| `scripts/` | the project's own checks and reports, and the placed picture |
| `eco/` | the power and area recovery of release 1.2 and its repair rounds |
| `signoff/` | the two sign-off configurations, their shared settings, the specification's limits and the open items |
| `doc/` | specification, interface, integration, pin order, design review, release notes |
| `runs/` | the run table and the records of deciding runs |
