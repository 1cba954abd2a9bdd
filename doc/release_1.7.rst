==========================
REDONDELA-TV release 1.7
==========================

Release 1.7 of the REDONDELA-TV track vectorizer adds two sticky flags to STATUS,
``dropped`` (bit 2) and ``suppressed`` (bit 3), made in the metal layers alone on the
routed release-1.6 layout (*REDONDELA-TV interface*, Sticky status flags). No cell is
added, removed, moved or resized, fill included: the flags' logic is built from 25
spare cells of release 1.6's pool, and only Metal1 to Metal4 and Via1 to Via3 change.
The ports, pins, pin order, outline and LEF abstract are those of release 1.1, and ID
reads 0x52540003. The configuration is ``redondela_tv_flags`` (``make IMPL=flags``), its
layout ``build/redondela_tv_flags/eco_final``, and it replaces release 1.6 as the
standard grade's mainline.

**Release 1.7 is signed off.** Its configuration ended SIGNOFF PASS in the record of
commit 1bb27a6 from a clean checkout (``make IMPL=flags signoff-record``, run 40 in
*Runs*), which also signed off releases 1.1, 1.5 and 1.6 with their DEFs byte for byte
those of run 37, and every own check and report of it passed there: the targets against
release 1.6 (full-load power +0.07% and idle +1.31% at the slow corner, the ratios, the
clock gating with the two used flip-flops counted, the utilization and the chain
lengths), the scan shift, the reset, the floorplan and scan check, the abstract byte for
byte release 1.1's and the hand-off views. Its release bars passed (run 41), with 28 of
30 mutants caught by the design's own bench, and so did those of releases 1.1, 1.3, 1.4,
1.5 and 1.6; release 1.2's failed on its two listed goals as before. With the static IR
drop held to 0.5% per rail, record 42 signed release 1.7 off again at commit 1a59caf,
and its release bars passed again (run 45). ``make IMPL=flags
equivalence`` proved the record's layout equal to the patched RTL in both steps (run 41,
after a fix of the script at commit 2da34e2; at the record's commit it stopped before
either step, run 40).

The change
==========

The RTL, model, testbench and unit benches change by the patches of ``eco/flags`` on
top of release 1.5's, and the patched RTL is synthesized again by the released script
for equivalence. The patched RTL builds the two registers as the layout does:
``u_reg_file.dropped`` on the register file's gated clock, set from the event that
DROPS counts, and ``u_track_egress.suppressed`` on the ungated clock at the egress, set
from the egress's suppressed take. Each is cleared by a STATUS write with its bit at 1,
a set winning over a clear in the same cycle, and by the core reset; the APB reset keeps
both. No clock-gate enable grows (review R22). The specification gives the design
(*REDONDELA-TV specification*, Sticky status flags).

``doc/flags.png`` shows the change on the layout: the used spare cells and the new
wiring, which runs from the register file in the west strip along the west-east channel
to the egress.

.. image:: flags.png

Mapping
=======

``eco/flags/map.tcl`` reads release 1.6's groups list and wires each cell by name. The
distance is from the spare's centre to the nearest start cell that it connects.

