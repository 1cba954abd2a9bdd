# REDONDELA-TV

REDONDELA-TV is the track vectorizer of a GridPix TPC readout concentrator. It
takes the pixel hits of one four-chip module, one hit a clock, calibrates them
for time walk, turns them into points, and reduces each frame of up to 256
points to a centroid, a principal direction, the leading eigenvalue and the
trace of its scatter matrix. It is a flat hard macro on IHP SG13G2 with an
asynchronous APB clock, four 256x64 frame buffers and a 64x64 time-walk
table, and it carries a neighbour's 96-bit bypass bus across the block. It
comes in two speed grades of the same RTL, outline, pins and abstract: the
standard grade with a core clock of 137.5 MHz, and the 150 MHz grade
`redondela_tv_150`. The standard grade has a second implementation,
`redondela_tv_lp`, with its unit clock gates on the ungated clock trunk for
lower idle and partial-load power, and a third, `redondela_tv_minhits`, which
adds a minimum frame size (register MINHITS) to the routed 1.1 layout as a
functional ECO.

![Routed layout](doc/layout.png)

The routed layout of the standard grade's release 1.2 (`make picture`, run
22; run 25 rebuilt it unchanged): the SRAM column at the north edge with its
two channels, the bypass corridor along its west side, the front end and the
registers in the west region, the moment unit and the eigensolver in the east
region. `doc/placed.png` (`make picture-placed`) shows the placed cells of the
same layout coloured by unit, the scan-enable and reset trees, repair and hold
buffers apart, with a legend. `doc/layout_150.png` (`make picture GRADE=150`,
run 25) shows the 150 MHz grade's routed layout, `doc/layout_lp.png`
(`make IMPL=lp picture`, run 29) the low-power implementation's, and
`doc/layout_minhits.png` (`make IMPL=minhits picture`, run 33) the ECO
layout of release 1.5.

![Clock network of redondela_tv_lp](doc/clock_network_lp.png)

The routed clock network of `redondela_tv_lp` (`make IMPL=lp picture-clock`,
run 29): the ungated trunk in black from the `clk` pin on the west edge to the
root between the moment unit, the eigensolver and the egress, the unit gates
on it, and each unit's gated tree in its own colour.
`doc/clock_network_1.1.png` shows release 1.1's, whose gates stand in the
middle of their registers.

## Status

**Signed off: release 1.5, `redondela_tv_minhits`, commit 765f47d.**
Release 1.5 adds a minimum frame size (register MINHITS at 0x024, ID
0x52540002) to the standard grade as a functional ECO on the routed 1.1
layout (`eco/minhits`, `doc/release_1.5.rst`). Every cell of the 1.1 layout
keeps its place, the ECO adds 170 cells (2,727 um2, +0.41%), and the abstract
is byte for byte release 1.1's. Its sign-off configuration
`signoff/redondela_tv_minhits.toml` ended SIGNOFF PASS in the release record
from a clean checkout (run 32 in `runs/index.rst`) and in its release bars
(run 33), and every own check and report passed. **Recommended for a chip that needs MINHITS:
release 1.5; for one that does not: release 1.1**, which has 0.075 ns more
setup margin at the slow corner and 0.06 mW less full-load power, and whose
abstract and slot release 1.5 shares.

**Not signed off: release 1.4, `redondela_tv_lp`, commit 3dfcade.** The
low-power implementation of the standard grade passes every check of its own
sign-off configuration `signoff/redondela_tv_lp.toml` in the release record
from a clean checkout (run 29 in `runs/index.rst`) and in its release bars
(run 30), the four locked goals among them, but misses two of the release's
own targets, which stand in `signoff/pending`: idle standard-cell power is
0.465 mW at the slow corner against 0.30 (1.1: 0.609), and frame buffer 2's
clock pin lies 0.202 ns after its capture registers against 0.15
(`doc/release_1.4.rst`). It draws less power at every load than 1.1 and has
a quarter of 1.1's flip-flop skew (0.224 against 0.854 ns). **Recommended
for the standard grade: release 1.1**, the signed-off layout, until the two
targets are closed; a chip that can accept them may take release 1.4 in 1.1's
place, with the same outline, pins, pin order and abstract but for antenna
figures.

