Runs
====

Each row is one run of the flow or of the sign-off command. Slacks are at the
slow corner (1.08 V, 125 C) in ``func``, with scan flops and clock gates in,
5% derates and 0.22 ns setup uncertainty. Before the clock tree the clocks are
ideal and hold is not yet repaired. Area is the placed standard-cell and macro
area as the placer reports it. Records of the runs that decided something are
in the files named in the last column. Runs 4 to 7 used the back-end scripts
while they were being written; commit 621c966 holds them as run 8 used them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 036ab45
     - synthesis, units kept apart
     - (estimate)
     -
     -
     -
     -
     - 41,604 cells
     - ``01_first_synthesis.rst``
   * - 2
     - 036ab45
     - detailed placement
     - +0.640
     - 0
     - -0.443 (ideal)
     - 74 edges, 77 tracks
     - not run
     - 1,067,000
     - ``02_first_placement.rst``
   * - 3
     - a5a40ab
     - detailed placement
     - +0.929
     - 0
     - -0.452 (ideal)
     - 133 edges, 156 tracks
     - not run
     - 1,067,347
     - ``03_capture_gate.rst``
   * - 4
     - before 621c966
     - clock tree variants
     - -0.955 to +0.096 before repair
     -
     -
     -
     -
     -
     - ``06_clock_tree.rst``
   * - 5
     - before 621c966
     - GDS, timing sign-off
     - +0.538 (sign-off)
     - 0
     - +0.222
     - 98 edges, 114 tracks (no overflow)
     - 0
     - 1,078,654
     - ``07_first_route.rst``
   * - 6
     - before 621c966
     - ECO, whole sign-off
     - +0.045 (sign-off)
     - 0
     - +0.110
     - none
     - 0 router, 2 NW.b1
     - 1,092,000
     - ``08_whole_signoff.rst``
   * - 7
     - before 621c966
     - ECO, whole sign-off
     - +0.305 (sign-off)
     - 0
     - +0.116
     - 29 edges, 31 tracks (no overflow)
     - 0 router, 1 NW.b1
     - 1,092,355
     - ``08_whole_signoff.rst``
   * - 8
     - 621c966
     - ECO, whole sign-off
     - +0.645 (sign-off)
     - 0
     - +0.111
     - 20 edges, 20 tracks (no overflow)
     - 0
     - 1,091,732
     - ``08_whole_signoff.rst``
   * - 9
     - d180b2d
     - own checks on the final layout
     -
     -
     -
     -
     -
     -
     - ``09_own_checks.rst``
   * - 10
     - d180b2d
     - whole sign-off with record, SIGNOFF PASS
     - +0.645 (sign-off)
     - 0
     - +0.111
     - 20 edges, 20 tracks (no overflow)
     - 0
     - 668,521 cells, 1,951,322 core
     - ``10_signoff_pass.rst``
   * - 11
     - b7ee096
     - constant registers dropped, ties shared; ECO, 12 sign-off checks
     - +0.224 (sign-off)
     - 0
     - +0.116
     - 6 edges (routed clean)
     - 0
     - 661,093 cells, 1,951,322 core
     - ``11_constants_and_ties.rst``
   * - 12
     - d180b2d
     - own power check at three corners, run-10 layout
     -
     -
     -
     -
     -
     -
     - ``12_power_slow_corner.rst``
   * - 13
     - after b7ee096
     - ``scan_en`` timed in the flow, three ECO trials, taken back
     - -0.036 to +0.088 (sign-off)
     - 0 to 0.036
     - +0.113
     -
     - 0
     - 666,450 to 666,850 cells
     - ``13_scan_enable.rst``
   * - 14
     - 162bd73
     - worst paths by class on the run-15 layout
     - +0.224
     - 0
     - +0.116
     -
     -
     -
     - ``14_worst_paths.rst``
   * - 15
     - 162bd73
     - clean checkout, whole sign-off with record and own checks, SIGNOFF PASS
     - +0.224 (sign-off)
     - 0
     - +0.116
     - 6 edges (routed clean)
     - 0
     - 661,093 cells, 1,951,322 core
     - ``15_closing_run.rst``
   * - 16
     - 162bd73
     - release bars on the run-15 layout, SIGNOFF PASS
     - +0.224 (sign-off)
     - 0
     - +0.116
     -
     - 0
     - 661,093 cells, 1,951,322 core
     - ``16_release.rst``
   * - 17
     - 024d6fe to 6d19f34
     - scan-enable and reset trees, eight trials to sign-off slack and
       electrical
     - +0.423 (sign-off)
     - 0
     - +0.115
     -
     -
     -
     - ``17_distribution_trees.rst``
   * - 18
     - d935fcb
     - clean checkout, whole sign-off with record and own checks, SIGNOFF PASS
     - +0.423 (sign-off)
     - 0
     - +0.115
     - 8 edges (routed clean)
     - 0
     - 666,607 cells, 1,951,322 core
     - ``18_closing_run.rst``
   * - 19
     - d935fcb
     - release bars on the run-18 layout, SIGNOFF PASS
     - +0.423 (sign-off)
     - 0
     - +0.115
     -
     - 0
     - 666,607 cells, 1,951,322 core
     - ``19_release.rst``
   * - 20
     - 12c4c2e
     - power by class of cell on the run-18 layout, the recovery's plan
     -
     -
     -
     -
     -
     - 666,607 cells
     - ``20_power_breakdown.rst``
   * - 21
     - fa374fe to 775e169
     - power and area recovery on the 1.1 layout, six trials and four routed
       attempts to sign-off slack, electrical and frozen
     - +0.224 (sign-off)
     - 0
     - +0.117
     -
     - 0
     - 657,261 cells, 1,951,322 core
     - ``21_power_eco.rst``
   * - 22
     - 775e169
     - clean checkout, whole sign-off of both layouts with record and own
       checks; 1.1 SIGNOFF PASS, 1.2 SIGNOFF OPEN on two goals
     - +0.224 (sign-off)
     - 0
     - +0.117
     - 0 (routed clean)
     - 0
     - 657,261 cells, 1,951,322 core
     - ``22_closing_run.rst``
   * - 23
     - 775e169
     - release bars on the run-22 layouts
     - +0.224 (sign-off)
     - 0
     - +0.117
     -
     - 0
     - 657,261 cells, 1,951,322 core
     - ``23_release.rst``
   * - 24
     - 76004fe to 67309ea
     - the 150 MHz grade at 6.667 ns: trial at placement and routed, five
       attempts at the SRAM read path, whole sign-off of the kept one in a
       working folder
     - +0.080 (sign-off, 6.667 ns)
     - 0
     - +0.118
     - 0 (routed clean)
     - 0
     - 668,469 cells, 1,951,322 core
     - ``24_grade_150.rst``
   * - 25
     - e5a5e28
     - clean checkout, whole sign-off of the 1.1 layout, the 1.2 recovery and
       the 150 MHz grade with record and own checks
     - +0.080 (150 MHz grade, sign-off)
     - 0
     - +0.118
     - 0 (routed clean)
     - 0
     - 668,469 cells, 1,951,322 core
     - ``25_closing_run.rst``
   * - 26
     - e5a5e28
     - release bars on the run-25 layouts
     - +0.080 (150 MHz grade, sign-off)
     - 0
     - +0.118
     -
     - 0
     - 668,469 cells, 1,951,322 core
     - ``26_release.rst``
   * - 27
     - 6513b7c
     - clock network report and power classes on the run-25 layout of release
       1.1 (no flow stage run)
     - +0.423 (1.1, sign-off)
     - 0
     - +0.115
     -
     - 0
     - 666,607 cells, 1,951,322 core
     - ``27_clock_network_1_1.rst``
   * - 28
     - c2a7991 to 85f7950
     - redondela_tv_lp trials in a working folder, routed, each read by the
       clock reports, the power check and sign-off's slack and electrical
       checks; whole sign-off of the kept one
     - +0.282 (lp, sign-off)
     - 0
     - +0.101
     - 0 (routed clean)
     - 0
     - 666,015 cells, 1,951,322 core
     - ``28_lp_trials.rst``
   * - 29
     - 3dfcade
     - clean checkout, whole sign-off of the 1.1 layout, the 1.2 recovery, the
       150 MHz grade and redondela_tv_lp with record and own checks
     - +0.282 (lp, sign-off)
     - 0
     - +0.101
     - 0 (routed clean)
     - 0
     - 666,015 cells, 1,951,322 core
     - ``29_closing_run.rst``
   * - 30
     - 3dfcade
     - release bars on the run-29 layouts, bad inputs, equivalence of the four
       netlists, side-by-side table and pictures
     - +0.282 (lp, sign-off)
     - 0
     - +0.101
     -
     - 0
     - 666,015 cells, 1,951,322 core
     - ``30_release.rst``
   * - 31
     - 765f47d
     - minimum frame size: resynthesis and equivalence trial, seven ECO trials
       on the 1.1 database (working folder)
     - +0.348 (minhits, sign-off)
     - 0
     - +0.115
     - 0 (routed clean)
     - 0
     - 669,334 cells, 1,951,322 core
     - ``31_minhits_trials.rst``
   * - 32
     - 765f47d
     - clean checkout, whole sign-off of the 1.1 layout, the 1.2 recovery, the
       150 MHz grade, redondela_tv_lp and the release-1.5 ECO with record and
       own checks
     - +0.348 (minhits, sign-off)
     - 0
     - +0.115
     - 0 (routed clean)
     - 0
     - 669,334 cells, 1,951,322 core
     - ``32_closing_run.rst``
   * - 33
     - 765f47d
     - release bars of the ECO layout, 1.1 and 1.2, the ECO's bad inputs, equivalence,
       side-by-side table and picture
     - +0.348 (minhits, sign-off)
     - 0
     - +0.115
     -
     - 0
     - 669,334 cells, 1,951,322 core
     - ``33_release.rst``
   * - 34
     - b6ac6c9
     - release 1.5: seven resynthesis trials (flat with and without 1.1's
       operator choices, units with and without 1.1's border times) against
       release 1.1's netlists
     - (estimate) +0.06 flat, -0.48 units
     -
     -
     -
     -
     - 40,715 to 41,024 cells
     - ``34_resynthesis_trials.rst``
   * - 35
     - 765f47d, a630dc8
     - release bars of 1.3 and lp on record 32's layouts (clone of run 32);
       release 1.5's patched unit benches and their failing cases (working
       folder)
     - +0.080 (150), +0.282 (lp), sign-off
     - 0
     - +0.118, +0.101
     -
     - 0
     - 668,469 (150), 666,015 (lp) cells
     - ``35_bars_and_unit_benches.rst``
   * - 36
     - b0a2f70 to ddb93da
     - release 1.6: spare-cell stage trials on the 1.5 layout (area, tree
       hook-up, frozen table, reach after legalization) and the working
       layout's whole sign-off and own checks
     - +0.333 (spare, sign-off)
     - 0
     - +0.118
     -
     - 0
     - 688,158 cells, pool 18,374
     - ``36_spare_trials.rst``
   * - 37
     - 2e402d7
     - closing record of release 1.6: six configurations from a clean
       checkout by one ``make signoff-record`` (244 min); 1.1 to 1.5 byte for
       byte run 32's, the spare layout SIGNOFF PASS with every own check
     - +0.333 (spare, sign-off)
     - 0
     - +0.118
     -
     - 0
     - 688,158 cells, pool 18,374
     - ``37_closing_run.rst``
   * - 38
     - 2e402d7
     - release bars of all six configurations on record 37's layouts (clone
       of run 37, one ``make release``, 62 min): 1.1, 1.3, 1.4, 1.5 and 1.6
       SIGNOFF PASS, 1.2 SIGNOFF FAIL on its listed goals
     - +0.333 (spare, sign-off)
     - 0
     - +0.118
     -
     - 0
     - 688,158 cells, pool 18,374
     - ``38_release_bars.rst``
   * - 39
     - 1987f61 to 1d4aa45
     - release 1.7 stage trials on the 1.6 layout (13 trials of the mapping, cuts,
       scratch routing and splice), two sign-off trials
     - +0.222 (sign-off, trial 13)
     - 0
     - +0.118
     -
     - sign-off DRC clean (first trial)
     - 688,158 cells, 0 added
     - ``39_flags_trials.rst``

   * - 40
     - 1bb27a6
     - release 1.7 record from a clean checkout: 1.1, 1.5, 1.6 and 1.7 signed off
       with their own checks (``make IMPL=flags signoff-record``, 187 min)
     - +0.222 (1.7)
     - 0
     - +0.118
     -
     - sign-off DRC clean
     - 688,158 cells, 0 added
     - ``40_flags_record.rst``
   * - 41
     - 1bb27a6, db886e3
     - release bars of all seven configurations after record 40, nothing rebuilt;
       ``make IMPL=flags equivalence`` at 2da34e2 on record 40's layout
     - +0.222 (1.7)
     - 0
     - +0.118
     -
     - sign-off DRC clean (kit's extra rules left out at the bars)
     - 688,158 cells, 0 added
     - ``41_release_bars.rst``
   * - 42
     - 1a59caf
     - record of all seven configurations with the specification's limits at
       0.5% static IR drop per rail (``make signoff-record``, 302 min): 1.1,
       1.3 to 1.7 SIGNOFF PASS, 1.2 open on its goals; IR drop 0.041% to 0.056%
     - +0.222 (1.7)
     - 0
     - +0.118
     -
     - sign-off DRC clean
     - 688,158 cells, 0 added
     - ``42_ir_share_record.rst``
   * - 43
     - 0be0b7c
     - the figures of the corrected interface and specification: frame rate of
       short frames, frames taken while ``trk_ready`` is low, first-hit spacing,
       STATUS while every buffer is held (simulator, 41 s), and the solver's
       direction error by ``λ₂/λ₁`` (model, 166 s); no layout
     -
     -
     -
     -
     -
     -
     - ``43_document_figures.rst``
   * - 44
     - 1f26a0f
     - stream rates of frames over 256 hits and of mixed streams, with the
       first tracks of each stream (simulator, 27 s); no layout
     -
     -
     -
     -
     -
     -
     - ``44_stream_rates.rst``
   * - 45
     - 1a59caf
     - release bars of all seven configurations on record 42's layouts at the
       0.5% IR share: 1.1, 1.3 to 1.7 SIGNOFF PASS, 1.2 FAIL on its listed
       goals; DEFs byte for byte record 42's (93 min)
     - +0.222 (1.7)
     - 0
     - +0.118
     -
     - sign-off DRC clean
     - 688,158 cells (1.7)
     - ``45_release_bars_ir_share.rst``
