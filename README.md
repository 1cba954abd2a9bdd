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

The routed layout of release 1.1 (`make picture`, run 18): the SRAM column at
the north edge with its two channels, the bypass corridor along its west side,
the front end and the registers in the west region, the moment unit and the
eigensolver in the east region. `doc/placed.png` (`make picture-placed`) shows
the placed cells of the same layout coloured by unit, the scan-enable and
reset trees apart, with a legend.

## Status

**Signed off, release 1.1.** The whole sign-off of commit d935fcb, built from
a clean checkout with an empty `build/` by `make signoff-record`, ended
SIGNOFF PASS (run 18 in `runs/index.rst`), and every own check and report of
the same run passed. The release bars (`make release`, run 19) ended
SIGNOFF PASS too (30 checks; above 10,000 cells the release bars leave out
the kit's extra DRC rules, which run 18 ran clean). Release 1.1 distributes
`scan_en` and the two synchronized resets through balanced buffer trees and
times `scan_en` in the shift mode; its release note is `doc/release_1.1.rst`.
The commits after d935fcb change only the documents, the run records, the
pictures and the placed picture's colours.

Release 1.0 is commit 162bd73 (runs 15 and 16, `doc/release_1.0.rst`) and
rebuilds from that commit with its own `make signoff`. RTL freeze is at
commit a5a40ab, the last change of `rtl/`; the outline is fixed since then
(core 1654.56 x 1179.36 um, die 1674.72 x 1202.04 um).

## Targets and results

All figures come from the final layout of commit d935fcb, built from a clean
checkout by `make signoff-record` (run 18 in `runs/index.rst`). Sign-off
figures are the sign-off command's, own-check and report figures the
project's scripts' in the same run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner | >= 0 at 7.27 ns, 0.22 ns uncertainty, 5% OCV | +0.423 ns (func, slow) | sign-off, run 18 |
| Hold, every mode and corner | >= 0, 0.05 ns uncertainty, fast corner too | +0.115 ns (fast) | sign-off, run 18 |
| Recovery and removal at every clear | >= 0, both modes | recovery +4.167 ns (func, slow), removal +0.269 ns (shift, fast) | own report `report-paths`, run 18 |
| `scan_en` setup in the shift view, slow | within one shift cycle after the port's budget (11.78 ns) | 1.976 ns, 9.80 ns to spare | hand-off view, run 18 |
| Clock-pin slew, typical | <= 150 ps | 121 ps | sign-off, run 18 |
| Port skew at port registers | within the limits (0.5 ns clk, 0.6 ns in shift) | 0.092 ns func, 0.523 ns shift (every flip-flop is a port register there) | sign-off, run 18 |
| Throughput | 1,000 hits per 1,000 cycles | 1,000 (160-hit frames) | bench `workload`, run 18 |
| Latency from the last second moment | 160 cycles (two lanes) | 144 cycles | RTL assertion, bench `short` and `workload`, run 18 |
| Cells (planned 31,000, corrected to 41,600; bar 1.5 x 62,000) | | 40,710 synthesized, 38,575 logic, 46,637 placed | sign-off, run 18 |
| Starting utilization | 52% at W = 1.4 H | 51.83% at the floorplan, 55.85% final | own check, run 18 |
| Die area | <= 2,013,081 um2 (frozen outline) | 2,013,080 um2 | sign-off goal, run 18 |
| Static IR drop | <= 3% per rail | 0.056% (0.67 mV) | sign-off, run 18 |
| DRC (main and extra rules), LVS, antennas, routing | clean | clean, 0 router violations | sign-off, run 18 |
| Equivalence, RTL to final netlist | proved | proved in two steps by the project's check (below); sign-off's `equiv` proves the synthesized netlist equal to the final one, and its `rtl` check proves all but 284 of 14,523 points directly | `make equivalence` and sign-off, run 18 |
| Bench on RTL and netlists, coverage, mutants | pass, 90% lines and branches | pass; lines 99.3%, branches 98.4%; mutants 93% and 95% | sign-off, run 18 |
| Clock gating | >= 90% of flops | 99.35% | own check, run 18 |
| Full-load standard-cell power, slow corner | reference | 31.72 mW (38.77 typical, 47.33 fast) | own check, run 18 |
| Idle power, slow corner | <= 15% of full load | 1.9% (0.609 mW) | own check, run 18 |
| Quarter-load power, slow corner | <= 40% of full load | 34.8% (11.04 mW) | own check, run 18 |
| Scan shift | every chain intact | 8 chains, 4,282 flops | own check, run 18 |
| Four-state reset | no unknown control output | 0 unknown on RTL, synthesized and final netlist | own check, run 18 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shape drawn | own check, run 18 |
| Clock-path slew limit in the SDC | measured where set | no such limit is set | own check, run 18 |
| Hand-off views against the block | Liberty within 2% or 5 ps, SDC as the source | pass, every corner and mode | own check, run 18 |

The sign-off command's power (36.91 mW) counts every cell and the SRAMs over
the whole workload run at the typical corner; the own power check counts
standard cells alone over each run's load window, at each corner.

Equivalence is proved in two steps. The project's check (`make equivalence`,
`tools/README.rst`) proves the RTL equal to the synthesized netlist with
synthesis's hints, then the synthesized netlist equal to the final netlist
register by register, both with `scan_en` held at 0; it passed on the run-18
final netlist. Sign-off's `equiv` check proves the synthesized netlist equal
to the final netlist on its own. Sign-off's `rtl` check compares the final
netlist with the RTL directly and proves 4,008 of 4,292 registers' next
states, every output, clock, reset and memory input; the other 284 compare
points rest on 64 random runs of 20,000 cycles with no difference. They are
the product registers of the moment unit (162), the hit converter (44) and
the time-walk interpolation (20), and 58 eigensolver registers fed by
products (`best`, `best_b`, `row_value`, `row_bits`, `row_length` and one
lane bit). Their next states
contain a multiplier that synthesis restructured, which the check's
bounded SAT search does not decide; the RTL is frozen and the netlist is
synthesis's, so no change of either is well founded, and the two-step proof
stands in for them.

