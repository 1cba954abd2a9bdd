==========================
REDONDELA-TV release 1.5
==========================

Release 1.5 of the REDONDELA-TV track vectorizer adds a minimum frame size to the
standard grade. A new register MINHITS holds ``min_hits``, and a frame with fewer hits
leaves no track, so that noise frames of one to a few hits no longer take the
serializer's bandwidth. The change is made as a functional ECO on the routed release-1.1
layout: every cell of that layout keeps its place, the clock tree keeps its cells and
sinks, and the ports, pins, pin order, outline and LEF abstract are those of release 1.1.
The configuration is ``redondela_tv_minhits`` (``make IMPL=minhits``), and its layout is
``build/redondela_tv_minhits/eco_final``.

**Release 1.5 is signed off.** Its configuration ended SIGNOFF PASS in the release record
from a clean checkout (run 32 in *Runs*), every own check and report passed there,
including the power targets against release 1.1 (full load +0.20%, idle +0.36% at the
slow corner), and its release bars ended SIGNOFF PASS, 31 checks (run 33). On the same record the
release bars of 1.1, 1.3 and 1.4 passed, and those of 1.2 failed on its listed goals
(runs 33 and 35). Release 1.1 stays the recommended layout for a chip that does not need
MINHITS.

Release 1.5 is built from commit 765f47d.

The change
==========

MINHITS stands at 0x024, bits 8:0, under the access rule of DRIFT, and the ID register
reads 0x52540002 (*REDONDELA-TV interface*, Minimum frame size). The egress compares the
``hits`` field of each result with ``min_hits`` at its input and masks ``eg_valid`` for a
short frame, so the output register, the skid entry and the egress clock gate see only
kept results, while ``eg_ready`` is unchanged and a suppressed result is taken at once.
Frames still pass through the buffers, the moment unit and the eigensolver, so order,
latency and rate of the frames that leave are those of release 1.1. With ``min_hits`` at
0 or 1 the block behaves as release 1.1.

The RTL, the model, the case generator and the testbench change only as patches in
``eco/minhits``, which make applies to copies in ``build/redondela_tv_minhits/src``.
``rtl/``, the locked testbench and its cases, and the scripts of releases 1.1 to 1.4 are
as released, and ``make`` still rebuilds those layouts exactly (run 32).

The ECO
=======

``eco/minhits/functional_eco.tcl`` reads the 1.1 database and its extraction, finds every
object it needs by query from the registers' names, and adds:

* the address decode of words 0x009 and 0x000 from the APB bridge's address registers,
  and the register file's access terms from its own registers (``configurable`` is the
  register file's own net, found as the AND of the inverted enable);
* the nine ``cfg_min_hits`` flip-flops with their load multiplexers, each on a leaf of the
  register file's gated tree, of the core reset tree and of the scan-enable tree, and in
  ``clk`` chain 1 between ``cfg_drift[15]`` and ``cfg_drift[2]``;
* a correction in front of ``ack_rdata[8:0]`` and ``ack_err`` for the MINHITS read and
  write and the new ID;
* the comparison of ``eg_hits`` with ``min_hits`` and the mask of ``eg_valid`` at the
  egress input. The loads of ``eg_valid`` that reach only the egress take the masked net;
  cells that the eigensolver's handshake shares keep the egress loads on the masked net
  and are copied for the eigensolver, and scan-data inputs keep the unmasked value.

The leaves of the register file's gated tree near the DRIFT register had room for three
sinks under the fanout limit of 8, so one leaf buffer like its neighbours takes the other
six (design review, E1). The new cells are legalized around the locked start cells, the
crossing of about 1.3 mm from the register file to the egress is buffered every 350 um,
setup and hold are repaired on the new nets alone, and only the touched nets are routed.
Three repair rounds, each on a fresh extraction, found nothing more to mend.

Added cells
===========

By function, as the ECO's list gives them (run 32):

============================================  =====  =========  ========================================
Function                                      Cells  Area um2   Cells by kind
============================================  =====  =========  ========================================
MINHITS flip-flops and load multiplexers      18     743.9      9 mux2_1, 5 sdfrbpq_2, 4 sdfrbpq_1
address decode (0x024, 0x000)                 5      56.2       2 nor4_1, 1 and4_1, 1 nor2_1, 1 and3_1
access terms, write enable, error correction  9      88.9       2 nor2b_1, 2 and2_1, 1 nand2_1, 1 nor3_1,
                                                                1 and4_1, 1 nand2b_1, 1 and3_1
read data and ID correction                   11     132.5      9 a21o_1, 1 nor2b_1, 1 or2_1
leaf buffer of the gated tree                 1      9.1        1 buf_2
comparison of hits with min_hits              31     362.9      9 nor2b_1, 9 xnor2_1, 8 a21o_1, 3 and2_1,
                                                                2 and2_2
mask of eg_valid                              1      12.7       1 nor2b_2
copies for the eigensolver                    12     78.0       6 inv_1, 5 buf_1, 1 nor2b_1
repeaters on the new and touched nets         79     1,221.1    28 buf_8, 25 buf_4, 21 buf_1, 5 buf_2
hold buffers                                  3      21.8       3 buf_1
total                                         170    2,727.0
============================================  =====  =========  ========================================

