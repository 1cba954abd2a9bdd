Release bars of release 1.2
===========================

``make release`` ran ``signoff run --release`` on both layouts of run 22
(commit 775e169, the same clone and build folder) in 18 minutes on 8 cores. A
release runs every check, and nothing may stand open.

On the rebuilt release-1.1 layout the release bars ended SIGNOFF PASS, 30
checks, and all 22 figures matched the record of run 22. On the recovered
layout every check passed but ``goals``, where the two targets that stand
open in ``signoff/pending`` fail, as a release must show them; its 23 recorded
figures matched too.

::

    signoff 1.6d: redondela_tv_eco (block, ihp-sg13g2); logs in /var/cache/redondela_tv/rel12_build/redondela_tv/signoff_eco_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  crossings    11 of 11 items passed, 66 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
    PASS  antenna      1 of 1 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 72 s
    PASS  corners      12 of 12 items passed, 74 s
    PASS  slack        42 of 42 items passed, 75 s
    PASS  electrical   19 of 19 items passed, 75 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  clocks       16 of 16 items passed, 136 s
    PASS  constrained  19 of 19 items passed, 136 s
    PASS  exceptions   3 of 3 items passed, 136 s
    PASS  sdc          21 of 21 items passed, 137 s
    PASS  macros       11 of 11 items passed, 158 s
    PASS  gatesim      24 of 24 items passed, 174 s
    PASS  frozen       6 of 6 items passed, 177 s
    PASS  power        4 of 4 items passed, 212 s
    PASS  routing      6 of 6 items passed, 266 s
    PASS  ir           2 of 2 items passed, 286 s
    PASS  drc          3 of 3 items passed, 403 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 428 s
            note: survivor 8 (all): rtl/apb_bridge.sv:70: u_apb_bridge.busy stuck at 0 in 'apb_sel | busy', in the logic of u_apb_bridge.gate_enable
            note: survivor 13 (all): rtl/hit_ingress.sv:58: u_hit_ingress.frame_open is never reset
            note: survivor 100 (control): rtl/moment_unit.sv:106: 'eig_remaining <= 8'(MOMENT_DEPTH + 1)' stuck at 1, in the logic of u_moment_unit.final_ok
            note: survivor 108 (control): rtl/moment_unit.sv:239: u_moment_unit.mo_valid is never reset
    PASS  rtl          7 of 7 items passed, 526 s
            note: not a full proof: 284 of 14523 compare points rest on 20000 random cycles (u_eigen_solver.best[0], u_eigen_solver.best[10], u_eigen_solver.best[11] and 281 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        4 of 6 items passed, 0 s
            fail cell_area_um2: 6.5726e+05 (at most 6.533e+05) [open: 657,261 µm² against at most 653,300 (1.40% under release 1.1's 666,607, not 2%). The recovery may change only the data and control logic, where every cell but 1,733 is already the smallest of its function; it removes the repair buffers that the fanout limit does not hold (860 of 2,470), and the hold and slew buffers that the rerouted wires then need take back part of it. Runs 20 and 21 give the three attempts.]
            fail cell_power_mw: 30.584 (at most 29.3) [open: 30.58 mW of standard cells at sign-off's typical corner against at most 29.30 (0.84% under release 1.1's 30.84, not 5%). See the full-load row below for the cause.]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_hits_per_kcycle=1000 bench_stream_cycles=6772 bench_load_start_ns=13836 bench_load_end_ns=63062 bench_cycles=8744 bench_quarter_hits_per_kcycle=251.7 bench_max_track_wait=213 synth_cells=40710 die_area_um2=2.0131e+06 core_area_um2=1.9513e+06 cell_area_um2=6.5726e+05 wire_length_um=2.3655e+06 power_mw=36.652 period_ns=7.27 setup_slack_ns=0.22387 hold_slack_ns=0.11732 timed_endpoints=23559 exceptions=12 excepted_endpoints=1236 max_delays_ns=30.905 cell_power_mw=30.584
    SIGNOFF FAIL redondela_tv_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

In the same clone after the release bars, ``make check-faults
check-views-fails check-moment-pass-fails report-paths-fails
report-clocks-fails report-resets-fails report-trees-fails check-frozen-fails
report-power-classes-fails`` passed in 8 minutes: every own check and report
failed on its bad input with its expected line, among them
``FAIL frozen: scan chains 2``, ``FAIL frozen: tree cells 1`` and
``slow: ERROR the classes of the full run add up to 34.2174 mW, not the power
check's 31.457 mW``. ``make equivalence
EQ_NETLIST=build/redondela_tv/power_eco/final/final.v`` then proved the
recovered netlist equal to the RTL in both steps (EQUIVALENT, exit 0).
