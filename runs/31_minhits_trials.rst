Minimum frame size: equivalence trial and ECO trials
====================================================

Every trial below ran in the working folder on the 1.1 layout rebuilt by run
29 (commit 3dfcade), with the patches and scripts of commits d9abd80 and
b7fc32a or the uncommitted states before them. Logs are kept outside the
repository.

Resynthesis of the patched RTL
------------------------------

The patched RTL went through ``tools/synth.tcl`` unchanged. Every register of
the 1.1 netlist came out under its own name, and nine more
(``u_reg_file.cfg_min_hits[8:0]``). The rest of the netlist did not come out
as in 1.1: 40,797 cells against 40,715, with several hundred cells of other
units of other kinds (136 fewer XOR, 113 more XNOR, 164 fewer AOI22, 139 more
AO21). To find why, the released RTL was synthesized again with only the ID
constant changed: that netlist, too, differed from 1.1's in several hundred
cells across the block (40,713 cells). The script builds the block flat, and
any change of logic moves its choices everywhere. Built with the units kept
apart (``make synth-units``), the units that the patch leaves alone still
differ, since each is built for the times at its borders, which the patch
moves:

=============  ================  ================
Unit           1.1 cells, um2    patched, um2
=============  ================  ================
apb_bridge     318, 6,161        318, 6,161
bypass_pipe    240, 10,807       240, 10,807
centroid_div   515, 7,976        515, 7,976
eigen_solver   20,619, 256,253   20,630, 255,989
frame_store    3,552, 433,486    3,565, 433,597
hit_convert    2,237, 26,526     2,239, 26,572
hit_ingress    219, 4,333        221, 4,351
moment_unit    9,469, 114,135    9,486, 114,047
time_walk      938, 66,913       932, 66,902
reg_file       1,635, 29,294     1,770, 30,575
track_egress   1,036, 19,434     1,062, 19,646
=============  ================  ================

So the cause cannot be mended inside the release: 1.1 is released from the
flat script, and the plan's assumption that the script keeps the units apart
does not hold for it. Equivalence does not need the same cells, as the trial
below shows; the finding stands as E4 in the design review.

Equivalence trial on the first ECO netlist
------------------------------------------

Before any closure work, the two steps of ``make IMPL=minhits equivalence``
(the RTL against the resynthesized netlist with synthesis's hints, then that
netlist against the layout's register by register) ran on the netlist of the
functional stage, ``10_functional.v``, in 28 s::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

The same second step on the unchanged 1.1 netlist had found exactly the
points that the change moves::

  diagnosis: points that differ, with registers paired by name or behaviour (1): u_reg_file.ack_err$_DFFE_PP_:data
  diagnosis: 266 points rest on registers without partner and were not compared in full

Sign-off's ``equiv`` check passed on the first netlist once its names were
mended (trial 2 below), in 38 s, and ``rtl`` passed in trial 3 with 273 of
14,550 compare points of the eigensolver's ``best`` registers resting on
20,000 random cycles, as on release 1.1.

ECO trials
----------

====  ==========================================  ===============================================
#     Change                                      Result and cause
====  ==========================================  ===============================================
1     first functional stage                      stopped while wiring: the tree nets of the start
                                                  are held (``ODB-0373 Attempt to connect iterm to
                                                  dont_touch net tree_rst_n_net_76``); connections
                                                  now lift and restore the hold. The leaves with
                                                  room included the ungated ``clk`` leaf
                                                  ``clknet_leaf_12_clk``; only the register file's
                                                  gated tree is searched now, where three sinks
                                                  had room within 100 um (E1), so one leaf buffer
                                                  takes six
2     the stage complete, 88 cells                routed clean (0 violations, 0 antenna faults);
                                                  sign-off's netlist reader refused a cell and a
                                                  net both named ``eco_minhits_allowed``; nets are
                                                  named ``eco_minhits_net_*`` since
3     names mended; whole sign-off                28 checks passed; ``frozen`` listed the leaf
                                                  buffer and the nine sinks (excepted since);
                                                  ``grid`` failed with 156,770 supply pins on no
                                                  net and ``ir`` could not count the new cells:
                                                  the stage had held the supply nets with every
                                                  untouched net, so ``global_connect`` tied
                                                  neither fill nor new cells (E3)
4     supply nets never held                      sign-off: 30 checks passed, ``record`` open
                                                  (no row yet); the own checks stopped at the
                                                  floorplan utilization, which read a floorplan
                                                  of the ECO's own folder that does not exist
                                                  (``ERROR cannot read 'build/redondela_tv_minhits/
                                                  layout/1_floorplan.def'``); it reads 1.1's now
5     own checks run on                           ``FAULT chain 2: the pattern does not come out
                                                  within 1250 shifts``: in chain 2 ``eg_valid``
                                                  shifts into ``u_track_egress.held_valid``
                                                  through the hold buffer ``hold17189``, whose
                                                  only load is that scan input, so the buffer had
                                                  been classed as the egress's and moved to the
                                                  masked net. Equivalence (``scan_en`` at 0) and sign-off
                                                  cannot see it; the scan shift check did. Scan
                                                  inputs now keep the unmasked net
6     scan inputs kept                            scan shift passed (8 chains, 4,291 flops); the
                                                  floorplan and scan check failed on the routed
                                                  layout: the memories were ``PLACED``, since the
                                                  stage had locked and then unlocked every start
                                                  cell, and the check counts fill and cannot read
                                                  routed wires (``Invalid method ... asked for
                                                  getShapes``). Only placed cells are locked now,
                                                  so the memories stay ``FIXED``, and the check
                                                  reads a copy without fill and signal wires
7     the same, commit 765f47d                    every own check and report passed (record 32
                                                  repeats them from a clean checkout)
====  ==========================================  ===============================================

Trial 3's sign-off figures, which trial 4 repeated on its layout: setup +0.307 ns (func,
slow) and +0.502 ns (shift, slow) against 1.1's +0.423 and +0.505; hold
+0.115 ns (fast); standard-cell area 669,307 um2 against the goal of 669,940;
``cells_added`` 174, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 321. The repair rounds found nothing to
repair on the routed extraction (setup +0.307 ns, hold +0.104 ns by the
router's timer, no limit broken), so rounds 11 to 13 pass the functional
stage's layout on.

Trial 7's layout gave, by the project's checks: standard-cell power at the slow
corner 31.785 mW full load (+0.20% against 1.1), 11.059 mW quarter load and
0.611 mW idle (+0.36%); clock gating 99.35%; utilization 55.99%; the ECO's
abstract equal to the standard grade's (release 1.2's) but for antenna
figures on three pins, and byte for byte equal to an abstract written from the
1.1 layout by the same view script, which this trial made beside it
(``make RELEASE_FINAL=build/redondela_tv/final VIEWS=build/redondela_tv/views_1.1``).
The three pins' antenna figures are those that release 1.2's recovery changed.

Not run in these trials: the release bars, and sign-off on trial 7's layout,
which record 32 ran.