The frozen check of sign-off counts 170 cells added, none removed, resized or moved, and
319 nets routed again. The clock tree changes by the leaf
buffer and the nine sinks, which the frozen table excepts by name.

Before and after
================

Release 1.1 figures are from run 29, release 1.5 figures from run 32. Slacks are
sign-off's; power is the project's power check with ``min_hits`` at 0 and the activity
simulated on each release's own netlist, from the same bench runs and windows.

===========================================  ==================  ==================
Figure                                       Release 1.1         Release 1.5
===========================================  ==================  ==================
setup, func: slow, typical, fast             +0.423, +2.116,     +0.348, +2.115,
                                             +2.652 ns           +2.653 ns
setup, shift: slow, typical, fast            +0.505, +1.800,     +0.502, +1.798,
                                             +2.529 ns           +2.528 ns
hold, func: slow, typical, fast              +0.352, +0.199,     +0.354, +0.199,
                                             +0.115 ns           +0.115 ns
hold, shift: slow, typical, fast             +0.342, +0.199,     +0.342, +0.199,
                                             +0.115 ns           +0.115 ns
power, slow: full, quarter, idle             31.722, 11.041,     31.785, 11.059,
                                             0.609 mW            0.611 mW
power, typical: full, quarter, idle          38.772, 13.467,     38.847, 13.488,
                                             0.702 mW            0.704 mW
power, fast: full, quarter, idle             47.325, 16.417,     47.417, 16.443,
                                             0.849 mW            0.851 mW
sign-off's power, typical, workload          36.91 mW            36.98 mW
standard-cell area                           666,607 µm²         669,334 µm²
                                                                 (+0.41%)
synthesized, placed standard cells           40,710, 46,637      40,792, 46,807
utilization                                  55.85%              55.99%
flip-flops, behind clock gates               4,282, 99.35%       4,291, 99.35%
flip-flop skew of clk, slow                  0.854 ns            0.853 ns
clock-pin slew, typical                      121 ps              121 ps
wire length, vias                            2,368,418 µm,       2,395,784 µm,
                                             337,686             339,736
static IR drop                               0.056%              0.056%
DRC, LVS, antenna, routing                   clean               clean
===========================================  ==================  ==================

New paths
=========

The ECO's paths by group, from ``make IMPL=minhits report-minhits-paths`` on the
run-32 layout (setup at the slow corner, hold at the fast one, ``func``; ``shift`` leaves
every group at least 13 ns of setup and the same hold):

======================  =========  =========  ==============================================
Group                   Setup      Hold       Worst setup path
======================  =========  =========  ==============================================
into MINHITS            +3.969 ns  +0.292 ns  ``addr_hold[4]`` to ``cfg_min_hits[5]``
read data and error     +1.306 ns  +0.408 ns  ``addr_hold[3]`` to ``ack_rdata[8]``
MINHITS to the egress   +0.348 ns  +0.882 ns  ``cfg_min_hits[4]`` to ``held_word[113]``
result to the egress    +0.563 ns  +0.372 ns  ``eg_hits[7]`` to ``held_word[113]``
======================  =========  =========  ==============================================

The crossing from MINHITS to the egress's word registers through the comparison and the
``take`` tree is the layout's worst setup path. The path from the eigensolver's result
registers to the same word registers had +2.346 ns in release 1.1 (from ``eg_valid``); the
comparison, placed at the egress input 0.6 to 1.2 mm from the ``eg_hits`` registers,
takes 1.78 ns of that slack.

Throughput with frames suppressed
=================================

The workload keeps ``min_hits`` at 0 and gives 1,000 hits per 1,000 cycles, as release
1.1. The run ``minhits_throughput`` (40 frames, a threshold that suppresses 25% of them)
gives 1,000 hits per 1,000 cycles and ``suppressed_pct`` 25.0, with the latency assertion
live on every kept frame (``make IMPL=minhits check-minhits-extra``, run 32).

The same ECO on the other layouts
=================================

Neither was built. The 150 MHz grade (release 1.3) has a period 0.603 ns shorter. The two
new paths into the egress's word registers (+0.348 and +0.563 ns at 7.27 ns) would end
at about -0.26 and -0.04 ns there, besides the grade's own +0.080 ns, so the ECO would need
the comparison registered beside the eigensolver's result registers (a ``short`` flag
loaded with the result, which changes the eigensolver's unit and its equivalence) and
``min_hits`` brought to it by a register stage in the egress region. The register file's
paths keep more than 0.7 ns at 6.667 ns.

On ``redondela_tv_lp`` (release 1.4) the unit gates stand on the trunk and the capture
registers are balanced with the ECO's plan: the new flip-flops would join the register
file's gated tree from its trunk gate, which has leaves of its own, and the nine sinks and
the crossing's repeaters would be judged against its tighter skew (0.224 ns). Its open
idle-power target would not move, since the nine flip-flops sit behind a gate that is
closed at idle.

Spare cells for a later metal-only change
=========================================