**Signed off at 150 MHz: release 1.3, commit e5a5e28.** The 150 MHz grade,
a new implementation of the frozen RTL at 6.667 ns, ended SIGNOFF PASS on its
own configuration `signoff/redondela_tv_150.toml` in its whole sign-off from a
clean checkout (run 25 in `runs/index.rst`) and in its release bars (run 26),
and every own check and report of the grade passed.
It keeps the 1.1 layout's outline, pins, pin order and LEF abstract, but for
the antenna figures of its pins (`doc/release_1.3.rst`).

**Signed off at 137.5 MHz: release 1.1, commit d935fcb.** The standard grade's
whole sign-off from a clean checkout ended SIGNOFF PASS (run 18), with every
own check and report passing, and so did its release bars (run 19). Commit
e5a5e28 rebuilds its layout exactly, and that layout passed the sign-off and
the release bars again (runs 25 and 26).

**Not signed off: release 1.2, commit 775e169.** Release 1.2 recovers
power and area on the routed 1.1 layout as an ECO (`eco/`,
`doc/release_1.2.rst`). Its layout passes every check of its own sign-off
configuration but the goals of the full-load power and area targets, which
three attempts missed (runs 20 and 21): full-load standard-cell power is
0.83% under release 1.1 against the 5% asked, and standard-cell area 1.40%
under against 2%. The misses stand in `signoff/pending`, so the sign-off of
the recovered layout ends SIGNOFF OPEN on its goals (runs 22 and 25) and its
release bars end SIGNOFF FAIL on them (runs 23 and 26), with every other
check passing. Commit e5a5e28 rebuilds it exactly.

Release 1.0 is commit 162bd73 (runs 15 and 16, `doc/release_1.0.rst`). RTL
freeze is at commit a5a40ab, the last change of `rtl/`; the outline is fixed
since then (core 1654.56 x 1179.36 um, die 1674.72 x 1202.04 um).