.. list-table::
   :header-rows: 1
   :widths: 20 34 30 16

   * - Signal
     - Function
     - Spare instance (cell), group
     - Distance
   * - ``status_word``
     - NOR of the word decode's ``_00749_`` and ``addr[2]``
     - ``spare_full01_nor1_0`` (``nor2_1``), full 01
     - 46 µm
   * - ``is_status_n``
     - NAND of ``status_word`` and ``addr[3]`` (copy ``net9691``)
     - ``spare_full01_nand1_0`` (``nand2_1``), full 01
     - 82 µm
   * - ``perform_n``
     - inverse of release 1.5's ``perform``
     - ``spare_full03_inv2_0`` (``inv_2``), full 03
     - 154 µm
   * - ``status_access``
     - NOR of ``is_status_n`` and ``perform_n``
     - ``spare_full03_nor1_0`` (``nor2_1``), full 03
     - spares only
   * - ``read_status``
     - access and not write (``mux2`` as AND, select the inverted ``req_write``)
     - ``spare_full03_mux1_1`` (``mux2_1``), full 03
     - 193 µm
   * - ``write_status``
     - access and write (``mux2`` as AND)
     - ``spare_full03_mux1_0`` (``mux2_1``), full 03
     - 186 µm
   * - ``clear_dropped_n``
     - NAND of ``write_status`` and ``req_wdata[2]`` (copy ``net5163``)
     - ``spare_full03_nand1_0`` (``nand2_1``), full 03
     - 228 µm
   * - ``clear_suppressed_n``
     - NAND of ``write_status`` and ``req_wdata[3]``
     - ``spare_full03_nand2_0`` (``nand2_2``), full 03
     - 178 µm
   * - ``drop``
     - inverse of ``_00781_``, the inverted drop event
     - ``spare_full03_inv1_0`` (``inv_1``), full 03
     - 198 µm
   * - ``dropped_next``
     - ``drop`` or ``dropped`` and ``clear_dropped_n``
     - ``spare_full03_ao1_0`` (``a21o_1``), full 03
     - 42 µm
   * - ``dropped``
     - the flag, on leaf 14 of the register file's unit gate, chain 3
     - ``spare_full03_flop1_1`` (``sdfrbpq_1``), full 03
     - 11 µm
   * - ``read_data_2``
     - STATUS bit 2 into ``ack_rdata[2]``
     - ``spare_full03_mux1_2`` (``mux2_1``), full 03
     - 54 µm
   * - ``read_data_3``
     - STATUS bit 3 into ``ack_rdata[3]``
     - ``spare_full03_mux1_3`` (``mux2_1``), full 03
     - 103 µm
   * - clear east 1 to 4
     - repeaters of ``clear_suppressed_n``
     - ``spare_repeater05``, ``01``, ``02``, ``03`` ``_buf4_0`` (``buf_4``)
     - 300 µm apart
   * - ``short_valid_n``
     - NAND of ``eg_valid`` (copy ``net15951``) and the inverse of kept (``_00719_``)
     - ``spare_critical51_nand2_0`` (``nand2_2``), critical 51
     - 92 µm
   * - ``suppressed_take``
     - NOR of ``short_valid_n`` and ``held_valid``
     - ``spare_critical51_nor2_0`` (``nor2_2``), critical 51
     - 106 µm
   * - ``suppressed_next``
     - take or ``suppressed`` and the clear's inverse
     - ``spare_critical51_ao2_0`` (``a21o_2``), critical 51
     - 24 µm
   * - ``suppressed``
     - the flag, on the ungated ``clk`` leaf 15 at the egress, chain 2
     - ``spare_critical51_flop1_0`` (``sdfrbpq_1``), critical 51
     - 6 µm
   * - flag west 1 to 4
     - repeaters of ``suppressed``
     - ``spare_repeater03``, ``02``, ``01``, ``05`` ``_buf4_1`` (``buf_4``)
     - 300 µm apart

The ID's bit 0 comes from tying the input ``A`` of release 1.5's gate
``eco_minhits_id_bit_0``, which cleared that bit, to ``spare_full03_lo_5``, so the gate
passes the 1.1 read data on. Four start nets that run on Metal5 are tapped through a
copy on the lower layers: ``u_apb_bridge.addr_hold[3]`` through ``rebuffer9691``,
``req_write`` through its inverter ``_38442_``, ``req_wdata[2]`` through
``rebuffer5163`` and ``u_eigen_solver.eg_valid`` through ``hold17189``. The other two,
``req_wdata[3]`` and ``eco_minhits_net_read_data_2``, take a branch from a pin.

Masks
=====

Changed: Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3. Held as in release 1.6:
the base layers (every cell, fill included, in its place), Via4, Metal5, TopVia1,
TopMetal1 and TopMetal2. The sign-off's ``frozen`` check holds ``base_layers`` and the
four upper masks with no exception; its ``clock_tree`` item excepts the two used
flip-flops by name, since each became a sink.

