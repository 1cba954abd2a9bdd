Release bars of release 1.3
===========================

``make release`` ran in the clone of run 25 (commit e5a5e28) right after the
record, from 21:36 to 22:03 UTC, on the layouts that run 25 built: the release
bars of the sign-off command on the 1.1 layout, the 1.2 recovery and the
150 MHz grade, each compared with the figures that run 25 recorded.

======================  ======================================================  ==============
Configuration           Verdict                                                 Record
======================  ======================================================  ==============
``redondela_tv``        SIGNOFF PASS, 30 passed                                 22 of 22 match
``redondela_tv_eco``    SIGNOFF FAIL, 30 passed, failed: goals                  23 of 23 match
``redondela_tv_150``    SIGNOFF PASS, 31 passed                                 22 of 22 match
======================  ======================================================  ==============

The release bars leave out the kit's extra DRC rules for a block of over
10,000 cells, which the record runs included (run 25), and count the
design's own bench alone for coverage and mutants. The grade's bars name the
survivors of the standard grade and the final-read mutant (survivor 100),
which the extra bench catches and the release bars do not count, as in run
16. The recovery fails only on its two listed goals, as in run 23.

The bad inputs ran in the same clone after the bars (``make check-faults
check-views-fails check-moment-pass-fails report-paths-fails
report-clocks-fails report-resets-fails report-trees-fails check-frozen-fails
report-power-classes-fails``, then ``make GRADE=150 check-views-fails``). Every
check and report failed on its bad input with the expected message, the
grade's hand-off SDC with its period taken from the environment among them:

::

    FAIL slow apb_rst_n: setup slack 2.7293 under constraints/func.sdc, 3.0308 under .../faults/period_func.sdc

``make equivalence`` and ``make GRADE=150 equivalence`` then proved the
released netlists of both grades equal to the RTL, each in its two steps
(``EQUIVALENT (exit 0)`` four times). The clone finished at 22:12 UTC.

``make compare-grades`` ran from 22:01 to 22:08 UTC in a second clone of
commit 465eb95 on the same build folder, which holds the fixed check
makefile: it timed and measured the 1.1 layout with the path, clock, power,
utilization and power-class scripts, and wrote *Speed grades side by side*
(``doc/grade_comparison.rst``) from those and the grade's run-25 outputs. Per
memory, the clock pin lies against the mean of its capture registers at the
slow corner:

==============  ===================  ===================
Memory          1.1 layout           150 MHz grade
==============  ===================  ===================
frame_ram0      -0.319 ns            +0.085 ns
frame_ram1      +0.365 ns            +0.126 ns
frame_ram2      +0.390 ns            -0.017 ns
frame_ram3      +0.297 ns            +0.069 ns
table_ram       -0.487 ns            -0.395 ns
==============  ===================  ===================
