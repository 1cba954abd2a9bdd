Sticky flags: stage trials on the 1.6 layout
============================================

Every trial below ran in the working folder on the release-1.6 layout of
record 37 (commit 2e402d7), which the working folder holds byte for byte in
its DEF and database, with the stage scripts of commit 1987f61 or the
uncommitted states before them. A trial is one pass of the mapping, the
cuts, the scratch routing session and, for the later ones, the splice: under
a minute for all but the routing, which took 10 s to 4 min. The verdict of a
trial is the router's count of violations left in the scratch session
(its ``12_scratch_drc.rpt``) and, from trial 4 on, a comparison of every
routed start net's wiring with its wiring before. Logs are kept outside the
repository.

Trial 1: branches to a pin of every start net
---------------------------------------------

Every start net was held as special wiring. Each start net that gained a pin
got a branch net from its new pins to its nearest pin (the tap), and the start
net's Metal1 and Via1 shapes on the tap were left out of the hold. A cut removed
a dropped pin's Metal1 and Via1 shapes and the wire that led only to it.

::

    [WARNING DRT-9910] 37 violations are left after 6 rounds; this layout does not close.
    Violations left: 16 Short on Metal2, 11 Metal Spacing on Metal1, 4 Min Area on Metal2, ...
      7 at ( 81.50 163.95 ) - ( 87.50 172.34 ): pins or wires hemmed in by obstructions or supply wires