A later change of this kind as a metal-only ECO would need spare cells placed before the
base layers are frozen. The cells that this change took give the base of such a plan:

====================================  ==============================  ==============================
Function in release 1.5               Cells                           Spare group per region
====================================  ==============================  ==============================
register bits with a load enable      9 scan flip-flops, 9 mux2       4 sdfrbpq_1, 4 mux2_1
decode, access and read correction    16 AND- and NOR-type gates,     8 a21o_1, 8 nor2b_1,
                                      9 a21o                          4 and4_1, 4 nor4_1
comparison of two words               9 nor2b, 9 xnor2, 8 a21o,       8 xnor2_1 (egress and
                                      5 and2                          datapath regions)
long wires                            79 repeaters, buf_1 to buf_8    4 buf_4, 4 buf_8 along
                                                                      the crossing
====================================  ==============================  ==============================

In metal alone this change would have needed, near the register file, 9 spare flip-flops
with their multiplexers and about 25 gates, near the egress about 45 gates (the
comparison, the mask and the copies for the eigensolver), and repeaters along the
crossing. A group as in the table (48 cells, about 860 um2) covers a change of about half
this size in one region, so two groups beside the register file, two beside the egress and
four groups of 8 repeaters along the crossing, about 4,000 um2 or 0.6% of the
standard-cell area, would have held it. The plan is a base for a later release and is not built.

Without spares in place, release 1.5 could not have been made in metal alone: it needs
nine flip-flops and about 80 gates, and the crossing needs repeaters along a 1.3 mm path.

Views and rebuilding
====================

The hand-off views are built into ``build/redondela_tv_minhits/views`` by ``make
IMPL=minhits views``. ``make IMPL=minhits check-views`` passed on them; its abstract
equals the standard grade's (release 1.2's) but for antenna figures on three pins, which
release 1.2's recovery changed, and is byte for byte release 1.1's abstract (run 31).
``make IMPL=minhits equivalence`` proves the ECO netlist against the patched RTL.

To rebuild release 1.5, check out commit 765f47d with an empty ``build/`` and run
``make signoff``, then ``make release``; ``make IMPL=minhits signoff`` builds the 1.1
layout on the way and signs off the ECO alone.

Known weaknesses
================

These are new in this release:

* The leaves of the register file's gated tree near the DRIFT register had room for
  three sinks, so the ECO adds one leaf buffer for six of the nine flip-flops; the clock
  tree is 1.1's but for that buffer and the nine sinks, which the frozen table excepts by
  name (design review, E1).
* The patched RTL synthesized by the release's flat script does not give 1.1's cells in
  the units that the patch leaves alone; a change of the ID constant alone moves several
  hundred cells (record 31). The cause is the flat build, which optimises the whole block
  as one: the script repeats 1.1's netlist byte for byte, and holding every operator as
  1.1's run built it changes nothing (record 34). Units kept apart with 1.1's border
  times held come out as 1.1's units build in all eight untouched units, but 1.1's
  layout comes from the flat netlist, and the units form misses the clock by 0.48 ns by
  synthesis's estimate on the DRIFT register's path into the time-walk product. The
  cause is not mended: that needs a new standard-grade layout built from units, with a
  register at that border. Equivalence does not need the same cells and passes (design
  review, E4).
* The crossing from the register file to the egress is the ECO layout's worst path at the
  slow corner (+0.348 ns, against release 1.1's worst of +0.423 ns elsewhere). It carries a static value but is timed as an ordinary path.
* The bench's twelve runs hold six of the released runs and six new ones; the other seven
  run in the configuration's extra bench, which sign-off runs only inside its coverage
  and mutant checks and does not count at a release, so ``make IMPL=minhits
  check-minhits-extra`` runs and judges them (design review, E5).
* At the release bars, where the extra bench does not count, the mutant draw caught 26
  of 30, the bar itself; three of the survivors are caught by the released runs that
  moved to the extra bench (run 33).
* The patched unit benches of the register file and the egress (record 35) test the
  9-bit ``hits`` field only, so saturation at 511 is tested at the top level alone, and
  no MINHITS write is cut off by a reset there.
* The floorplan and scan check judges a copy of the routed layout without fill and signal
  wires, since it counts fill in the utilization and cannot read routed wires; sign-off's
  routing check judges the wires' layers.

These stay listed from earlier releases:

* The eigensolver's known accuracy cases (specification, Eigensolver accuracy).
* Three mutants of sign-off's draw survive in units that the patch leaves alone: the APB
  bridge's ``busy`` term of its clock-gate enable stuck at 0, and the lost resets of
  ``hit_ingress.frame_open`` and ``moment_unit.mo_valid``.
* Sign-off's ``rtl`` check rests 273 of 14,550 compare points, the eigensolver's ``best``
  registers among them, on random runs; the project's two-step equivalence proves them.
* The clock builder's unit gates stand in the middle of their registers, and the skew of
  ``clk`` over its flip-flops is 0.85 ns at the slow corner, as in release 1.1.
* No capture mode at the functional clock is constrained.
* The SRAM figures rest on the kit's Liberty models. Power counts no glitches. The
  layout has no metal fill, and density is unchecked.
