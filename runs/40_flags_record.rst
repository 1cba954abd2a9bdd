Release 1.7 record: releases 1.1, 1.5, 1.6 and 1.7 from a clean checkout
==========================================================================

Commit 1bb27a6 was cloned into a new folder, with ``build/`` a link to an
empty folder, and one ``make IMPL=flags
signoff-record`` ran from 21:58:56 to 01:06:05 UTC the next day, 187 minutes (exit 0). It
built the 1.1 layout and its recovery with their views, the 1.5 and 1.6
layouts and the 1.7 stage on the 1.6 database with its views, then signed off
and recorded releases 1.1, 1.5, 1.6 and 1.7 in turn, each followed by its own
checks and reports. Nothing was run again by hand. A record of all seven
configurations would have taken about 280 minutes (run 37 took 244 for six)
and would not have ended within the session that ran this one, so the records of releases 1.2, 1.3
and 1.4 (run 37) stand.

Three earlier starts were stopped:

* at commit 1d4aa45, after 6 minutes: the working folder's own checks found
  the 1.7 abstract not byte for byte 1.1's. Read back from a DEF, the
  database lists the supply pins first, and the abstract writes pins in the
  database's order. The read-back now makes the two supply pins again after
  the signal pins (4e0ee46); the DEF is unchanged and the abstract equals 1.1's.
* at commit 4e0ee46, after 5 minutes: the clock network report stopped on
  the flag ``suppressed``'s clock pin, a spare's, which it took for no sink.
  It now counts a spare flip-flop on a clock with the registers (972f414).
* at commit 972f414, after 27 minutes: release 1.1's sign-off read a layout
  built from the flags' RTL (ID 0x52540003, ``gatesim`` and ``rtl`` failed).
  The chain's sub-make for release 1.1 kept the ``VERILOG_FILES`` that the
  flags' make exports, so the standard grade's synthesis took the patched
  sources. The chain's sub-makes now drop it, as the other sub-makes of the
  project already did (1bb27a6).

A release-bar run of the working folder's 1.7 layout, started beside the
first record, was stopped after 3 minutes, since a whole sign-off must run
alone.

Results
-------

Make built every layout in the first nine minutes (22:07 UTC) and then ran the
sign-offs, one whole sign-off at a time: 1.1's report was written at 22:28,
1.5's at 23:08, 1.6's at 23:57 and 1.7's at 00:40; each configuration's own
checks followed its sign-off. The layouts came out byte for byte those of
earlier runs: the final DEFs of 1.1, its recovery (1.2), 1.5 and 1.6 equal
those of run 37, and 1.7's equals the one of the working folder that run 39
signed off.

=========================  ===  ================================  ==================
Configuration              Rel  Verdict                           Setup, hold
=========================  ===  ================================  ==================
``redondela_tv``           1.1  SIGNOFF PASS, 29 passed           +0.423, +0.115 ns
``redondela_tv_minhits``   1.5  SIGNOFF PASS, 30 passed           +0.348, +0.115 ns
``redondela_tv_spare``     1.6  SIGNOFF PASS, 30 passed           +0.333, +0.118 ns
``redondela_tv_flags``     1.7  SIGNOFF PASS, 30 passed           +0.222, +0.118 ns
=========================  ===  ================================  ==================

Setup is at the slow corner in ``func`` and hold the worst of every mode and
corner (the fast corner). Release 1.7's report (``report.json`` of
``build/redondela_tv_flags/signoff_full``), in short::

  signoff 1.6d: redondela_tv_flags (block, ihp-sg13g2)
  PASS  frozen       12 of 12 items passed, 203 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed, 139 s
  PASS  mutants      2 of 2 items passed, 545 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  rtl          7 of 7 items passed, 603 s
          note: not a full proof: 277 of 14556 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1158 s
          note: density was not checked
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS redondela_tv_flags: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of 1.7 from the same report: setup +0.222 ns in ``func`` and +0.502
ns in ``shift`` at the slow corner; hold +0.118 ns; cells added, removed,
resized and moved 0, 0, 0, 0; nets rerouted 57; standard-cell area
688,158.3744 µm², 1.6's figure; wire length 2,429,046 µm (1.6: 2,422,693);
clock-pin slew 121 ps at the typical corner; port skew 0.092 ns in ``func``
and 0.516 ns in ``shift``; static IR drop 0.056%; recovery +3.931 ns and
removal +0.269 ns; lines 99.4% and branches 98.7%; mutants 28 of 30 caught
(93.3%) and 19 of 20 in control logic (95%), of which the design's own bench
alone, which binds at a release, catches 93.3% and 90.0% (the release-bar
figures are in run 41). The survivors are ``u_apb_bridge.busy`` stuck at 0 in the bridge's gate enable,
``u_hit_ingress.frame_open`` never reset and, in control logic,
``u_moment_unit.mo_valid`` never reset, as in the earlier releases.

Own checks of 1.7, from ``build/redondela_tv_flags/checks/flags_targets.txt``
and the log, all passed::

  PASS full_slow: full-load standard-cell power 31.825 mW, +0.07% against 1.6's 31.802, within 0.5%
  PASS idle_slow: idle standard-cell power 0.621 mW, +1.31% against 1.6's 0.613, within 2%
  PASS idle_share: idle 2.0% of full load, at most 15%
  PASS quarter_share: quarter load 34.8% of full load, at most 40%
  PASS clock_gating: 99.32% of the function's flip-flops behind a clock gate, at least 90%, 2 used spare flip-flops counted with them, 2 expected
  PASS utilization: utilization 56.95%, release 1.6's 56.95% since no cell is added
  PASS chains: chain lengths 599 609 600 601 599 600 600 85, stated 599 609 600 601 599 600 600 85
  PASS scan shift: 8 chains, 4293 flops, each chain its length, no stuck, inverted or unknown bit
  PASS four-state reset: every control output known after minimum-length resets
  PASS abstract and pin order byte for byte those of build/redondela_tv/views_1.1/redondela_tv
  PASS the groups list marks the 25 cells of the mapping used
  PASS design_flags.json is design.json with the patched copies and the runs of eco/flags/runs.txt
  PASS TM2.bR: wide TopMetal2 lines at least 5.0 um from their neighbours over runs of more than 50.0 um
  PASS no set_max_transition -clock_path in constraints/func.sdc constraints/shift.sdc, so no clock-path slew limit to hold

The extra bench (14 runs of ``eco/flags/extra_runs.txt``) and the unit
benches of the register file and the egress passed, as did the hand-off
views' checks (SDC within 5 ps, Liberty within 5 ps or 2%, LEF and pin
order).

After the record
----------------

In the same clone, once the record had ended:

* ``make IMPL=flags equivalence`` stopped at once (exit 2): the equivalence
  script changes into its work folder before it reads the register list of
  the used spare flip-flops, and make passes that list by a relative path
  (``FileNotFoundError: 'build/redondela_tv_flags/eco/registers.txt'``). The
  working folder never met it: run 39's two steps, which it reports as
  ``make IMPL=flags equivalence``, were the script called with the list by
  its absolute path. Commit 2da34e2 reads the list before the change of
  folder; the run on the record's layout is in run 41.
* The bad-input targets of release 1.7 (views, targets, floorplan, abstract,
  scan, design description, extra bench, unit benches, spare report) each
  failed on its bad input as it must (exit 0 of the whole set).
* ``make IMPL=flags picture picture-flags`` drew ``doc/layout_flags.png`` and
  ``doc/flags.png`` from the record's layout.
