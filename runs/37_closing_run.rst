Closing run of release 1.6: six configurations from a clean checkout
====================================================================

Commit 2e402d7 was cloned beside the specification's lock folder, with
``build/`` a link to an empty folder, and one ``make signoff-record`` ran from
12:53:23 to 16:56:53 UTC, 244 minutes (exit 0). It rebuilt every stage of the
standard grade, the release-1.1 layout and the power and area recovery of
release 1.2 with its views, and signed off both with ``--record``, then ran
the own checks and reports of the recovered layout. It then built, signed off
with ``--record`` and checked the 150 MHz grade, ``redondela_tv_lp``, the
minimum frame size of release 1.5 and the spare cells of release 1.6: the
plan, the stage on the 1.5 database, its repair round (nothing to repair:
setup +0.333 ns, hold +0.104 ns by the router's timer, no limit broken), its
views, its whole sign-off and its own checks and reports. Nothing was run
again by hand.

A first start of the same run at commit ddb93da was stopped after 14 minutes,
in the standard grade's flow: CI on a clean clone of ddb93da had found that
the make-isolation check's failing case stopped on the spare build's 1.5
sub-make (fixed in 4dc2099), and the spare equivalence target lacked the
synthesis hints (fixed in 2e402d7). Neither touches a layout; the record was
started again from an empty folder at 2e402d7.

The 1.1, 1.2, 1.3, 1.4 and 1.5 layouts are run 32's, byte for byte in their
DEF. The 1.6 layout is the working folder's of run 36, byte for byte in its
DEF.

=========================  ======================================================  ==================
Configuration              Verdict                                                 Setup, hold
=========================  ======================================================  ==================
``redondela_tv``           SIGNOFF PASS, 29 passed                                 +0.423, +0.115 ns
``redondela_tv_eco``       SIGNOFF OPEN, 29 passed, open: goals (area and power)   +0.224, +0.117 ns
``redondela_tv_150``       SIGNOFF PASS, 30 passed                                 +0.080, +0.118 ns
``redondela_tv_lp``        SIGNOFF PASS, 30 passed                                 +0.282, +0.101 ns
``redondela_tv_minhits``   SIGNOFF PASS, 30 passed                                 +0.348, +0.115 ns
``redondela_tv_spare``     SIGNOFF PASS, 30 passed                                 +0.333, +0.118 ns
=========================  ======================================================  ==================

The five earlier configurations gave the figures of run 32, and the record
rewrote their rows of ``runs/signoff.csv`` unchanged. The spare layout's
record wrote its figures as the configuration's first rows. Its sign-off:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  crossings    11 of 11 items passed, 96 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  corners      12 of 12 items passed, 154 s
    PASS  frozen       8 of 8 items passed, 176 s
    PASS  macros       11 of 11 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 229 s
    PASS  power        4 of 4 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 246 s
    PASS  constrained  19 of 19 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  sdc          21 of 21 items passed, 252 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  ir           2 of 2 items passed, 374 s
    PASS  lvs          11 of 11 items passed, 525 s
    PASS  mutants      2 of 2 items passed, 559 s
    PASS  rtl          7 of 7 items passed, 634 s
    PASS  drc          3 of 3 items passed, 1138 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS redondela_tv_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 1,156 cells added (the 1,107 spare cells and the 49
tree buffers that the configuration excepts) and none removed, resized or
moved, and 899 nets routed again, whose causes ``eco/spare/rerouted.py``
gives (release note). The goals passed: setup +0.333 ns (func) and +0.502 ns (shift) at the slow corner
against 0.10, standard-cell area 688,158 um2 against 689,400.

Its own checks and reports all ran and passed:

::

    PASS full_slow: full-load standard-cell power 31.802 mW, +0.05% against 1.5's 31.785, within 0.5%
    PASS idle_slow: idle standard-cell power 0.613 mW, +0.33% against 1.5's 0.611, within 2%
    PASS idle_share: idle 1.9% of full load, at most 15%
    PASS quarter_share: quarter load 34.8% of full load, at most 40%
    PASS clock_gating: 99.35% of the function's flip-flops behind a clock gate, at least 90%, spare flip-flops 111, counted apart
    PASS pool_area: pool 18374 um2, 2.76% of 1.1's standard-cell area, 1.0% to 3.0%
    PASS utilization: utilization 56.95%, +0.96 points from 1.5's 55.99%, at most the pool's 0.94 and its tree buffers' 0.02 points
    PASS scan shift: 8 chains, 4291 flops, each chain its length, no stuck, inverted or unknown bit
    check_floorplan: passed
    PASS four-state reset: every control output known after minimum-length resets, in build/redondela_tv_spare/checks/layout.v
    PASS abstract and pin order byte for byte those of build/redondela_tv/views_1.1/redondela_tv
    PASS reach critical: 0 of 31408 cells farther than 125 um, worst 124.6 um
    PASS reach other logic: 0 of 11814 cells farther than 250 um, worst 228.0 um
    PASS spare report

Beside the record, once it had left each implementation, the bad inputs of
the standard grade, the 150 MHz grade, ``redondela_tv_lp`` and the ECO of
release 1.5 failed each own check and report as expected (each step's status
0), and ``make equivalence`` proved the final netlists of 1.2, 1.3, 1.4 and
1.5 equal to their RTL. After the record ended, the spare layout's bad inputs (``check-views-fails``,
``check-spare-targets-fails``, ``check-spare-floorplan-fails``,
``check-spare-abstract-fails``, ``report-spares-fails``, ``check-scan-fails``
and ``ci-spare``) failed as expected, ``make IMPL=spare equivalence`` gave
EQUIVALENT, and the two pictures came out byte for byte those committed from
the working folder (16:57 to 17:00 UTC).

Not run in this record: the release bars of the six configurations, which ran
afterwards in the same clone (run 38), and the spare layout's chain-count bad
input (``check-spare-chain-fails``), which was added after 2e402d7 and ran in
the working folder.
