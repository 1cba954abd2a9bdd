Closing run of release 1.5: five layouts from a clean checkout
==============================================================

Commit 765f47d was cloned beside the specification's lock folder, with
``build/`` a link to an empty folder, and one ``make signoff-record`` ran from
06:13:55 to 09:30:04 UTC, 196 minutes (exit 0). It rebuilt every stage of the
standard grade, the release-1.1 layout and the power and area recovery of
release 1.2 with its views, and signed off both with ``--record``, then ran
the own checks and reports of the recovered layout. It then built, signed off
with ``--record`` and checked the 150 MHz grade, ``redondela_tv_lp`` and the
minimum frame size of release 1.5: the patches applied to copies, the
patched RTL synthesized, the functional ECO on the 1.1 database with its
three repair rounds (each found nothing to repair: setup +0.348 ns, hold
+0.104 ns by the router's timer, no limit broken), its views, its whole
sign-off and its own checks and reports. Nothing was run again by hand.

The 1.1, 1.2, 1.3 and 1.4 layouts are run 29's, byte for byte in their DEF;
their GDS files differ from run 29's only in the time stamps of the library
and its structures. The ECO layout is the working folder's trial 7 of record
31, byte for byte in its DEF.

=========================  ======================================================  ==================
Configuration              Verdict                                                 Setup, hold
=========================  ======================================================  ==================
``redondela_tv``           SIGNOFF PASS, 29 passed                                 +0.423, +0.115 ns
``redondela_tv_eco``       SIGNOFF OPEN, 29 passed, open: goals (area and power)   +0.224, +0.117 ns
``redondela_tv_150``       SIGNOFF PASS, 30 passed                                 +0.080, +0.118 ns
``redondela_tv_lp``        SIGNOFF PASS, 30 passed                                 +0.282, +0.101 ns
``redondela_tv_minhits``   SIGNOFF PASS, 30 passed                                 +0.348, +0.115 ns
=========================  ======================================================  ==================

The four earlier configurations gave the figures of run 29, and the record
rewrote their rows of ``runs/signoff.csv`` unchanged. The ECO's record wrote
its 20 figures as the configuration's new rows. Its sign-off:

::

    signoff 1.6d: redondela_tv_minhits (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  crossings    11 of 11 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  electrical   19 of 19 items passed, 126 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  slack        42 of 42 items passed, 127 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  clocks       16 of 16 items passed, 200 s
    PASS  exceptions   3 of 3 items passed, 200 s
    PASS  constrained  19 of 19 items passed, 200 s
    PASS  sdc          21 of 21 items passed, 202 s
    PASS  frozen       7 of 7 items passed, 205 s
    PASS  macros       11 of 11 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  gatesim      24 of 24 items passed, 265 s
    PASS  power        4 of 4 items passed, 292 s
    PASS  routing      6 of 6 items passed, 306 s
    PASS  ir           2 of 2 items passed, 343 s
    PASS  lvs          11 of 11 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 575 s
    PASS  drc          3 of 3 items passed, 1141 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS redondela_tv_minhits: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS clock gating: 99.35% of flip-flops behind a clock gate, at least 90%
    PASS clock gating: 99.35% of flip-flops behind a clock gate, at least 90%
    PASS utilization 55.99%, +3.99 points from the floorplan's 52%
    PASS floorplan utilization 51.83% is within 1.0 point of 52%
    PASS no set_max_transition -clock_path in constraints/func.sdc constraints/shift.sdc, so no clock-path slew limit to hold
    PASS TM2.bR: wide TopMetal2 lines at least 5.0 um from their neighbours over runs of more than 50.0 um

The frozen check counted 170 cells added and none removed, resized or moved,
and 319 nets routed again; its clock-tree item passed with the ten changes
that the configuration excepts (the leaf buffer and the nine MINHITS
flip-flops). The goals passed: setup +0.348 ns (func) and +0.502 ns (shift) at
the slow corner against 0.10, standard-cell area 669,334 um2 against 669,940.
Coverage and mutants pass by the design's own bench alone (lines 98.8%,
branches 98.3%, mutants 86.7% and 90.0%), which binds at a release, and with
the extra bench (99.4%, 98.6%, 93.3% and 95.0%); the three survivors are in
units that the patch leaves alone and are the earlier releases' three.

Its own checks and reports all ran and passed:

::

    PASS full_slow: full-load standard-cell power 31.785 mW, +0.20% against 1.1's 31.722, within 1%
    PASS idle_slow: idle standard-cell power 0.611 mW, +0.36% against 1.1's 0.6088, within 2%
    PASS idle_share: idle 1.9% of full load, at most 15%
    PASS quarter_share: quarter load 34.8% of full load, at most 40%
    PASS clock_gating: 99.35% of flip-flops behind clock gates, at least 90%
    PASS scan shift: 8 chains, 4291 flops, each chain its length, no stuck, inverted or unknown bit
    ok   8 chains hold all 4291 scan flops, each on one clock
    check_floorplan: passed
    PASS four-state reset: every control output known after minimum-length resets, in build/redondela_tv_minhits/src build/redondela_tv_minhits/synth/synth.v
    PASS four-state reset: every control output known after minimum-length resets, in build/redondela_tv_minhits/checks/layout.v
    PASS +test=minhits_throughput +seed=27: hits_per_kcycle=1000.0 suppressed_pct=25.0 stream_cycles=7268 cycles=9025
    PASS utilization 55.99%, +3.99 points from the floorplan's 52%

The extra bench's seven runs passed, the hand-off SDCs and Liberty views
passed against the block, the abstract equals the standard grade's (release
1.2's) but for the antenna figures of three pins, and the pin order is equal.

Beside the record, once it had left each implementation, the bad inputs of
the standard grade, the 150 MHz grade and ``redondela_tv_lp`` failed each
own check and report as expected, and ``make equivalence`` proved the final
netlists of 1.2, 1.3 and 1.4 equal to the RTL in two steps. The ECO's bad
inputs, equivalence and release bars followed the record (run 33).

Not run in this record: the release bars (run 33), and the bad inputs of the
ECO's new targets added after 765f47d (``check-minhits-floorplan-fails``,
run 33).
