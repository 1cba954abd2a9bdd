Release bars of release 1.7, and make's equivalence of its layout
==================================================================

The release bars (``signoff run ... --release``) of all seven configurations
ran after record 40, one whole sign-off at a time, from 01:09 to 02:45 UTC
on the day after the record's start, on layouts that make did not build again:

* 1.1, 1.2, 1.5, 1.6 and 1.7 in record 40's clone at its commit 1bb27a6, on
  record 40's layouts;
* 1.3 and 1.4 in two further clones of the same commit, each with an empty
  build folder, where ``make IMPL=150 final views`` and ``make IMPL=lp final
  views`` built the layouts (23:42 to 23:49 UTC, beside the record; a first
  start, with the bars in the same command, was stopped after a minute so that
  no sign-off would run beside the record's). Their
  final DEFs are byte for byte those of run 37, as are the 1.1 layouts and
  abstracts that the bars of these two grades read (below).

Three starts went wrong before the bars that count, each on a fault of the
project's make or of the run's own command line, not of a layout:

* ``make release IMPLS="minhits spare flags"`` in record 40's clone ran the
  bars of 1.1 and 1.2 and then stopped each other implementation's sub-make
  with ``env: 'flags': No such file or directory``. A value with spaces on
  make's command line comes to the sub-makes' variable filter as several
  words, and the filter took each word for a name, which split the command.
  Commit 2b4a431 takes only the words that hold an equals sign, and the make
  isolation check now passes such a value; on the old rule the check failed
  (``FAIL make -n signoff ended with status 2``). The bars of 1.5, 1.6 and 1.7
  then ran one by one (``make IMPL=minhits release`` and so on) in the same
  clone at 1bb27a6.
* ``make IMPL=150 release`` in the 1.3 clone ended SIGNOFF FAIL on ``frozen``
  alone: ``error run: frozen.start: there is no file
  build/redondela_tv/final/final.def``. The 150 MHz and low-power grades hold
  their ports, pins, pin order and outline to the 1.1 layout, and make built
  that layout only where the standard grade ran first, as in every earlier
  record and release-bar run. The 1.4 clone's bars, which would have met the
  same, were stopped after a minute. Commit a10ea1f makes every
  implementation's sign-off and release bars bring the 1.1 layout and the
  standard grade's views up to date first.
* In the 1.4 clone, that new step stopped while building the 1.1 layout's
  clock-capture plan (``can't read "::env(CAPTURE_BUFFER_DELAY)"``): the
  low-power grade's exported settings reached the standard grade's sub-make,
  whose make read ``CAPTURE_BALANCE`` from the environment. Commit db886e3
  drops them from that sub-make. Both clones were then moved to db886e3 with
  their ``build/redondela_tv`` folders emptied; ``make IMPL=150
  standard-reference`` and ``make IMPL=lp standard-reference`` rebuilt the 1.1
  layout, its recovery and its views (01:54 to 02:02 UTC), byte for byte
  record 40's DEFs and abstract, and ``make IMPL=150 release`` and ``make
  IMPL=lp release`` then built nothing before their sign-offs.

Commits 2b4a431, a10ea1f and db886e3 change only the Makefile; no stage
script, configuration or source changed, and no layout with them.

Verdicts
--------

::

  SIGNOFF PASS redondela_tv: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL redondela_tv_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_150: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_lp: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_minhits: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_spare: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_flags: 31 passed; not applicable: rebuilt, levels, faults

Figures of each report (``report.json`` of each release folder), setup at the
slow corner in ``func``, hold the worst of every mode and corner:

=================  =========  ========  ===========  =========  =========  ==========  ==========  ========
Configuration      setup ns   hold ns   cell µm²     lines      branches   mutants     control     goals
=================  =========  ========  ===========  =========  =========  ==========  ==========  ========
1.1 (standard)     +0.423     +0.115        666,607  99.344%    98.434%    28 of 30    18 of 20    2 of 2
1.2 (eco)          +0.224     +0.117        657,261  99.344%    98.434%    28 of 30    18 of 20    4 of 6
1.3 (150)          +0.080     +0.118        668,469  99.344%    98.434%    28 of 30    18 of 20    2 of 2
1.4 (lp)           +0.282     +0.101        666,015  99.344%    98.434%    28 of 30    18 of 20    6 of 6
1.5 (minhits)      +0.348     +0.115        669,334  98.800%    98.259%    26 of 30    18 of 20    5 of 5
1.6 (spare)        +0.333     +0.118        688,158  98.800%    98.259%    26 of 30    18 of 20    5 of 5
1.7 (flags)        +0.222     +0.118        688,158  99.360%    98.656%    28 of 30    18 of 20    5 of 5
=================  =========  ========  ===========  =========  =========  ==========  ==========  ========

Mutants count the design's own bench alone at the bars (the extra bench does
not count there); the bar is 85% of the draw (26 of 30) and 70% in control
logic. Release 1.2's two failed goals are those that ``signoff/pending``
lists: cell area 657,261 µm² against at most 653,300 and cell power 30.584 mW
against at most 29.30. Every other figure of 1.1 to 1.6 equals run 38's.

Release 1.7's bars caught 28 of 30 mutants, against 26 of 30 for 1.5 and 1.6;
the draw comes from 1.7's patched RTL, so it is not the same sample, and the
cause of the difference was not looked into. Its survivors
are those of 1.1 to 1.4: ``u_apb_bridge.busy`` stuck at 0 in the bridge's
gate enable and ``u_hit_ingress.frame_open`` never reset, and in control
logic ``eig_remaining`` stuck at 1 and ``u_moment_unit.mo_valid`` never reset.
Lines 99.360% and branches 98.656%.

Release 1.7's report, in short::

  signoff 1.6d: redondela_tv_flags (block, ihp-sg13g2)
  PASS  frozen       12 of 12 items passed, 179 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  mutants      2 of 2 items passed, 519 s
  PASS  drc          3 of 3 items passed, 540 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  rtl          7 of 7 items passed, 704 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS redondela_tv_flags: 31 passed; not applicable: rebuilt, levels, faults

At the release bars the sign-off command leaves out the kit's extra DRC rules
for a layout of over 10,000 cells, on every configuration; record 40's
sign-offs ran them and passed. The ``record`` check compared the figures with
record 40's rows of ``runs/signoff.csv``.

Equivalence through make
------------------------

Once the bars of record 40's clone had ended, the clone was moved to commit
2da34e2, whose only change that a build reads is the equivalence script's
(it reads the register list of the used spare flip-flops before it changes
folder), and ``make IMPL=flags equivalence`` ran on record 40's layout
(02:23 to 02:24 UTC, nothing rebuilt)::

  equivalence: spare_full03_flop1_1 stands as u_reg_file.dropped$_DFF_PP0_
  equivalence: spare_critical51_flop1_0 stands as u_track_egress.suppressed$_DFF_PP0_
  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

The same run on the record's commit had stopped before either step (run 40).
