Release bars of release 1.5
===========================

In the clone of run 32 (commit 765f47d), after the record:

``make IMPL=minhits release`` (09:30 to 09:41 UTC) ran the release bars on
the ECO layout of record 32:

::

    signoff 1.6d: redondela_tv_minhits (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  placement    3 of 3 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  crossings    11 of 11 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  corners      12 of 12 items passed, 128 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  macros       11 of 11 items passed, 183 s
    PASS  frozen       7 of 7 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  clocks       16 of 16 items passed, 220 s
    PASS  constrained  19 of 19 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 220 s
    PASS  exceptions   3 of 3 items passed, 223 s
    PASS  sdc          21 of 21 items passed, 225 s
    PASS  power        4 of 4 items passed, 245 s
    PASS  routing      6 of 6 items passed, 295 s
    PASS  ir           2 of 2 items passed, 321 s
    PASS  lvs          11 of 11 items passed, 413 s
    PASS  drc          3 of 3 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 461 s
    PASS  rtl          7 of 7 items passed, 564 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS redondela_tv_minhits: 31 passed; not applicable: rebuilt, levels, faults

At a release the extra bench counts for neither coverage nor mutants. The
design's own bench gave lines 98.8% and branches 98.3%, and the mutant draw
caught 26 of 30 (the bar is 26) and 18 of 20 in control logic (the bar is
14). The survivors are in units that the patch leaves alone: the three of the
earlier releases, and two in the eigensolver's result registers and one in
the moment unit's final read (``direction_b[0]`` at step 28, ``eg_ux`` at step
31, ``eig_remaining`` stuck at 1), which the released runs of the extra bench
(``reset_phases``, ``random +seed=7``, ``short``) catch in record 32. The
extra rules of the kit's DRC were not run at the release, for a layout of
over 10,000 cells; record 32 ran them and passed.

Then, in the same clone:

* ``make IMPL=minhits check-views-fails check-minhits-targets-fails
  check-minhits-design-fails check-minhits-extra-fails check-scan-fails``: every check
  failed on its bad input with the expected line (exit 0), among them ``FAIL full_slow:
  ... 32.356 mW, +2.00%`` and ``FAULT chain 3: 500 flops, not 600``.
* ``make IMPL=minhits equivalence``: both steps ``Verdict: EQUIVALENT (exit 0)``.
* ``make IMPL=minhits picture``: ``doc/layout_minhits.png``.
* ``make compare-grades``: ``doc/grade_comparison.rst`` with the release-1.5 column
  (1.1, 1.3, 1.4 and 1.5 side by side).

The two targets added after 765f47d ran in the working folder on a layout
byte for byte equal to record 32's (``cmp`` of the DEF):
``check-minhits-floorplan-fails`` failed the copy with frame buffer 1 turned
round (``FAIL u_frame_store.u_frame_ram1.u_macro is placed R0, not MX``), and
``report-minhits-paths`` wrote the new paths of *Release 1.5*.

``make release IMPLS=`` (09:50 to 10:09 UTC) then ran the release bars of the
standard grade's two layouts of record 32: release 1.1 ended ``SIGNOFF PASS
redondela_tv: 30 passed``, and release 1.2 ``SIGNOFF FAIL redondela_tv_eco
(not signed off): 30 passed; failed: goals``, on the area and power goals that
``signoff/pending`` lists, as in run 30.

Not run in this session: the release bars of the 150 MHz grade and of
``redondela_tv_lp`` on record 32's layouts (stopped at the start of the 150 MHz
grade's, for the session's time). Their DEFs are byte for byte record 29's, on
which run 30 ran the release bars (both PASS).