Before and after
================

Both columns come from the layouts that run 40 built: release 1.6's as its own record
built it, and release 1.7's. Slacks are the worst of each class (``make report-paths``),
setup at the slow corner and hold at the fast one, and the sign-off's worst in each mode.

=========================================  ===================  ===================
Figure                                     Release 1.6          Release 1.7
=========================================  ===================  ===================
setup, sign-off (func, slow)               +0.333 ns            +0.222 ns
setup, held word at the egress             +0.333 ns            +0.316 ns
setup, APB to core (read data)             +1.230 ns            +0.514 ns
setup, moment accumulate                   +1.131 ns            +1.131 ns
setup, eigensolver loop                    +0.746 ns            +0.746 ns
setup, SRAM read                           +0.727 ns            +0.727 ns
setup, clock-gate enables                  +1.086 ns            +1.085 ns
setup, core to APB                         +5.150 ns            +5.126 ns
recovery, core reset (func, slow)          +3.958 ns            +3.931 ns
setup, shift (slow)                        +0.502 ns            +0.502 ns
hold, sign-off (fast)                      +0.118 ns            +0.118 ns
hold, bypass input                         +0.134 ns            +0.134 ns
removal, core reset (fast)                 +0.297 ns            +0.297 ns
hold, ``scan_en`` to other pins (shift)    +0.318 ns            +0.318 ns
full load, slow / typical / fast           31.802 / 38.865 /    31.825 / 38.891 /
                                           47.437 mW            47.467 mW
