Closing run: SIGNOFF PASS from a clean checkout
===============================================

Commit 162bd73 was cloned beside the specification's lock folder, with
``build/`` a link to an empty folder, and ``make signoff-record`` rebuilt
every stage from synthesis to the GDS, the ECO and the hand-off views, ran the
whole sign-off with ``--record`` on 8 cores, then the own checks and reports.
The flow took 4 minutes, the views 3, the sign-off 23 (the kit's extra DRC
rules most of it) and the own checks and reports 16. The record wrote
``runs/signoff.csv``. The layout is the same as the one built in a working
folder before (same tie count, slacks and clock arrivals to the picosecond).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  crossings    8 of 8 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  placement    3 of 3 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   19 of 19 items passed, 184 s
    PASS  corners      12 of 12 items passed, 184 s
    PASS  slack        42 of 42 items passed, 185 s
    PASS  macros       11 of 11 items passed, 276 s
    PASS  constrained  19 of 19 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 288 s
    PASS  exceptions   3 of 3 items passed, 288 s
    PASS  sdc          21 of 21 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 290 s
    PASS  routing      6 of 6 items passed, 354 s
    PASS  power        4 of 4 items passed, 387 s
    PASS  ir           2 of 2 items passed, 453 s
    PASS  lvs          11 of 11 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 608 s
    PASS  rtl          7 of 7 items passed, 676 s
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS redondela_tv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks and reports of the same run:

::

    PASS clock gating: 99.35% of flip-flops behind a clock gate, at least 90%
    PASS utilization 55.57%, +3.57 points from the floorplan's 52%
    PASS floorplan utilization 51.83% is within 1.0 point of 52%
    PASS no set_max_transition -clock_path in constraints/func.sdc constraints/shift.sdc, so no clock-path slew limit to hold
    PASS TM2.bR: wide TopMetal2 lines at least 5.0 um from their neighbours over runs of more than 50.0 um
    PASS power ratio of full load at the slow corner: idle 1.7% (at most 15.0%), quarter load 34.7% (at most 40.0%)
    PASS scan shift: 8 chains, 4282 flops, each chain its length, no stuck, inverted or unknown bit
    PASS four-state reset: every control output known after minimum-length resets, in rtl build/redondela_tv/synth/synth.v
    PASS four-state reset: every control output known after minimum-length resets, in build/checks/layout.v
    PASS LEF abstract build/redondela_tv/views/redondela_tv.lef
    PASS hand-off SDC: every port slack within 5 ps of the source constraints
    PASS Liberty views within 5 ps or 2% of the block at every port, but for 14 hold or earliest-output figures on the safe side
    ties: 4959 tied pins on 1388 tie cells (10074 um2), at most 8 pins a cell, the farthest 34.19 um from it

.. list-table:: Sign-off figures against run 10
   :header-rows: 1

   * - Figure
     - Run 10 (d180b2d)
     - Run 15 (162bd73)
   * - Setup slack, func slow
     - +0.645 ns
     - +0.224 ns
   * - Hold slack, fast
     - +0.111 ns
     - +0.116 ns
   * - Synthesized cells
     - 40,934
     - 40,710
   * - Cell area, utilization
     - 668,521 um2, 55.95%
     - 661,093 um2, 55.57%
   * - Wire length
     - 2.397 m
     - 2.418 m
   * - Clock latency, skew (slow), slew (typical)
     - 1.80 ns, 0.72 ns, 136 ps
     - 1.67 ns, 0.55 ns, 112 ps
   * - Port skew
     - 0.086 ns
     - 0.102 ns
   * - Power (sign-off, typical, all cells and SRAMs)
     - 36.37 mW
     - 37.00 mW
   * - IR drop
     - 0.035%
     - 0.054%
   * - Coverage, lines and branches
     - 98.3%, 97.6%
     - 99.3%, 98.4%
   * - Mutants caught, all and control
     - passing the bars
     - 93.3%, 95.0%

The standard-cell power at the slow corner is 31.84 mW at full load, 11.04 mW
at quarter load and 0.552 mW at idle, against 31.19, 10.84 and 0.538 mW on the
run-10 layout (run 12): the new placement has 0.9% more wire. The table of all
three corners is in the integration notes, Power.

Mutants: the extra bench ``final_read_tb`` now catches the final-read
comparison of the moment unit (survivor 100). Three survivors remain: the
APB bridge's ``busy`` term of its clock-gate enable stuck at 0 (survivor 8),
``hit_ingress.frame_open`` never reset (13) and ``moment_unit.mo_valid`` never
reset (108). Each acts only outside what the specification allows, a master
that breaks APB or a reset shorter than the minimum, so no test is written.

The bad inputs of the own checks ran after the record in the same clone
(``make check-faults check-views-fails report-paths-fails report-clocks-fails
check-moment-pass-fails``, 11 minutes), and each check failed on its input as
expected:

::

    FAIL clock gating: 30.00% of flip-flops behind a clock gate, under 90%
    FAIL floorplan utilization 64.17% is +12.17 points from 52%, more than 1.0
    FAIL clock-path slew over its limit in func/fast: 3702 pins, func/slow: 5376 pins, ...
    FAIL TM2.bR: 1 places where TopMetal2 lines are under 5.0 um apart beside a line wider than 5.0 um over more than 50.0 um
    FAIL power ratio of full load at the slow corner: idle 69.6% over 15.0%, quarter load 73.2% over 40.0%
    FAULT chain 3: 500 flops, not 600
    reset_lost: unknown after reset: trk_valid
    FAIL 492 signal pins, as the layout's 493; missing byp_in_data[5]
    FAIL no shape on TopMetal2 or TopVia2
    FAIL slow apb_sel: setup slack 6.4984 under constraints/func.sdc, 7.1976 under .../damaged_func.sdc
    FAIL func slow hit_data[5] clk: setup or latest output -0.3547 in the block, -0.2953 in the view
    FAIL bypass line-up: byp_out_data[17] at x = 215.520 um, its input byp_in_data[17] at 214.560 um
    ERROR class hit_in has no timed setup path in func at the slow corner
    ERROR stray reaches no sink
    ERROR cycle 115: frame 1: final read with eig_remaining 96 and 1 of 1 earlier sums taken
    ERROR 14274.6 ns: frame 5: first hit in cycle 1725, while frame 1 holds its buffer until its final read in cycle 1813

Not checked: density (neither the sign-off DRC nor the own checks run it),
glitch power, and the SRAMs beyond their Liberty and LEF views.
