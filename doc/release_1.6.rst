==========================
REDONDELA-TV release 1.6
==========================

Release 1.6 of the REDONDELA-TV track vectorizer adds a pool of spare cells to the routed
release-1.5 layout, so that a later functional change of the standard grade can be made
in the metal layers alone. Every release-1.5 cell keeps its place and connections, the
clock tree keeps its cells and sinks, and the ports, pins, pin order, outline and LEF
abstract are those of release 1.1. With ``min_hits`` at 0 the block behaves as release
1.1 but for the ID register, which reads 0x52540002. The configuration is
``redondela_tv_spare`` (``make IMPL=spare``), its layout
``build/redondela_tv_spare/eco_final``, and it is the one standard-grade mainline from
this release on.

**Release 1.6 is signed off.** Its configuration ended SIGNOFF PASS in the closing
record of commit 2e402d7 from a clean checkout (run 37 in *Runs*), and every own check
and report of it passed there: the power targets against release 1.5, the pool's size
and reach, the chains at release 1.5's lengths, the reset, the floorplan and scan check,
the abstract byte for byte release 1.1's and the hand-off views. The same record
rebuilt the 1.1 to 1.5 layouts byte for byte in their DEF. The release bars of run 37's
layouts (``make release`` in its clone, run 38) passed on the spare layout with the same
figures (SIGNOFF PASS, 31 checks; setup +0.333 ns, hold +0.118 ns; lines 98.8%, branches
98.259%, mutants 26 of 30 and 18 of 20 in control logic), and on 1.1, 1.3, 1.4 and 1.5;
release 1.2 ended SIGNOFF FAIL on its two listed goals alone.

The pool
========

The pool is designed in the specification (Floorplan, Spare cells) from what release
1.5's change took. In short, 83 groups stand on the layout:

=================================  ======  =====  ========  ==========================
Kind                               Groups  Cells  Area µm²  Where
=================================  ======  =====  ========  ==========================
critical (drive 2, one flip-flop)  59      708    11,133    moment unit, eigensolver
full (four flip-flops)             9       252    4,654     west strip, two a row
channel (two flip-flops)           8       112    2,003     channels A and B
repeater (``buf_4``, ``buf_8``)    7       35     584       west-east run, corridor
pool                               83      1,107  18,374    2.76% of 1.1's 666,607 µm²
tree buffers (``buf_2``)           49      49     450       reset and ``scan_en`` leaves
=================================  ======  =====  ========  ==========================

The 111 spare flip-flops have their clock pins tied low and their reset and scan-enable
pins on the core reset and ``scan_en`` trees. They are in no scan chain, and the
clock-gating figure counts them apart (99.35% of the function's 4,291 flip-flops behind a
gate, as in release 1.5). Every other spare input is on its group's tie cells, at most 8
pins a tie cell, so a full group has six tie-low and one tie-high cell rather than one of
each.

The stage
=========

``eco/spare/plan.py`` places the groups on the release-1.5 layout: it traces every logic
cell to its unit from the named registers, and picks places from a grid of half the reach
outside the memory column until every logic cell is served, reaching 5 µm less than the
bound for the spread of a legalized group and 25 µm less where the rows have little room.
``eco/spare/spare_cells.tcl`` then works on the routed release-1.5 database: it removes
the fill, creates each group's cells centred on its place with every start cell locked,
ties the inputs, joins the flip-flops to the trees, legalizes the new cells, repairs what
the new tree loads ask (three buffers, against crosstalk on new spare reset nets, which
take tree names), routes the touched nets incrementally, and fills again. A repair round
on a fresh extraction found nothing to mend. The trials that shaped the stage are run 36
in *Runs*.

Before and after
================

Both columns come from run 37: release 1.5's layout as its own record built it, and
release 1.6's. Slacks are the worst of each class (``make report-paths``), setup at the
slow corner and hold at the fast one, and the sign-off's worst in each mode.