quarter load, slow                         11.068 mW (34.8%)    11.081 mW (34.8%)
idle, slow                                 0.613 mW (1.9%)      0.621 mW (2.0%)
placed cells (sign-off)                    47,963               47,963
standard-cell area (sign-off)              688,158 µm²          688,158 µm²
utilization (own check)                    56.95%               56.95%
wire length                                2,422,693 µm         2,429,046 µm
cells added, removed, resized, moved       1,156, 0, 0, 0       0, 0, 0, 0
nets rerouted                              899                  57
clock gating (function's flip-flops)       99.35% of 4,291      99.32% of 4,293
scan chains                                599 609 599 600      599 609 600 601
                                           599 600 600 85       599 600 600 85
=========================================  ===================  ===================

Release 1.6's frozen figures are against release 1.5, release 1.7's against release 1.6.
The held-word path lost 17 ps; near it the change adds a load to the inverse of the kept
term and a sink to clock leaf 15. The read-data path of STATUS bit 2 is the worst path now
(Known weaknesses). Of the 57 nets that the sign-off counts as rerouted (``make
IMPL=flags report-flags-nets``), 25 are new and 32 are start nets whose pins changed (two
clock leaves, the cut and extended signal nets and the spare groups' tie nets); no start
net was moved by the router alone, and none was removed.

The change's own paths (``make IMPL=flags report-flags-paths``):

======================  ============  ============  =============================================
Group                   Setup, slow   Hold, fast    Worst setup path
======================  ============  ============  =============================================
into ``dropped``        +3.167 ns     +0.283 ns     ``addr_hold[9]`` to the flag's data pin
into ``suppressed``     +1.720 ns     +0.326 ns     ``addr_hold[9]`` through the clear crossing
flag crossing west      +3.924 ns     +0.801 ns     the flag to ``ack_rdata[3]``
STATUS read data        +0.514 ns     +0.330 ns     ``addr_hold[9]`` to ``ack_rdata[2]``
scan into the flags     +6.061 ns     +0.143 ns     chain neighbour to the flag's scan input
scan out of the flags   +5.430 ns     +0.154 ns     the flag to its neighbour's scan input
egress taps             +1.223 ns     +0.226 ns     through the inverse of kept and the copies
======================  ============  ============  =============================================

In ``shift`` at 20 ns every group keeps more than 12 ns of setup.

What the pool has left
======================

The change used 25 of the pool's 828 cells (ties apart): 2 flip-flops, 4 ``mux2_1``,
2 ``nand2_1``, 2 ``nand2_2``, 2 ``nor2_1``, 1 ``nor2_2``, 1 ``a21o_1``, 1 ``a21o_2``,
1 ``inv_1``, 1 ``inv_2`` and 8 ``buf_4``. Of the groups, full 03 gave ten gates and one
flip-flop, full 01 two gates, critical 51 four cells with its flip-flop, and repeater
groups 05, 01, 02 and 03 both ``buf_4`` each, so the west-east channel has its
``buf_8`` left. 803 cells remain, 109 of them flip-flops, and the spare report's reach figures are
release 1.6's, since the groups keep their places. The groups list of the 1.7 layout,
``build/redondela_tv_flags/views/redondela_tv_flags_groups.txt`` (``make IMPL=flags
report-flags-spares``), marks the used cells ``used`` and counts the ties' free loads
again.

The procedure of release 1.6
============================

*REDONDELA-TV release 1.6*, Using the pool in a metal-only change, held in its steps:
the mapping by name onto spares of the same or a richer function, the flip-flops cut
from their ties and joined to leaves with room, the chains stitched by taking a
neighbour's scan path (no delay cell was needed: the scan paths into and out of the flags
hold by +0.143 and +0.154 ns at the fast corner), and equivalence with the used flip-flops as
renamed registers. It had to change in four places:

* A start net that runs on Metal5 cannot take a branch through the router, which routes
  such a net anew when its top layer is Metal4 and lays new wire on the upper masks when
  it is not. Such a net is tapped through a buffered or inverted copy on the lower
  layers, or held whole and extended by a branch net from its nearest pin.
* A spare pin under a held wire may be out of the router's reach; the mapping then takes
  another cell of the group (run 39, trials 5 to 7).
* A tie wire can run over a used input on its way to the group's other cells, so a cut
  keeps only what stays joined to the driver and joins again any pin that lost its
  access.
* Equivalence names the used flip-flops after the RTL registers (``EQ_RENAME``), since
  spare names stay.

Views and rebuilding
====================

The hand-off views are built into ``build/redondela_tv_flags/views`` by ``make IMPL=flags
views``; ``make IMPL=flags check-views`` holds them against the block, and ``make
IMPL=flags check-flags-abstract`` holds the abstract and pin order byte for byte to
release 1.1's.

To rebuild release 1.7, check out its commit with an empty ``build/`` and run ``make
IMPL=flags signoff``; it builds the 1.1, 1.5 and 1.6 layouts on the way, and ``make
IMPL=flags signoff-record`` signs off and records all four. ``make IMPL=flags
equivalence`` proves the layout's netlist equal to the patched RTL.

Known weaknesses
================

* STATUS bit 2's read leaves the register file's read mux for the multiplexer in full
  group 03, about 300 µm away, and comes back: it is the worst path, and setup at the
  slow corner reads +0.222 ns against release 1.6's +0.333 ns (the goal is 0.10 ns).
* ``eco_minhits_net_read_data_2`` keeps its Metal5 run as a dead end of about 150 µm
  beside the register file: the cut at ``ack_rdata[2]`` may not remove a held shape.
* The router moved six small pieces of four start nets to let a branch in (three of
  clock leaf 15 at the egress, one 22 µm Metal2 wire of the tie ``spare_full03_lo_5`` and
  two pin patches on Metal1); the splice report lists them.
* The flag ``suppressed`` reads ``eg_valid`` through ``hold17189``, the hold buffer of
  ``held_valid``'s scan input (review F4).
* The scratch routing session ends with one report of its own, a minimum area on the
  held ``req_wdata[3]``'s access at the tap, which the splice restores; the sign-off's
  DRC judges the spliced layout.
* Release 1.6's weaknesses stand, but that the flags now sit in chains: the table strip
  holds no group, the tree nets that gained a spare pin, and the router's crosstalk
  estimate on six reset nets.
