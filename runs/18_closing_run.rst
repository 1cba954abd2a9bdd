Closing run of release 1.1: SIGNOFF PASS from a clean checkout
==============================================================

Commit d935fcb was cloned beside the specification's lock folder, with
``build/`` a link to an empty folder, and ``make signoff-record`` rebuilt
every stage from synthesis to the GDS, the tree stage and the ECO included,
then the hand-off views, ran the whole sign-off with ``--record`` on 8 cores,
then the own checks and reports. The flow took 3 minutes, the views 2, the
sign-off 19 (the kit's extra DRC rules most of it) and the own checks and
reports 18, 41 minutes in all. The record wrote ``runs/signoff.csv``. The
layout is the same as trial 8 of run 17, built from the same flow in a working
folder (same slacks, clock arrivals and tree figures to the picosecond).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 21 s
            note: unread inputs that are listed: 22
    PASS  bench        16 of 16 items passed, 39 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  crossings    11 of 11 items passed, 77 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 113 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   19 of 19 items passed, 136 s
            note: 320 listed macro pins are held to the SDC's limits in place of their own
    PASS  corners      12 of 12 items passed, 136 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        42 of 42 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 145 s
            note: 22 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 99.3% by the design's own bench alone, which is what binds at a release
            note: branches: 98.4% by the design's own bench alone, which is what binds at a release
    PASS  macros       11 of 11 items passed, 163 s
    PASS  power        4 of 4 items passed, 228 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 228 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 232 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  sdc          21 of 21 items passed, 249 s
    PASS  ir           2 of 2 items passed, 308 s
            note: static, with ideal supplies: VDD over its 81 pin shapes on TopMetal1; VSS over its 84 pin shapes on TopMetal1
    PASS  routing      6 of 6 items passed, 333 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          11 of 11 items passed, 440 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  mutants      2 of 2 items passed, 503 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  rtl          7 of 7 items passed, 604 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 284 of 14523 compare points rest on 20000 random cycles (u_eigen_solver.best[0], u_eigen_solver.best[10], u_eigen_solver.best[11] and 281 more)
    PASS  drc          3 of 3 items passed, 1142 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS redondela_tv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks and reports of the same run:

::

    PASS no shape on TopMetal2 or TopVia2
    PASS clock gating: 99.35% of flip-flops behind a clock gate, at least 90%
    PASS clock gating: 99.35% of flip-flops behind a clock gate, at least 90%
    PASS utilization 55.85%, +3.85 points from the floorplan's 52%
    PASS floorplan utilization 51.83% is within 1.0 point of 52%
    PASS no set_max_transition -clock_path in constraints/func.sdc constraints/shift.sdc, so no clock-path slew limit to hold
    PASS power ratio of full load at the slow corner: idle 1.9% (at most 15.0%), quarter load 34.8% (at most 40.0%)
    PASS scan shift: 8 chains, 4282 flops, each chain its length, no stuck, inverted or unknown bit
    PASS four-state reset: every control output known after minimum-length resets, in rtl build/redondela_tv/synth/synth.v
    PASS four-state reset: every control output known after minimum-length resets, in build/checks/layout.v
    PASS hand-off SDC: every port slack within 5 ps of the source constraints
      4959  tied pins on 1383 tie cells (10037 um2), at most 8 pins a cell, the farthest 34.71 um from it

.. list-table:: Sign-off and own figures against release 1.0 (run 15)
   :header-rows: 1

   * - Figure
     - Run 15 (162bd73)
     - Run 18 (d935fcb)
   * - Setup slack, func slow
     - +0.224 ns
     - +0.423 ns
   * - Hold slack, fast
     - +0.116 ns
     - +0.115 ns
   * - Placed cells, cell area, utilization
     - 46,228, 661,093 um2, 55.57%
     - 46,637, 666,607 um2, 55.85%
   * - Wire length
     - 2.418 m
     - 2.368 m
   * - Clock latency, flip-flop skew (slow), slew (typical)
     - 1.67 ns, 0.55 ns, 112 ps
     - 1.83 ns, 0.85 ns, 121 ps
   * - Port skew, func and shift (slow)
     - 0.102 ns
     - 0.092 ns, 0.523 ns
   * - Timed endpoints, excepted endpoints
     - 18,944, 1,062
     - 23,559, 1,236
   * - Power (sign-off, typical, all cells and SRAMs)
     - 37.00 mW
     - 36.91 mW
   * - IR drop
     - 0.054%
     - 0.056%
   * - Tie cells, farthest pin
     - 1,388, 34.19 um
     - 1,383, 34.71 um

With ``scan_en`` free in ``shift``, every SE pin is a timed endpoint and every
flip-flop a port register of that mode, so the timed endpoints and the shift
port skew grew. The flip-flop skew of ``clk`` grew with the new placement; it
is the SRAM capture registers behind their own gates (the rest spread 0.220 ns).

The standard-cell power at the slow corner is 31.72 mW at full load, 11.04 mW
at quarter load (34.8%) and 0.609 mW at idle (1.9%), against 31.84, 11.04 and
0.552 mW in run 15. At idle 0.441 mW is the clock trunk to the unit gates,
which the clock builder moved to the middle of their registers; the tree
buffers do not switch in the functional mode.

The tree report (``make report-trees``) and the path classes of recovery,
removal and ``scan_en`` (``make report-paths``) of the same run:

::

    tree          corner  kind    sinks   buf  inv lvmin lvmax fanout     min    mean     max    skew   slew
    scan_en       slow    all      4351   683    4     5    10      8   0.973   1.748   2.089   1.116  0.402
    reset_apb_clk slow    all         3     2    0     2     2      3   0.273   0.273   0.273   0.000  0.154
    reset_clk     slow    all       444    84    0     5     7      8   1.093   1.621   1.814   0.721  0.214
    scan_en       fast    all      4351   683    4     5    10      8   0.395   0.726   0.828   0.433  0.154
    reset_clk     fast    all       444    84    0     5     7      8   0.431   0.633   0.721   0.290  0.141

    mode  corner  check    class           slack
    func  slow    recovery reset_flops    +4.167
    func  slow    recovery reset_flags    +4.856
    func  slow    recovery reset_syncs    +4.438
    func  fast    removal  reset_flops    +0.297
    func  fast    removal  reset_flags    +0.628
    func  fast    removal  reset_syncs    +0.844
    shift slow    setup    scan_en_flops  +8.194
    shift slow    setup    scan_en_gates  +7.836
    shift slow    setup    scan_en_other  +0.505   scan_en -> scan_out[7], port to port
    shift fast    hold     scan_en_flops  +0.366
    shift fast    hold     scan_en_gates  +0.496
    shift fast    hold     scan_en_other  +0.287
    shift slow    recovery reset_flops    +7.722
    shift fast    removal  reset_flops    +0.269

The hand-off ``shift`` Liberty view asks ``scan_en`` to arrive 1.976 ns before
the rising edge of ``clk`` at the slow corner (10.81 ns in release 1.0), and to
be held 0.952 ns after it.

The project's equivalence check ran on the final netlist in the same clone
(``make equivalence EQ_NETLIST=build/redondela_tv/final/final.v``): the RTL
against the synthesized netlist and that netlist against the final one both
ended ``EQUIVALENT (exit 0)``.

The bad inputs of the own checks and reports ran after the record in the same
clone (``make check-faults check-views-fails check-moment-pass-fails
report-paths-fails report-clocks-fails report-resets-fails
report-trees-fails``, 8 minutes), and each failed on its input as expected:

::

    FAIL clock gating: 30.00% of flip-flops behind a clock gate, under 90%
    FAIL floorplan utilization 64.17% is +12.17 points from 52%, more than 1.0
    FAIL clock-path slew over its limit in func/fast: 3745 pins, func/slow: 5464 pins, func/typical: 4704 pins, shift/fast: 3745 pins, shift/slow: 5464 pins, shift/typical: 4704 pins
    FAIL TM2.bR: 1 places where TopMetal2 lines are under 5.0 um apart beside a line wider than 5.0 um over more than 50.0 um
    FAIL TM2.bR: 1 places where TopMetal2 lines are under 5.0 um apart beside a line wider than 5.0 um over more than 50.0 um
    FAIL power ratio of full load at the slow corner: idle 69.6% over 15.0%, quarter load 73.2% over 40.0%
    FAULT chain 3: 500 flops, not 600
    reset_lost: unknown after reset: trk_valid
    FAIL 492 signal pins, as the layout's 493; missing byp_in_data[5]
    FAIL no shape on TopMetal2 or TopVia2
    FAIL slow apb_sel: setup slack 5.7643 under constraints/func.sdc, 6.4620 under the damaged copy
    FAIL func slow hit_data[5] clk: setup or latest output -0.5827 in the block, -0.5227 in the view
    FAIL bypass line-up: byp_out_data[17] at x = 215.520 um, its input byp_in_data[17] at 214.560 um
    ERROR cycle 115: frame 1: final read with eig_remaining 96 and 1 of 1 earlier sums taken
    ERROR 14281.9 ns: frame 5: first hit in cycle 1726, while frame 1 holds its buffer until its final read in cycle 1814
    ERROR class hit_in has no timed setup path in func at the slow corner
    ERROR stray reaches no sink
    ERROR class reset_flops has no timed recovery path in func at the slow corner
    ERROR recovery and removal checks are off in the timer (sta_recovery_removal_checks_enabled)
    ERROR u_frame_store.u_frame_ram1.read_q$_DFF_PP0_/RESET_B hangs on the undriven net undriven_reset_b

Mutants: the same three survivors as in run 15 remain, the APB bridge's
``busy`` term of its clock-gate enable stuck at 0 (survivor 8),
``hit_ingress.frame_open`` never reset (13) and ``moment_unit.mo_valid``
never reset (108). Each acts only outside what the specification allows, so
no test is written.

Not checked: density (neither the sign-off DRC nor the own checks run it),
and the inside of the SRAM macros, which sign-off takes as black boxes.
