Closing run of release 1.3: three layouts from a clean checkout
===============================================================

Commit e5a5e28 was cloned beside the specification's lock folder, with
``build/`` a link to an empty folder, and ``make signoff-record`` ran from
20:15:38 to 21:36:20 UTC, 81 minutes. It rebuilt every stage of the standard
grade, the release-1.1 layout and the power and area recovery of release 1.2,
with the hand-off views of the recovered layout, ran the whole sign-off with
``--record`` on the 1.1 layout and then on the recovered one, and the own
checks and reports on the recovered layout. It then ran ``make GRADE=150
signoff-record``: the 150 MHz grade's flow from synthesis to the GDS, its
views, its whole sign-off with ``--record``, and its own checks and reports.
Each sign-off took about 20 minutes, the kit's extra DRC rules most of it.

All three layouts are those of the working folder, byte for byte in their
DEF: the 1.1 and 1.2 layouts those of runs 18 and 22, and the grade's that of
run 24's trial 5.

======================  ======================================================  ==================
Configuration           Verdict                                                 Setup, hold
======================  ======================================================  ==================
``redondela_tv``        SIGNOFF PASS, 29 passed                                 +0.423, +0.115 ns
``redondela_tv_eco``    SIGNOFF OPEN, 29 passed, open: goals (area and power)   +0.224, +0.117 ns
``redondela_tv_150``    SIGNOFF PASS, 30 passed                                 +0.080, +0.118 ns
======================  ======================================================  ==================

The standard grade's two configurations gave the figures of run 22, and the
record rewrote their rows of ``runs/signoff.csv`` unchanged. The grade's
record wrote its 20 figures as the configuration's new rows. The grade's
sign-off:

::

    signoff 1.6d: redondela_tv_150 (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  crossings    11 of 11 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  corners      12 of 12 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 99 s
    PASS  slack        42 of 42 items passed, 100 s
    PASS  macros       11 of 11 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  constrained  19 of 19 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 158 s
    PASS  exceptions   3 of 3 items passed, 159 s
    PASS  sdc          21 of 21 items passed, 160 s
    PASS  frozen       4 of 4 items passed, 172 s
    PASS  gatesim      24 of 24 items passed, 212 s
    PASS  power        4 of 4 items passed, 214 s
    PASS  routing      6 of 6 items passed, 275 s
    PASS  ir           2 of 2 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 388 s
    PASS  lvs          11 of 11 items passed, 434 s
    PASS  rtl          7 of 7 items passed, 558 s
            note: not a full proof: 299 of 14523 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1028 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=40.972 period_ns=6.667 setup_slack_ns=0.080068 hold_slack_ns=0.1181 ...
    SIGNOFF PASS redondela_tv_150: 30 passed; not applicable: rebuilt, levels, faults, record

The bench ran at 6.667 ns (``bench_load_start_ns`` 11,798 against 13,836 at
7.27 ns), with 1,000 hits per 1,000 cycles. The rtl check rests 299 compare
points on random cycles, against 284 in the standard grade; they are the same
product registers of the moment unit, the hit converter, the time-walk
interpolation and the eigensolver.

The own checks of the grade
---------------------------

Every own check and report of the standard grade passed on the recovered
layout, as in run 22. The grade's own checks, run by the record's sub-make,
read the standard grade's parasitics: ``scripts/checks.mk`` exported the
parasitics' paths of the calling make, and ``?=`` kept them in the grade's
sub-make. The power check therefore ran the grade's netlist on the recovered
layout's extraction (it printed idle 2.0% and quarter load 34.7%), and the
power report by class then stopped on the grade's missing extraction, so that
the rest of the grade's own checks did not run and the record ended with
status 2.

The grade's own checks and reports were run again in the same clone at the
same commit by ``make GRADE=150 checks report-power-classes
check-reset-layout check-views report-ties report-paths report-clocks
report-trees``, which reads the grade's own extraction, from 21:39:34 UTC.
Every one passed, in 17 minutes:

::

    PASS clock gating: 99.35% of flip-flops behind a clock gate, at least 90%
    PASS utilization 55.95%, +3.95 points from the floorplan's 52%
    PASS floorplan utilization 52.04% is within 1.0 point of 52%
    PASS no set_max_transition -clock_path in constraints/func.sdc constraints/shift.sdc, so no clock-path slew limit to hold
    PASS TM2.bR: wide TopMetal2 lines at least 5.0 um from their neighbours over runs of more than 50.0 um
    PASS power ratio of full load at the slow corner: idle 1.9% (at most 15.0%), quarter load 34.8% (at most 40.0%)
    PASS scan shift: 8 chains, 4282 flops, each chain its length, no stuck, inverted or unknown bit
    PASS four-state reset: every control output known after minimum-length resets, in rtl build/redondela_tv_150/synth/synth.v
    PASS four-state reset: every control output known after minimum-length resets, in build/redondela_tv_150/checks/layout.v
    PASS hand-off SDC: every port slack within 5 ps of the source constraints
    PASS Liberty views within 5 ps or 2% of the block at every port, but for 22 hold or earliest-output figures on the safe side
    PASS the grade's abstract equals the standard grade's but for antenna figures
    PASS pin order equals the standard grade's (1508 words in build/redondela_tv_150/views/redondela_tv_pins.txt)

Full-load standard-cell power is 34.494 / 42.180 / 51.482 mW at the slow,
typical and fast corners, quarter load 12.012 mW and idle 0.666 mW at the slow
corner, and the power classes add up to these figures at each corner. The
hand-off SDCs give every port slack within 2.6 ps of the source constraints,
read without the grade's period in the environment. The path report gives
+0.080 ns (func, slow setup, the eigensolver's select), +0.118 ns (hold, fast)
and +0.355 ns (shift, slow setup, ``scan_en`` to ``scan_out[7]``), the clock
report a flip-flop mean of 2.067 ns and a skew of 1.039 ns at the slow
corner. Every figure equals the working folder's of run 24.

Commit 10aa618 removes the leak: the checks' parasitics follow the checks
folder unless make's command line names them, so a value in the environment
is ignored. A child make started from an environment that holds the standard
grade's paths now prints the grade's own (``make GRADE=150
print-CHECK_SPEF_SLOW``). The whole ``make signoff-record`` was not run again
on that commit.

Not run in this record: ``make compare-grades``, which wrote
``doc/grade_comparison.rst`` afterwards from this run's outputs (run 26), and
the bad inputs, which ran after the release bars in the same clone (run 26).