## What is closed and what is open

Closed: the specification, the interface and integration manuals, the edge
pin order and the review table; the bit-exact model and its tests; the full
RTL at two lanes, frozen; the self-checking bench with its twelve runs, the
final-read extra bench, coverage and mutants; the constraints by mode, with
`scan_en` timed in shift; the flow from synthesis to GDS with scan, balanced
scan-enable and reset trees, clock tree, tie sharing, routing and a scripted
ECO on the layout's own extraction; the hand-off views (GDS, LEF, Liberty of
both modes at three corners, netlist, SPEF, stand-alone SDCs, pin order)
with their own checks; the project's own checks and reports, recovery,
removal and the trees among them; the sign-off at the specification's
corners, power at the slow corner included.

Open, and listed in the release note:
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
- The wire from each reset pin to its synchronizer, now at the centre of its
  clears, is repeated by the repairs with small buffers (11 from `rst_n`,
  1.56 ns at the slow corner), not by the tree stage. It meets its bound of
  half a core period.
- The clock builder moves each unit clock gate to the middle of its
  registers, so the ungated clock trunk reaches into the units, and the
  skew of `clk` over its flip-flops grew from 0.547 to 0.854 ns at the slow
  corner with the new placement (the SRAM capture registers' own gates).
- No capture mode at the functional clock is constrained; the capture cycle
  is timed at shift speed only.
- The 1,383 remaining tie cells are mostly reset pins of registers without
  reset and the memories' BIST pins; a memory view without BIST pins would
  save about 700 tied pins (`runs/11_constants_and_ties.rst`).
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

`make signoff` builds every stage from a clean checkout to the GDS and the
hand-off views, ECO included, and runs the sign-off command, the project's
own checks (`make checks check-reset-layout check-views`) and reports
(`make report-ties report-paths report-clocks report-trees`); `make signoff-record` also
writes `runs/signoff.csv`, and `make release` runs the release bars.
`make check-faults check-views-fails check-moment-pass-fails report-paths-fails
report-clocks-fails report-resets-fails report-trees-fails` shows each own
check and report failing on its bad input. Stage targets: `synth`,
`floorplan`, `global-place`, `trees`, `place`, `cts`, `global-route`,
`detail-route`, `eco`, `final`, `views`. `tests/run_bench.sh` runs the bench alone.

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
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration, pin order, design review, release note |
| `runs/` | the run table and the records of deciding runs |
