Closing run of release 1.4: four layouts from a clean checkout
==============================================================

Commit 3dfcade was cloned beside the specification's lock folder, with
``build/`` a link to an empty folder, and one ``make signoff-record`` ran from
00:57:48 to 03:19:16 UTC, 141 minutes. It rebuilt every stage of the
standard grade, the release-1.1 layout and the power and area recovery of
release 1.2, with the hand-off views of the recovered layout, ran the whole
sign-off with ``--record`` on the 1.1 layout and then on the recovered one,
and the own checks and reports on the recovered layout. It then ran the same
for the 150 MHz grade and for ``redondela_tv_lp``, each from synthesis to its
views, its whole sign-off with ``--record``, and its own checks and reports,
``check-lp-targets`` among them. Nothing was run again by hand. Each sign-off
took about 20 minutes, the kit's extra DRC rules most of it.

All four layouts are those of the working folders, byte for byte in their
DEF: the 1.1, 1.2 and 1.3 layouts those of run 25, and the low-power one that
of record 28's run 16.

======================  ======================================================  ==================
Configuration           Verdict                                                 Setup, hold
======================  ======================================================  ==================
``redondela_tv``        SIGNOFF PASS, 29 passed                                 +0.423, +0.115 ns
``redondela_tv_eco``    SIGNOFF OPEN, 29 passed, open: goals (area and power)   +0.224, +0.117 ns
``redondela_tv_150``    SIGNOFF PASS, 30 passed                                 +0.080, +0.118 ns
``redondela_tv_lp``     SIGNOFF PASS, 30 passed                                 +0.282, +0.101 ns
======================  ======================================================  ==================

The three earlier configurations gave the figures of run 25, and the record
rewrote their rows of ``runs/signoff.csv`` unchanged. The low-power
implementation's record wrote its figures as the configuration's new rows.
Its sign-off:

::

    signoff 1.6d: redondela_tv_lp (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  crossings    11 of 11 items passed, 58 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  corners      12 of 12 items passed, 79 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        42 of 42 items passed, 80 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 151 s
    PASS  constrained  19 of 19 items passed, 152 s
    PASS  exceptions   3 of 3 items passed, 152 s
    PASS  sdc          21 of 21 items passed, 154 s
    PASS  macros       11 of 11 items passed, 166 s
    PASS  frozen       4 of 4 items passed, 170 s
    PASS  gatesim      24 of 24 items passed, 188 s
    PASS  power        4 of 4 items passed, 235 s
    PASS  routing      6 of 6 items passed, 296 s
    PASS  ir           2 of 2 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 420 s
    PASS  lvs          11 of 11 items passed, 461 s
    PASS  rtl          7 of 7 items passed, 563 s
    PASS  drc          3 of 3 items passed, 1082 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS redondela_tv_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks and reports all ran and passed: the hand-off SDCs hold every port
slack within 5 ps of the source constraints, the Liberty views agree with the block within
5 ps or 2% but for 10 hold or earliest-output figures on the safe side, the abstract equals
the standard grade's but for the antenna figures of 264 of the 495 pins, and the pin order
is equal. ``check-lp-targets`` passed every target
but the two listed in ``signoff/pending``, which it reports OPEN:

::

    OPEN idle_slow: idle standard-cell power 0.465 mW, at most 0.30
    PASS quarter_slow: quarter-load standard-cell power 10.912 mW, at most 1.1's 11.04
    PASS full_slow: full-load standard-cell power 31.438 mW, -0.89% against 1.1's 31.72, within 1%
    PASS idle_share: idle 1.5% of full load, at most 15%
    PASS quarter_share: quarter load 34.7% of full load, at most 40%
    PASS skew_slow: flip-flop skew of clk 0.224 ns at the slow corner, at most 0.40 (typical 0.142, fast 0.117)
    PASS memory_clock_fast:u_frame_store.u_frame_ram0.u_macro: u_frame_store.u_frame_ram0.u_macro clock pin -0.027 ns from its capture registers' mean at the fast corner, within 0.15
    PASS memory_clock_fast:u_frame_store.u_frame_ram1.u_macro: u_frame_store.u_frame_ram1.u_macro clock pin -0.021 ns from its capture registers' mean at the fast corner, within 0.15
    PASS memory_clock_fast:u_frame_store.u_frame_ram2.u_macro: u_frame_store.u_frame_ram2.u_macro clock pin +0.039 ns from its capture registers' mean at the fast corner, within 0.15
    PASS memory_clock_fast:u_frame_store.u_frame_ram3.u_macro: u_frame_store.u_frame_ram3.u_macro clock pin -0.057 ns from its capture registers' mean at the fast corner, within 0.15
    PASS memory_clock_fast:u_time_walk.u_table_ram.u_macro: u_time_walk.u_table_ram.u_macro clock pin -0.003 ns from its capture registers' mean at the fast corner, within 0.15
    PASS memory_clock_slow:u_frame_store.u_frame_ram0.u_macro: u_frame_store.u_frame_ram0.u_macro clock pin -0.069 ns from its capture registers' mean at the slow corner, within 0.15
    PASS memory_clock_slow:u_frame_store.u_frame_ram1.u_macro: u_frame_store.u_frame_ram1.u_macro clock pin -0.049 ns from its capture registers' mean at the slow corner, within 0.15
    OPEN memory_clock_slow:u_frame_store.u_frame_ram2.u_macro: u_frame_store.u_frame_ram2.u_macro clock pin +0.202 ns from its capture registers' mean at the slow corner, within 0.15
    PASS memory_clock_slow:u_frame_store.u_frame_ram3.u_macro: u_frame_store.u_frame_ram3.u_macro clock pin -0.110 ns from its capture registers' mean at the slow corner, within 0.15
    PASS memory_clock_slow:u_time_walk.u_table_ram.u_macro: u_time_walk.u_table_ram.u_macro clock pin +0.049 ns from its capture registers' mean at the slow corner, within 0.15

The bad inputs ran beside the record once it had left each implementation,
and after it for the low-power one: every check and report failed on its bad
input with the expected message but the 150 MHz grade's
``check-views-period-fails``, whose ``grep | head -1`` ended the target with
SIGPIPE under ``pipefail`` after its FAIL line had been printed; commit eac4a9c
replaces it with ``grep -m1``, and the target passed when run again on that
commit (run 30). ``make equivalence`` proved the final netlist of each of the
four layouts equal to the RTL in two steps.
