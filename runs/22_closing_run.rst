Closing run of release 1.2: both layouts signed off from a clean checkout
=========================================================================

Commit 775e169 was cloned beside the specification's lock folder, with
``build/`` a link to an empty folder, and ``make signoff-record`` rebuilt every
stage from synthesis to the release-1.1 layout, the power and area recovery
with its three repair rounds, and the hand-off views of the recovered layout.
It then ran the whole sign-off with ``--record`` on 8 cores, first on the 1.1
layout (``signoff/redondela_tv.toml``) and then on the recovered one
(``signoff/redondela_tv_eco.toml``), and the own checks and reports on the
recovered layout. The two sign-off runs took about 20 minutes each, the kit's
extra DRC rules most of it, and the whole run 63 minutes. The record wrote
both configurations' figures to ``runs/signoff.csv``.

The rebuilt 1.1 layout is the layout of run 18: its sign-off ended SIGNOFF PASS
(29 checks) with the same figures, setup +0.423 ns and hold +0.115 ns. The
recovered layout is the layout of attempt 4 of run 21, byte for byte in its
DEF. Its sign-off ended SIGNOFF OPEN: every check passed but ``goals``, where
the area and power targets stand on the pending list (the reasons quoted
below are those of commit 775e169; the count of removed buffers in the first
was corrected afterwards to 753).