The figures below come from commit 765f47d, built from a clean checkout
with an empty `build/` by one `make signoff-record` (run 32, 06:13 to 09:30 UTC, 196 minutes),
which rebuilt the 1.1, 1.2, 1.3 and 1.4 layouts with DEFs byte for byte as
in run 29 (their GDS files differ only in time stamps) and gave the same
sign-off figures, and built and signed off the ECO layout of release 1.5;
nothing in it was run again by hand. The 1.1 column also cites run 18, the
1.2 column run 22, the 1.3 column run 25 and the lp column run 29, whose
figures run 32 repeated. The commits after 765f47d add reports and
bad-input targets of the ECO (`make IMPL=minhits report-minhits-paths`,
`check-minhits-floorplan-fails`, the resynthesis trials of run 34), the
patched unit benches of run 35, tool notes, documents and records. Of the
files that the layouts are built from, only `tools/tools.mk` changed (it
gained the trials' command); the stages that this reran in the working
folder gave the 1.1 layout and the patched synthesis byte for byte as in
run 32 (run 34).

## Targets and results

| Target | Specification | Release 1.1, 137.5 MHz (run 18) | Release 1.2, 137.5 MHz (run 22) | Release 1.3, 150 MHz (run 25) | Release 1.4 lp, 137.5 MHz (run 29) | Release 1.5 MINHITS, 137.5 MHz (run 32) | Source |
|---|---|---|---|---|---|---|---|
| Setup, every mode and corner | >= 0 at the grade's period (7.27 or 6.667 ns), 0.22 ns uncertainty, 5% OCV | +0.423 ns (func, slow) | +0.224 ns (func, slow) | +0.080 ns (func, slow) | +0.282 ns (func, slow) | +0.348 ns (func, slow) | sign-off |
| Setup guard, slow, func and shift | >= 0.10 ns (1.2, lp and 1.5) |  | +0.224 ns, +0.478 ns |  | +0.282 ns, +0.551 ns | +0.348 ns, +0.502 ns | sign-off goal |
| Hold, every mode and corner | >= 0, 0.05 ns uncertainty, fast corner too | +0.115 ns (fast) | +0.117 ns (fast) | +0.118 ns (fast) | +0.101 ns (fast) | +0.115 ns (fast) | sign-off |
| Recovery and removal at every clear | >= 0, both modes | recovery +4.167 ns (func, slow), removal +0.269 ns (shift, fast) | recovery +4.210 ns (func, slow), removal +0.269 ns (shift, fast) | recovery +3.373 ns (func, slow), removal +0.333 ns (shift, fast) | recovery +4.213 ns (func, slow), removal +0.270 ns (shift, fast) | recovery +4.160 ns (func, slow), removal +0.269 ns (shift, fast) | own report `report-paths` |
| `scan_en` setup to `clk` in the shift view, slow | within one shift cycle after the port's budget (11.78 ns) | 1.976 ns | 1.957 ns | 1.804 ns | 1.546 ns at the smallest input transition (1.1: 1.957 read so) | 1.977 ns | hand-off view |
| Clock-pin slew, typical | <= 150 ps | 121 ps | 121 ps | 128 ps | 139 ps | 121 ps | sign-off |
| Port skew at port registers | within the limits (0.5 ns clk, 0.6 ns in shift) | 0.092 ns func, 0.523 ns shift | 0.090 ns func, 0.516 ns shift | 0.108 ns func, 0.522 ns shift | 0.125 ns func, 0.125 ns shift | 0.093 ns func, 0.521 ns shift | sign-off |
| Memory clock pins against the mean of their capture registers, slow | balanced (1.3); lp: within 0.15 ns at slow and fast | -0.49 to +0.39 ns (run 26, `make compare-grades`) | -0.49 to +0.38 ns | -0.40 to +0.13 ns | -0.11 to +0.20 ns, **missed** (0.15) | -0.49 to +0.39 ns | own report `report-clocks` |
| Flip-flop skew of `clk`, slow (typical, fast) | lp: <= 0.40 ns at slow, capture registers included | 0.854 ns (0.486, 0.285) | 0.847 ns (0.483, 0.283) | 1.039 ns (0.641, 0.413) | 0.224 ns (0.142, 0.117) | 0.853 ns (0.486, 0.285) | own report `report-clocks` |
| Throughput | 1,000 hits per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 (with 25% of frames suppressed: 1,000) | bench `workload` |
| Latency from the last second moment | 160 cycles (two lanes) | 144 cycles | 144 cycles | 144 cycles | 144 cycles | 144 cycles | RTL assertion, benches `short` and `workload` |
| Cells (planned 31,000, corrected to 41,600; bar 1.5 x 62,000) |  | 40,710 synthesized, 46,637 placed | 40,710 synthesized, 45,965 placed | 41,093 synthesized, 47,218 placed | 40,710 synthesized, 46,804 placed | 40,792 synthesized, 46,807 placed | sign-off |
| Standard-cell area | recovery: <= 653,300 um2 (2% under 1.1); 1.5: <= 669,940 um2 (0.5% over) | 666,607 um2 | 657,261 um2 (-1.40%), **missed** | 668,469 um2 | 666,015 um2 (lp: <= 673,273) | 669,334 um2 (+0.41%) | sign-off goal |
| Utilization | 52% at the floorplan | 51.83%, 55.85% final | 51.83%, 55.37% final | 52.04%, 55.95% final | 51.83%, 55.77% final | 51.83%, 55.99% final | own check |
| Die area | <= 2,013,081 um2 (frozen outline) | 2,013,080 um2 | 2,013,080 um2 | 2,013,080 um2 | 2,013,080 um2 | 2,013,080 um2 | sign-off goal |
| Static IR drop | <= 3% per rail | 0.056% | 0.055% | 0.041% | 0.050% | 0.056% | sign-off |
| DRC (main and extra rules), LVS, antennas, routing | clean | clean | clean | clean | clean | clean | sign-off |
| Frozen parts against 1.1 | 1.2: ports, pins, order, outline, clock tree, logic; chains, trees, ties. 1.3 and lp: ports, pins, order, outline. 1.5: ports, pins, order, outline, placement, clock tree but the new sinks and leaf |  | unchanged (217 cells added, 889 removed, 1,417 resized) | unchanged | unchanged | as asked (170 cells added, 0 removed, resized or moved; 319 nets routed again) | sign-off `frozen`, own checks `check-frozen` and `check-views` |
| LEF abstract against the standard grade's | equal but for what the layout changes (1.3); equal to 1.1's (1.5) |  |  | equal but for the antenna figures of 349 pins | equal but for the antenna figures of 264 pins | byte for byte 1.1's; 1.2's but for the antenna figures of 3 pins | own check `check-views` |
| Equivalence, RTL to final netlist | proved | proved in two steps | proved in two steps | proved in two steps | proved in two steps | proved in two steps, on the patched RTL | `make equivalence`, sign-off `equiv` and `rtl` |
| Bench on RTL and netlists, coverage, mutants | pass, 90% lines and branches | pass; 99.3%, 98.4%; mutants 93% and 95% | pass; 99.3%, 98.4%; mutants 93% and 95% | pass at 6.667 ns; 99.3%, 98.4%; mutants 93% and 95% | pass; 99.3%, 98.4%; mutants 93% and 95% | pass; 99.4%, 98.6%; mutants 93% and 95% | sign-off |
| Clock gating | >= 90% of flops | 99.35% | 99.35% | 99.35% | 99.35% | 99.35% | own check |
| Full-load standard-cell power, slow corner | recovery: <= 30.13 mW (5% under 1.1); lp and 1.5: within 1% of 31.72 mW | 31.72 mW | 31.46 mW (-0.83%), **missed** | 34.49 mW (reference of the grade) | 31.44 mW (-0.9%) | 31.79 mW (+0.20%) | own check |
| Standard-cell power at sign-off's typical corner | recovery: <= 29.30 mW | 30.84 mW | 30.58 mW, **missed** | 34.05 mW | 30.53 mW (lp: <= 31.15) | 30.91 mW | sign-off goal (1.2), figure (1.3, 1.5) |
| Quarter-load power, slow corner | <= 40% of full load; recovery: <= 11.04 mW | 34.8% (11.04 mW) | 34.8% (10.94 mW) | 34.8% (12.01 mW) | 34.7% (10.91 mW; lp: <= 11.04) | 34.8% (11.06 mW) | own check |
| Idle power, slow corner | <= 15% of full load; recovery: <= 0.609 mW; 1.5: within 2% of 0.609 mW | 1.9% (0.6088 mW) | 1.9% (0.6083 mW) | 1.9% (0.666 mW) | 1.5% (0.465 mW), **missed** (lp: <= 0.30) | 1.9% (0.611 mW, +0.36%) | own check |
| Scan shift | every chain intact | 8 chains, 4,282 flops | 8 chains, 4,282 flops | 8 chains, 4,282 flops | 8 chains, 4,282 flops | 8 chains, 4,291 flops (chain 1: 609) | own check |
| Four-state reset | no unknown control output | none | none | none | none | none | own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no TopMetal2 shape | no TopMetal2 shape | no TopMetal2 shape | no TopMetal2 shape | no TopMetal2 shape | own check |
| Clock-path slew limit in the SDC | measured where set | no such limit | no such limit | no such limit | no such limit | no such limit | own check |
| Hand-off views against the block | Liberty within 2% or 5 ps, SDC as the source | pass | pass | pass | pass | pass | own check `check-views` |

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
sign-off of release 1.1 at the specification's corners; the 150 MHz grade of
release 1.3 from one set of constraints and one flow, with its memory clocks
balanced with their capture registers in the ECO, its own views checked
against the standard grade's abstract, and its sign-off at 6.667 ns; the
low-power implementation `redondela_tv_lp` of release 1.4 with its unit gates
and ungated flip-flops on the trunk, its capture registers and memory clocks
balanced in the tree stage and trimmed on the routed layout, its clock
network report, picture and own target check, and its sign-off; the minimum
frame size of release 1.5 as patches of the RTL, model, case generator and
bench, the resynthesized patched RTL proved equal to the RTL and to the ECO
layout, the functional ECO on the routed 1.1 database with its repair
rounds, frozen table, own checks (power against 1.1, scan at the new chain
lengths, reset, floorplan, design description, extra bench) and new-path
report, and its sign-off; make's command-line variables kept to the
implementation that they name, and `make -n signoff` running no sign-off.

Open, and listed in the release notes:
- Release 1.5 at its release bars, where the extra bench does not count: the
  mutant draw caught 26 of 30, the bar itself; the survivors are in units
  that the patch leaves alone, and the released runs that moved to the extra
  bench catch three of them (run 33).
- Release 1.5: the leaves of the register file's gated tree near the DRIFT
  register had room for three of the nine new flip-flops, so the ECO adds one
  leaf buffer for six; the frozen table excepts it and the nine sinks by name.
- Release 1.5: the patched RTL, synthesized by the release's flat script, does
  not give 1.1's cells in the units that the patch leaves alone (changing the
  ID constant alone moves several hundred cells, run 31). The cause is the
  flat build, which optimises the whole block as one; units kept apart with
  1.1's border times held come out as 1.1's units build (run 34,
  `make IMPL=minhits report-minhits-resynthesis`). It is not mended: 1.1's
  layout comes from the flat netlist, and a units build misses the clock by
  0.48 ns by synthesis's estimate on the DRIFT register's path into the
  time-walk product, so the cure needs a new standard-grade layout with a
  register at that border. Equivalence passes regardless.