About a third were the start net's own Metal2 pad at the tap against its
branch, which is one net once spliced. The rest were real: new pins of spare
cells hemmed in by held tie wiring that ran on Metal2 right over them (the
repeater groups' ``buf_4`` inputs), and branches entering a tap pin beside
the start net's own access. The scratch database could not be written either:
a held patch 5 nm wide is no legal special wire (ODB-0465).

Fix: a cut also removes the start net's Metal2 and Via2 shapes over the pin,
and the held shapes are dropped before the scratch DEF is written, which then
carries only the routed nets.

Trials 2 and 3: taps owned by the branch, taps on wires
-------------------------------------------------------

Trial 2 gave the start net's Metal1 and Metal2 shapes around the tap to the
branch as fixed wiring of its own: 65 violations, most of them between the two
owners where the shapes met. Trial 3 tapped a 0.8 um window of the start net's
nearest straight Metal3 or Metal4 wire, stood in by a pin of the branch, with
the held wire split round it and the gaps blocked: 118 violations after 46
rounds, shorts and minimum-area and off-grid reports on the split pieces and
blockages, and no access to a window on Metal2 (DRT-0073).

Trials 4 to 7: start nets routed with their wiring loaded
---------------------------------------------------------

A start net that gains a pin was left open to the router with its wiring
loaded, so that the router adds only the branch; every other net stayed held.
Trial 4 left 9 violations, and the comparison showed the old wiring kept. The
cut was also found to be wrong in one place: a repeater group's tie wiring
ran over the used ``buf_4`` input to the group's ``buf_8`` inputs, so removing
the shapes over the pin cut the ``buf_8`` off its tie. The cut now keeps what
stays joined to the driver, removes the rest, and hands every pin that lost
its only access to the router again (``rejoin`` in the cut report); a tie left
without loads keeps no wire.

With that, trial 5 left 7 violations, all at four spare pins hemmed in by held
nets: ``spare_full01_ao2_0/A1`` and ``/B1`` under ``u_reg_file.hits[31]`` and
``spare_full01_hi_0``, the output of ``spare_full01_ao1_0`` under
``u_reg_file.cfg_origin[52]``, and the data pin of ``spare_full03_flop1_0``
under ``u_time_walk.entry_toa[11]``. Trial 6 moved the access AND into group
03 and the flag dropped to ``spare_full03_flop1_1``: 6 left, now at the
``a21o_2`` of group 03. Trial 7 built the STATUS decode from a ``nand2`` in
group 01 and an inverter and a ``nor2`` in group 03, and closed with 0
violations.

Trials 8 to 10: the upper masks
-------------------------------

Trial 7's router had Metal5 and TopMetal1 open, since a start net with wire
above the top routing layer is routed anew. The comparison showed new wiring
on Via4, Metal5, TopVia1 and TopMetal1 in 19 nets (``_00781_`` went up to
TopMetal1), which the held masks forbid. Three ways to keep that router off
the upper masks failed:

================================================  ================================================
Trial                                             Result
================================================  ================================================
8: the start nets' own wiring as fixed wiring of  every start net routed anew, no old shape kept,
the same net, top layer Metal4                    96 to 113 violations
9: Via4 blocked but at the routed nets' vias      the start nets with Via4 routed anew, 69,973
                                                  reports of cut spacing against the supply vias
10: the change's nets routed first                Metal5 and Via4 still in the new wiring
================================================  ================================================

Trial 11: copies below Metal5, two branches
-------------------------------------------

Of the start nets that gain a pin, six run on Metal5. Four have a buffered or
inverted copy on the lower layers, which the mapping takes instead:
``u_apb_bridge.addr_hold[3]`` through ``rebuffer9691``, ``req_write``
through its inverter ``_38442_`` (the read and write strobes' multiplexers
take their inputs the other way round), ``req_wdata[2]`` through
``rebuffer5163`` and ``u_eigen_solver.eg_valid`` through the hold buffer
``hold17189``, which feeds only a scan input. The other two, ``req_wdata[3]``
and ``eco_minhits_net_read_data_2``, are held whole and extended by a branch
from their nearest pin as in trial 1, and the router's top layer is Metal4.
No new shape then reaches Metal5: 3 violations, one of them at the
``req_wdata[3]`` tap (``_39164_/B1`` beside ``u_reg_file.cfg_origin[35]``).

Trial 12: the tap with room
---------------------------

The tap is now the pin, of the three nearest the new pins, with the fewest
shapes of other nets on Metal1 and Metal2 within 0.3 um, which took the
``req_wdata[3]`` flip-flop's own output; the read strobe's multiplexer moved
so that its tied input is not beside ``status_access``. One report is left,
and it is no fault of the layout:

::

    [WARNING DRT-9910] 1 violations are left after 3 rounds; this layout does not close.
    Min Area       net:u_apb_bridge.req_wdata\[3\]   (59.3750, 265.7550) - (59.6650, 265.9650) on Layer Metal1

It is what remains of the held start net's own Metal1 access at the tap,
which the scratch session leaves out of the hold; the splice puts the whole
access back. The splice found every pin of the 57 changed nets joined to its
driver, and kept every old shape of the start nets but four small moves that
the router made to let a branch in, which the splice report lists:

::

    moved clknet_leaf_15_clk: NEW Metal3 ( 1557120 345660 ) ( 1560000 * )
    moved clknet_leaf_15_clk: NEW Metal2 ( 1557120 345660 ) ( * 349030 )
    moved clknet_leaf_15_clk: NEW Metal2 ( 1557120 345660 ) Via2_YX
    moved eco_minhits_net_perform: NEW Metal1 ( 118080 308700 ) ( 118145 * )
    moved spare_full03_lo_5: + ROUTED Metal2 ( 73920 441420 ) ( * 463260 )
    moved u_apb_bridge.addr_hold\[2\]: NEW Metal1 ( 42720 179340 ) ( 42760 * )

The layout read back with no antenna violation, and the make flow
(``make IMPL=flags final``) rebuilt it byte for byte in its DEF.

Checks on the first layout
--------------------------

Before any closure work, equivalence ran on this layout's netlist against
the patched RTL synthesized again: the project's equivalence script gave
EQUIVALENT in both steps (the layout step with the two used spare flip-flops
named after ``u_reg_file.dropped`` and ``u_track_egress.suppressed``), and
the sign-off's ``frozen`` check passed with every held layer unchanged.

Correction (run 40): this record first said that ``make IMPL=flags
equivalence`` made these two steps. They came from the script called with the
register list by its absolute path; through make, which gives a relative
path, the script stopped before either step, since it read the list after
changing folder. Run 40 met it on a clean build, commit 2da34e2 fixes it, and
run 41 gives make's result on the record's layout.

::

    PASS  frozen       12 of 12 items passed, 51 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 57

Sign-off trials and trial 13
----------------------------

A sign-off of that layout with every check but those that run the bench
(``--only`` all others) passed ``frozen``, ``equiv``, ``rtl``, ``lvs``,
``routing``, ``antenna``, ``slack`` and the rest, and met the area goal
exactly (688,158.3744 um2), but setup at the slow corner fell from release
1.6's +0.333 ns to +0.172 ns, on the egress's most critical path:

::

    u_reg_file.cfg_min_hits[2]$_DFFE_PP0P_  ->  u_track_egress.held_word[113]$_DFFE_PP_   +0.172 ns (1.6: +0.333)
        eco_minhits_below_8_0/X (sg13g2_a21o_1)   fanout 2, 0.326 ns

The suppressed take tapped the MINHITS comparison's output, a drive-1 gate on
that path, with a 70 um branch. Trial 13 takes the inverse of the kept term
instead (``_00719_``, the output of an ``inv_2`` whose one load leads to the
egress clock gate with +2.99 ns), which gives the same term. The stage's
result is otherwise alike (one report left, the same six moves). A second
sign-off trial (``--only slack,frozen,equiv,goals``) read:

::

    PASS  slack        42 of 42 items passed, 53 s
    setup_slack_func_slow_1p08V_125C_ns 0.222045, setup_slack_shift_slow_1p08V_125C_ns 0.501535, hold_slack_ns 0.118001
    0.2220 u_eigen_solver.eg_valid$_DFFE_PP0P_  ->  u_reg_file.ack_rdata[2]$_DFFE_PP_
    0.3162 u_reg_file.cfg_min_hits[2]$_DFFE_PP0P_  ->  u_track_egress.held_word[113]$_DFFE_PP_

The held-word path is back within 17 ps of release 1.6's. The worst path is
now STATUS bit 2's read, which leaves the register file's read mux for the
multiplexer in full group 03, 300 um away, and comes back to ``ack_rdata[2]``;
no group stands nearer the read mux, and the path keeps 0.12 ns over the
goal. The ``goals`` check there reported only the figures that a run of
``slack`` alone does not measure.

Not run in these trials: the bench, coverage and mutants (the bench patch was
still being written), and the power checks, which run the bench's workload.