=========================================  ===================  ===================
Figure                                     Release 1.5          Release 1.6
=========================================  ===================  ===================
setup, sign-off (func, slow)               +0.348 ns            +0.333 ns
setup, moment accumulate                   +1.132 ns            +1.131 ns
setup, eigensolver loop                    +0.746 ns            +0.746 ns
setup, SRAM read                           +0.721 ns            +0.727 ns
setup, clock-gate enables                  +1.090 ns            +1.086 ns
setup, core to APB                         +5.261 ns            +5.150 ns
recovery, core reset (func, slow)          +4.160 ns            +3.958 ns
setup, shift (slow)                        +0.502 ns            +0.502 ns
hold, sign-off (fast)                      +0.115 ns            +0.118 ns
hold, bypass input                         +0.134 ns            +0.134 ns
removal, core reset (fast)                 +0.297 ns            +0.297 ns
hold, ``scan_en`` to other pins (shift)    +0.288 ns            +0.318 ns
full load, slow / typical / fast           31.785 / 38.847 /    31.802 / 38.865 /
                                           47.417 mW            47.437 mW
quarter load, slow                         11.059 mW (34.8%)    11.068 mW (34.8%)
idle, slow                                 0.611 mW (1.9%)      0.613 mW (1.9%)
placed cells (sign-off)                    46,807               47,963
standard-cell area (sign-off)              669,334 µm²          688,158 µm²
utilization (own check)                    55.99%               56.95%
wire length                                2,395,784 µm         2,422,693 µm
cells added, removed, resized, moved       170, 0, 0, 0         1,156, 0, 0, 0
nets rerouted                              319                  899
clock gating (function's flip-flops)       99.35%               99.35%
=========================================  ===================  ===================

Release 1.5's frozen figures are against release 1.1, release 1.6's against release
1.5. Of the 899 nets that the sign-off counts as rerouted (``make IMPL=spare
report-spare-nets``), 328 are new (279 tie nets and 49 tree nets), 95 are start nets of
the reset and ``scan_en`` trees that gained a spare pin, and 476 are start nets that
only the router moved while it routed the new wires beside them: 438 signal nets, 20
clock nets and 18 tree nets. No start net lost a pin or was removed. The ``[frozen]``
table keeps ``netlist`` besides ports, pins, pin order, outline, placement and clock
tree; ``base_layers`` cannot hold, since the pool takes the place of fill cells, and
``logic`` is weaker than ``netlist``.

Reach and density
=================

Distances are Manhattan, from each logic cell's centre to the middle of the nearest
full, critical or channel group (``make IMPL=spare report-spares``, run 37):

=====================  ======  =======  ======  ======  ======  ===============
Cells                  Bound   Count    Median  p95     Max     Over the bound
=====================  ======  =======  ======  ======  ======  ===============
moment unit and        125     31,408   70.3    113.1   124.6   0
eigensolver
other logic            250     11,814   99.4    198.0   228.0   0
channel A              stated  217      102.4   215.0   223.8   0
channel B              stated  331      97.9    216.0   225.0   0
table strip            stated  144      62.2    106.5   125.6   0
=====================  ======  =======  ======  ======  ======  ===============

The channels are stated, not judged. The placed standard-cell area in a 100 × 100 µm box
around each group, spares included, is 7 to 70% (the busiest, in the west strip and the
eigensolver, 68 to 70%), and the pool adds at most 8 points to it. Repeater groups stand
at most 304 µm apart along the west-east channel and the bypass corridor.

Endpoints that a one-gate fix would not cover
=============================================

A one-gate fix from the nearest group sends a wire out to the group and back. The spare
report's endpoint list takes every endpoint with less than 1.0 ns of setup slack at the
slow corner and the distance *d* from it to the nearest logic group, and compares its
slack with the cost 0.10 ns + 0.0016 ns/µm × *d* (from the delays in the specification,
Floorplan, Spare cells). An endpoint whose slack is smaller goes to a base-layer revision
if a change must touch its logic.

Of the 250 endpoints under 1.0 ns (249 in ``func``, 1 in ``shift``), one is short:
frame buffer 0's access enable ``u_frame_store.u_frame_ram0.u_macro/A_MEN`` (+0.472 ns,
233 µm from ``spare_channel02``, cost 0.472 ns). A change of the frame buffers' access
control therefore goes to a base-layer revision. The least margin in each unit:

==================  =========  =====  ============  ==================================================
Unit                Endpoints  Short  Least margin  Endpoint (slack, distance, cost)
==================  =========  =====  ============  ==================================================
``u_frame_store``   196        1      -0.000 ns     frame buffer 0 ``A_MEN`` (+0.472, 233 µm, 0.472)
``u_track_egress``  17         0      +0.143 ns     ``held_word[113]`` (+0.333, 56 µm, 0.190)
``u_apb_bridge``    1          0      +0.249 ns     ``scan_out[7]`` (+0.502, 96 µm, 0.253)
``u_moment_unit``   21         0      +0.253 ns     ``product_xz[32]`` (+0.512, 99 µm, 0.259)
``u_reg_file``      9          0      +0.372 ns     ``ack_rdata[11]`` (+0.722, 156 µm, 0.350)
``u_eigen_solver``  6          0      +0.554 ns     lane 0 ``op_positive`` (+0.746, 58 µm, 0.192)
==================  =========  =====  ============  ==================================================