::

    signoff 1.6d: redondela_tv_eco (block, ihp-sg13g2); logs in /var/cache/redondela_tv/rel12_build/redondela_tv/signoff_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  crossings    11 of 11 items passed, 90 s
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  electrical   19 of 19 items passed, 141 s
    PASS  corners      12 of 12 items passed, 142 s
    PASS  slack        42 of 42 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  macros       11 of 11 items passed, 216 s
    PASS  constrained  19 of 19 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 220 s
    PASS  exceptions   3 of 3 items passed, 221 s
    PASS  sdc          21 of 21 items passed, 223 s
    PASS  gatesim      24 of 24 items passed, 228 s
    PASS  frozen       6 of 6 items passed, 230 s
    PASS  power        4 of 4 items passed, 274 s
    PASS  routing      6 of 6 items passed, 337 s
    PASS  ir           2 of 2 items passed, 348 s
    PASS  mutants      2 of 2 items passed, 421 s
            note: survivor 8 (all): rtl/apb_bridge.sv:70: u_apb_bridge.busy stuck at 0 in 'apb_sel | busy', in the logic of u_apb_bridge.gate_enable
            note: survivor 13 (all): rtl/hit_ingress.sv:58: u_hit_ingress.frame_open is never reset
            note: control: set aside by rule, without proof, and redrawn: 93. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 108 (control): rtl/moment_unit.sv:239: u_moment_unit.mo_valid is never reset
    PASS  lvs          11 of 11 items passed, 527 s
    PASS  rtl          7 of 7 items passed, 618 s
            note: not a full proof: 284 of 14523 compare points rest on 20000 random cycles (u_eigen_solver.best[0], u_eigen_solver.best[10], u_eigen_solver.best[11] and 281 more)
    PASS  drc          3 of 3 items passed, 1160 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        4 of 6 items passed, 0 s
            fail cell_area_um2: 6.5726e+05 (at most 6.533e+05) [open: 657,261 µm² against at most 653,300 (1.40% under release 1.1's 666,607, not 2%). The recovery may change only the data and control logic, where every cell but 1,733 is already the smallest of its function; it removes the repair buffers that the fanout limit does not hold (860 of 2,470), and the hold and slew buffers that the rerouted wires then need take back part of it. Runs 20 and 21 give the three attempts.]
            fail cell_power_mw: 30.584 (at most 29.3) [open: 30.58 mW of standard cells at sign-off's typical corner against at most 29.30 (0.84% under release 1.1's 30.84, not 5%). See the full-load row below for the cause.]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_hits_per_kcycle=1000 bench_stream_cycles=6772 bench_load_start_ns=13836 bench_load_end_ns=63062 bench_cycles=8744 bench_quarter_hits_per_kcycle=251.7 bench_max_track_wait=213 synth_cells=40710 die_area_um2=2.0131e+06 core_area_um2=1.9513e+06 cell_area_um2=6.5726e+05 wire_length_um=2.3655e+06 power_mw=36.652 period_ns=7.27 setup_slack_ns=0.22387 hold_slack_ns=0.11732 timed_endpoints=23559 exceptions=12 excepted_endpoints=1236 max_delays_ns=30.905 cell_power_mw=30.584
    SIGNOFF OPEN redondela_tv_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The own checks and reports of the same run, on the recovered layout:

::

    PASS clock gating: 99.35% of flip-flops behind a clock gate, at least 90%
    PASS utilization 55.37%, +3.37 points from the floorplan's 52%
    PASS floorplan utilization 51.83% is within 1.0 point of 52%
    PASS no set_max_transition -clock_path in constraints/func.sdc constraints/shift.sdc, so no clock-path slew limit to hold
    PASS TM2.bR: wide TopMetal2 lines at least 5.0 um from their neighbours over runs of more than 50.0 um
    PASS power ratio of full load at the slow corner: idle 1.9% (at most 15.0%), quarter load 34.8% (at most 40.0%)
    PASS scan shift: 8 chains, 4282 flops, each chain its length, no stuck, inverted or unknown bit
    PASS four-state reset: every control output known after minimum-length resets, in rtl build/redondela_tv/synth/synth.v
    PASS four-state reset: every control output known after minimum-length resets, in build/checks/layout.v
    PASS hand-off SDC: every port slack within 5 ps of the source constraints
    PASS Liberty views within 5 ps or 2% of the block at every port, but for 16 hold or earliest-output figures on the safe side
    PASS frozen: 17007 items in 8 classes unchanged

``make report-power-classes`` on the check folder gives, at the slow corner
and full load, 5.795 mW of clock buffers, 0.069 mW of clock gates, 12.370 mW
of register clock pins, 4.681 mW for the registers' other pins, 6.495 mW of
logic, 1.889 mW of repair buffers (3,870), 0.123 mW of hold buffers (869) and
0.034 mW of port buffers, 31.457 mW in all, equal to the power check's. The
reports give the worst recovery at +4.210 ns (``func``, slow, flip-flops),
the worst removal at +0.269 ns (``shift``, fast, ``apb_rst_n``), the
``scan_en`` tree at 0.972 / 1.747 / 2.075 ns from the port at the slow corner,
and ``scan_en`` setup in the slow ``shift`` view at 1.957 ns.

Before and after, against run 18:

=============================================  ==============  ==============
Figure                                         Run 18 (1.1)    Run 22 (1.2)
=============================================  ==============  ==============
setup, func, slow / typical / fast             +0.423 / +2.116 +0.224 / +1.974
                                               / +2.652 ns     / +2.550 ns
setup, shift, slow / typical / fast            +0.505 / +1.800 +0.478 / +1.786
                                               / +2.529 ns     / +2.524 ns
hold, fast, both modes                         +0.115 ns       +0.117 ns
standard-cell power, slow: full, quarter,      31.722, 11.041, 31.457, 10.944,
idle                                           0.609 mW        0.608 mW
standard-cell power, typical                   38.772, 13.467, 38.436, 13.345,
                                               0.702 mW        0.703 mW
standard-cell power, fast                      47.325, 16.417, 46.908, 16.267,
                                               0.849 mW        0.849 mW
standard-cell area                             666,607 µm²     657,261 µm²
placed standard cells                          46,637          45,965
repair, hold buffers                           4,589, 823      3,870, 869
combinational cells of size 1, 2, 4, 8         32,562, 949,    33,398, 151,
                                               42, 4           9, 0
repair buffers of size 1, 2, 4, 8, 16          3,878, 509,     3,669, 118,
                                               141, 49, 12     40, 31, 12
wire length, vias                              2,368,418 µm,   2,365,478 µm,
                                               337,686         341,527
clock-pin slew, typical                        121 ps          121 ps
port skew, func / shift                        0.092 / 0.523   0.090 / 0.516
                                               ns              ns
IR drop                                        0.056%          0.055%
DRC, router violations, antenna                0, 0, clean     0, 0, clean
=============================================  ==============  ==============

Sign-off's frozen check counts 217 cells added, 889 removed, 1,417 resized
and 44 moved, and 5,169 nets routed again. The typical-corner idle figure rose
by 1 µW while the slow one, which the target judges, fell by 0.5 µW.

Not run here: the fault targets and the equivalence of the recovered netlist,
which ran in the same clone after the release bars (run 23).
