Release bars of release 1.4
===========================

``make release`` ran in the clone of run 29 (commit 3dfcade) right after the
record, from 03:19 to 04:00:11 UTC, on the layouts that run 29 built: the
release bars of the sign-off command on the 1.1 layout, the 1.2 recovery, the
150 MHz grade and ``redondela_tv_lp``, each compared with the figures that run
29 recorded.

======================  ======================================================  ==============
Configuration           Verdict                                                 Record
======================  ======================================================  ==============
``redondela_tv``        SIGNOFF PASS, 30 passed                                 22 of 22 match
``redondela_tv_eco``    SIGNOFF FAIL, 30 passed, failed: goals                  23 of 23 match
``redondela_tv_150``    SIGNOFF PASS, 31 passed                                 22 of 22 match
``redondela_tv_lp``     SIGNOFF PASS, 31 passed                                 23 of 23 match
======================  ======================================================  ==============

The release bars leave out the kit's extra DRC rules for a block of over
10,000 cells, which the record runs included (run 29), and count the
design's own bench alone for coverage and mutants. The recovery fails only
on its two listed goals, as in run 26.

The bad inputs ran in the same clone, each implementation's as soon as the
record had left it and the low-power implementation's after the bars: ``make
check-faults check-views-fails check-moment-pass-fails report-paths-fails
report-clocks-fails report-resets-fails report-trees-fails check-frozen-fails
report-power-classes-fails report-clock-network-fails check-make-isolation
check-make-isolation-fails picture-clock-fails``, ``make IMPL=150
check-views-fails`` and ``make IMPL=lp check-views-fails check-lp-targets-fails
report-clock-network-fails``. Every check and report failed on its bad input
with the expected message, and ``check-make-isolation`` passed, but the
150 MHz grade's ``check-views-period-fails`` ended with SIGPIPE after printing
its expected FAIL line (run 29); with commit eac4a9c it passed (``make IMPL=150 check-views-period-fails`` in the clone with that commit's ``flow/views.mk``).

``make equivalence``, ``make IMPL=150 equivalence`` and ``make IMPL=lp
equivalence`` proved the released netlists of all three implementations
equal to the RTL, each in its two steps (``EQUIVALENT (exit 0)`` six times).

``make compare-grades`` then wrote *Speed grades side by side*
(``doc/grade_comparison.rst``) from the 1.1 layout, measured again by the
path, clock, clock-network, power, utilization and power-class scripts, and
from the run-29 outputs of the 150 MHz grade and ``redondela_tv_lp``. ``make
IMPL=lp picture picture-clock`` drew ``doc/layout_lp.png`` and
``doc/clock_network_lp.png``, and ``make picture-clock`` on the 1.1 layout
``doc/clock_network_1.1.png``.
