Release bars of release 1.6
===========================

In the clone of run 37 (commit 2e402d7), whose build folder still held record
37's six layouts, one ``make release`` ran the release bars of every
configuration, one whole sign-off at a time (17:15 to 18:17 UTC, 62 min, on
the day of run 37). Make rebuilt nothing: each configuration's part of the log
begins with the sign-off command, and the sub-makes that bring the 1.1 and 1.5
layouts up to date printed no step. The run ended with exit status 2, which is
release 1.2's listed goals; every other configuration passed::

  SIGNOFF PASS redondela_tv: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL redondela_tv_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_150: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_lp: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_minhits: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_spare: 31 passed; not applicable: rebuilt, levels, faults

Figures of each report (``report.json`` of each ``signoff_release`` folder),
setup at the slow corner:

=================  =========  ========  ===========  =============  =============  ==========  ========
Configuration      setup ns   hold ns   cell µm²     lines          branches       mutants     goals
=================  =========  ========  ===========  =============  =============  ==========  ========
1.1 (standard)     +0.423     +0.115    666,607      99.344%        98.434%        28 of 30    2 of 2
1.2 (eco)          +0.224     +0.117    657,261      99.344%        98.434%        28 of 30    4 of 6
1.3 (150)          +0.080     +0.118    668,469      99.344%        98.434%        28 of 30    2 of 2
1.4 (lp)           +0.282     +0.101    666,015      99.344%        98.434%        28 of 30    6 of 6
1.5 (minhits)      +0.348     +0.115    669,334      98.8%          98.259%        26 of 30    5 of 5
1.6 (spare)        +0.333     +0.118    688,158      98.8%          98.259%        26 of 30    5 of 5
=================  =========  ========  ===========  =============  =============  ==========  ========

Mutants in control logic: 18 of 20 for every configuration (bar 70%); the bar
of the whole draw is 85% (26 of 30). Release 1.2's two failed goals are the
ones that ``signoff/pending`` lists: cell area 657,261 µm² against at most
653,300 and cell power 30.584 mW against at most 29.30. Every figure equals
the one of record 37 and of the earlier release bars of the same layouts
(runs 26, 33 and 35).

The spare layout's report::

  signoff 1.6d: redondela_tv_spare (block, ihp-sg13g2)
  PASS  frozen       8 of 8 items passed, 163 s
          note: clock_tree: frozen.except allows 111 changes
          note: netlist: frozen.except allows 1156 changes
  PASS  constrained  19 of 19 items passed, 179 s
          note: 111 register inputs are timed in no mode, by exceptions or case analysis: spare_channel01_flop1_0/RESET_B, ...
  PASS  mutants      2 of 2 items passed, 456 s
  PASS  rtl          7 of 7 items passed, 600 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... cell_area_um2=6.8816e+05 ... setup_slack_ns=0.33258 hold_slack_ns=0.118 timed_endpoints=23622 ...
  SIGNOFF PASS redondela_tv_spare: 31 passed; not applicable: rebuilt, levels, faults

The 111 register inputs timed in no mode are the spare flip-flops' reset pins
(their clock pins are tied low, so no clock reaches them).

Survivors of the mutant draw, as in the earlier releases' bars: in 1.1 to 1.4,
``u_apb_bridge.busy`` stuck at 0 in the bridge's gate enable and
``u_hit_ingress.frame_open`` never reset; in control logic,
``eig_remaining`` stuck at 1 and ``u_moment_unit.mo_valid`` never reset. In
1.5 and 1.6, whose draw comes from the patched RTL, two more in the
eigensolver's result registers (``direction_b[0]`` at step 28, ``eg_ux`` at
step 31); the released runs of the extra bench catch those two in record 32,
but at a release the extra bench counts for neither coverage nor mutants.

Not run at the release, as the sign-off command states: the extra rules of the
kit's DRC, for layouts of over 10,000 cells. The whole sign-off of record 37
ran them on all six layouts (862 rules each, against 590 at the release; drc
passed on each). The density check ran in neither: every
drc report of runs 37 and 38 notes "density was not checked". The block has
no metal fill, and the integration notes leave fill and density to the chip
(*REDONDELA-TV releases*, "Open in every release"). The release bars of run
35 said that record 32 ran the density check; that line is corrected in run
35's record, since record 32's reports were not read again (its build folder
is gone) and the same layouts, without fill, give that note here.