The cost model is an estimate from the specification's delays, not a timed fix; the full
list is ``build/redondela_tv_spare/timing/spare_endpoints.txt`` (``make IMPL=spare
report-spare-endpoints``).

Using the pool in a metal-only change
=====================================

A later functional change on this layout keeps ``base_layers`` in its ``[frozen]`` table,
with no exception, and is made as follows:

1. Synthesize the changed RTL and find the changed registers' fan-in cones, as release
   1.5 did. Map each new gate onto a spare of the same or a richer function in the
   nearest group (``build/redondela_tv_spare/views/redondela_tv_spare_groups.txt`` gives
   every group's place, cells and names, and how many loads each tie net has free). A
   ``mux2`` or ``a21o`` with an input tied can stand for an AND or OR.
2. For a new register, take a spare flip-flop: cut its clock pin from the tie net and join
   it to a gated clock leaf with room near it, cut its data and scan-data pins from their
   ties, and stitch it into a chain by rewiring a neighbour's scan path; its reset and
   scan enable are on the trees already.
3. Cut every used spare input from its tie net and connect it. Leave no spare input
   floating: the logic and equivalence checks name no spare, so a floating input is
   found there.
4. Route only the changed nets, holding the others, and sign off with equivalence
   matching the used flip-flops as renamed registers.

What the pool cannot do:

* More flip-flops in one place than the groups there hold: four in a full group, one in
  a critical group, two in a channel group. A change that needs more needs a base-layer
  revision or registers spread over several groups.
* A buffer on a full net: every buffer and delay cell of the pool drives only what the
  change connects to it, and a net whose driver is at its fanout limit cannot take
  another load.
* A fix on one of the endpoints listed above, where the wire out to the group and back
  costs more than the path's slack.
* Logic in the table strip, which holds no group (its rows lack room); its cells are
  served from the logic groups below it.

Views and rebuilding
====================

The hand-off views are built into ``build/redondela_tv_spare/views`` by ``make
IMPL=spare views``, with the list of groups beside them. ``make IMPL=spare check-views``
holds them against the block, and ``make IMPL=spare check-spare-abstract`` holds the
abstract and pin order byte for byte to those written from the 1.1 layout by the same
view script.

To rebuild release 1.6, check out commit 2e402d7 with an empty ``build/`` and run ``make
IMPL=spare signoff``; it builds the 1.1 and 1.5 layouts on the way. From a clean clone of
commit c093dea, whose build scripts are those of 2e402d7, ``make IMPL=spare final`` took
5.4 minutes to the 1.6 layout, whose DEF was byte for byte run 36's. ``make IMPL=spare
equivalence`` proves the layout's netlist equal to the patched RTL.

Known weaknesses
================

* The router's repair reports crosstalk on six reset nets by its placement estimate (the
  worst may move by 0.79 of the supply), against one on the release-1.5 layout. No limit
  asks for it, and the sign-off's electrical check passes (run 36).
* 41 branch nets of the reset and ``scan_en`` trees gained a spare flip-flop's pin, since
  the flip-flops join any tree net with room near them.
* Five cells of the west strip's full groups were legalized more than 12 rows from their
  group's place (63.5 µm at most), where the rows are full; the groups' reach is measured
  from the middle of their cells.
* The table strip holds no group.
* The chain and floorplan checks count spare flip-flops apart by their name prefix.
  ``make IMPL=spare check-spare-chain-fails`` stitches one into chain 0 of a copy and sees
  the floorplan and scan check fail; the scan shift has no such case.
* At the release bars the mutant draw, taken from release 1.5's patched RTL, caught 26 of
  30, exactly the bar of 85%, as release 1.5's did (runs 33 and 38). Of the four
  survivors, the eigensolver's ``direction_b[0]`` at step 28 and ``eg_ux`` at step 31 are
  caught by the extra bench, which a release does not count; ``u_apb_bridge.busy`` stuck
  at 0 and ``u_hit_ingress.frame_open`` never reset are two of the three survivors without
  a test that every release lists (*REDONDELA-TV releases*, Open in every release).