- Release 1.5: the crossing from MINHITS to the egress's word registers is the
  ECO layout's worst setup path (+0.348 ns at the slow corner, against 1.1's
  +0.423 ns elsewhere); the same ECO at 150 MHz would need the comparison
  registered beside the eigensolver (`doc/release_1.5.rst`).
- Release 1.5: the bench holds twelve runs; six released runs and the
  throughput run with a threshold run in the configuration's extra bench,
  which sign-off runs only inside coverage and mutants and does not count at a
  release, so `make IMPL=minhits check-minhits-extra` runs and judges them.
  The patched unit benches of the register file and the egress test only
  the egress's 9-bit `hits` field (saturation at 511 is tested at the top
  level) and cut no MINHITS write off by a reset (run 35).
- Release 1.5: the floorplan and scan check judges a copy of the routed layout
  without fill and signal wires, since it counts fill and cannot read routed
  wires; sign-off's routing check judges the wire layers.
- `redondela_tv_lp` (release 1.4) misses two of its own targets, which stand
  in `signoff/pending` (runs 28 and 29): idle standard-cell power at the slow
  corner is 0.465 mW against 0.30 (1.1: 0.609), because the ungated
  trunk still draws about 0.30 mW, zig-zagged by the clock builder to give
  each gate the arrival its subtree asks and delayed for the 22 ungated
  flip-flops; and frame buffer 2's clock pin lies 0.202 ns after its
  capture registers at the slow corner, against 0.15, since the routed plan
  moved frame buffer 3's pin onto a net that both share. So the
  implementation is not signed off.
- In `redondela_tv_lp` `scan_en` reaches its latest sink at 2.24 ns through
  13 repeaters with 0.459 ns of slew at the slow corner, against 2.08 ns, 10
  repeaters and 0.393 ns in the 1.1 tree; the cause of the extra repeaters
  was not traced.
- The low-power implementation balances the capture registers in the tree
  stage to within about 0.11 ns of the routed arrivals, and trims the rest in
  the ECO by a plan of the sign-off timer; the aim of a balance done
  in the tree stage alone is met only in part.
- The 150 MHz grade keeps 0.080 ns of setup at the slow corner, on the
  eigensolver's operand select, whose fanout tree of ten levels takes
  1.67 ns; a faster grade needs the select registers duplicated in the RTL,
  and past about 160 MHz the SRAM read a second cycle
  (`doc/release_1.3.rst`).
- The 150 MHz grade's flip-flop skew of `clk` is 1.04 ns at the slow corner,
  the capture registers behind their own gates clocked early; moving them
  into the flip-flops' band cost 387 hold cells and overfilled the memory
  channels (run 24). Its shift-mode port skew is 0.522 ns against 0.6.
- The memory-clock step allows 30 ps for the new wire from a tree net to a
  memory clock pin; the moved pins came out 70 to 150 ps after their new
  drivers, so the memories lie up to 0.13 ns after their capture registers.
- The LEF comparison lists the antenna values of another implementation's
  pins but judges only that each pin keeps its gate or diffusion area.
- The 150 MHz grade's pin antenna figures differ from the standard grade's on
  349 pins (`clk` at an area ratio of 131 on TopMetal1), so the chip's
  antenna check must read the grade's own LEF, and its clock insertion is
  0.24 ns longer than the standard grade's.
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
- In releases 1.1 to 1.3 the clock builder moves each unit clock gate to the
  middle of its registers, so the ungated clock trunk reaches into the units;
  the skew of `clk` over its flip-flops is 0.85 ns at the slow corner in the
  standard grade. Release 1.4 locks the gates on the trunk and brings the
  skew to 0.224 ns.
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
damaged copy that must fail; then the 150 MHz grade's description against
its generator (with a wrong copy that must fail), `check-make-isolation`
with its failing case, for the 150 MHz grade and `redondela_tv_lp` each
the flow through placement with its log check, equivalence and early
sign-off checks, and for release 1.5 the patches applied, the patched RTL
synthesized, the patched model's tests, the sign-off command's design and
bench checks on the patched bench, its extra bench runs with a failing case,
the patched unit benches with their failing cases, and the design
description against its generator with a failing case. It
took 10.5 minutes on a clean clone with an empty `HOME` (commit f581108). CI
leaves out routing, the whole sign-off, the hand-off views and the own
checks of every implementation, which `make signoff` runs.

`make signoff` builds every stage from a clean checkout to the GDS, the
1.1 layout and its ECO, the power and area recovery (`make power-eco`) and
the hand-off views of the recovered layout, and runs the sign-off command on
both layouts (`signoff/redondela_tv.toml` on the 1.1 layout,
`signoff/redondela_tv_eco.toml` on the recovered one), then the project's own
checks (`make checks report-power-classes check-reset-layout check-views
check-frozen`) and reports (`make report-ties report-paths report-clocks
report-trees report-clock-network`) on the recovered layout. It then does the
same for the 150 MHz grade (`signoff/redondela_tv_150.toml`) and for
`redondela_tv_lp` (`signoff/redondela_tv_lp.toml`, with `check-lp-targets`),
without the recovery and its frozen check, and for release 1.5
(`signoff/redondela_tv_minhits.toml`), whose layout is the ECO on the 1.1
layout and whose own checks add `check-minhits-targets`,
`check-minhits-floorplan`, `check-minhits-reset`, `check-minhits-design`,
`check-minhits-extra` and `check-minhits-units` (the patched unit benches). `IMPL=150`, `IMPL=lp` or `IMPL=minhits` runs one
alone and serves every target, into `build/redondela_tv_150`,
`build/redondela_tv_lp` or `build/redondela_tv_minhits` (`GRADE=150` is the
same as `IMPL=150`); `make IMPL=minhits` builds the 1.1 layout first where it
is missing. A variable
given on make's command line reaches only the implementation that it names,
and `make -n signoff` runs no sign-off (`make check-make-isolation`).
`make signoff-record` also writes `runs/signoff.csv`, and `make release` runs
the release bars on all five. The whole `make signoff-record` took
196 minutes in run 32. `make compare-grades` writes
`doc/grade_comparison.rst`.
`make check-faults check-views-fails check-moment-pass-fails report-paths-fails
report-clocks-fails report-resets-fails report-trees-fails check-frozen-fails
report-power-classes-fails report-clock-network-fails check-make-isolation-fails
picture-clock-fails`, `make IMPL=150 check-views-fails`, `make IMPL=lp
check-views-fails check-lp-targets-fails` and `make IMPL=minhits
check-views-fails check-minhits-targets-fails check-minhits-design-fails
check-minhits-extra-fails check-minhits-floorplan-fails check-minhits-units-fails
check-scan-fails` show each own check and report failing on its bad input.
`make IMPL=minhits report-minhits-resynthesis` runs the resynthesis trials
of run 34. Stage targets: `synth`, `floorplan`, `global-place`,
`trees`, `place`, `cts`, `global-route`, `detail-route`, `eco`, `final`,
`power-eco`, `views`. `tests/run_bench.sh` runs the bench alone.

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
| `constraints/` | `func.sdc` and `shift.sdc`, with the core period as the grades' parameter |
| `flow/` | one script per layout stage, the flow's settings, the settings of the 150 MHz grade (`impl_150.mk`) and of the low-power implementation (`impl_lp.mk`), and the hand-off views |
| `tools/` | the tool layer (commands, synthesis script, hooks) |
| `scripts/` | the project's own checks and reports, the placed picture and the clock network picture |
| `eco/` | the power and area recovery of release 1.2 and its repair rounds; `eco/minhits/`, the minimum frame size of release 1.5: patches of the RTL, model, case generator and bench, the functional ECO, its repair rounds, make rules and own checks |
| `signoff/` | the four sign-off configurations, their shared settings, the specification's limits of each implementation and the open items |
| `doc/` | specification, interface, integration, pin order, design review, release notes |
| `runs/` | the run table and the records of deciding runs |

`design.json` describes the design for the sign-off command. The 150 MHz
grade's `design_150.json` is generated from it by `scripts/grade_design.py`,
with the core clock at 6.667 ns, and `make check-grade-design` holds the
committed copy to a fresh one. `doc/grade_comparison.rst` is generated by
`make compare-grades` (`scripts/grade_table.py`).
