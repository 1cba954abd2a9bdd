========================
REDONDELA-TV integration
========================

REDONDELA-TV is delivered as the flat hard macro ``redondela_tv`` on IHP SG13G2. Hits enter
on its west edge and tracks leave on its east edge. The block is configured over APB on a
separate clock, and it passes the neighbouring block's bypass bus from its south edge to
its north edge. Its function is given in *REDONDELA-TV specification* and its ports, cycle
rules and registers in *REDONDELA-TV interface*.

These notes describe the hand-off views of the release-1.2 layout (run 22 in *Runs*,
commit 775e169), which they call the final layout. Release 1.2 recovers power and area
on the routed release-1.1 layout and changes only the sizes and buffers of the data and
control logic (*REDONDELA-TV specification*, Power and area recovery). The two
releases share the pins and their order, the outline, the clock tree, the scan chains, the
reset and scan-enable trees and the constraints. Release 1.3 adds the 150 MHz grade of
the block, whose own figures are given under The 150 MHz grade, and release 1.4 the
low-power implementation of the standard grade, under The low-power implementation. Release 1.2 is not signed off, because it
misses two targets. Its full-load power is 0.83% under release 1.1 where the target asks
for 5%, and its cell area 1.40% under where the target asks for 2%. Release 1.1 (commit
d935fcb) remains the signed-off release, and the integration notes of that commit give
its own figures.

Outline and layers
==================

The outline was derived from 52% starting utilization with a core 1.4 times as wide as it
is high (the specification, Floorplan) and has been fixed since RTL freeze. The origin is
at the lower left corner of the die.

==============  ========================================================
Quantity        Final layout
==============  ========================================================
die             1674.72 × 1202.04 µm
core            1654.56 × 1179.36 µm, 312 rows of 3.78 µm
core margin     10.08 µm east and west, 11.34 µm north and south
==============  ========================================================

Signals are routed on Metal1 to TopMetal1. Nothing is drawn on TopMetal2, which belongs to
the chip grid. The LEF abstract blocks Metal1 to TopMetal1 over the whole die except at
the pins, so the chip routes over the block on TopMetal2 only.

Pins
====

All signal pins lie on the die boundary. *REDONDELA-TV pin order* lists every pin, edge by
edge, with its order, layer, position and pitch. It is generated from the final layout by
the flow's pin-order script and written again by ``make views``, which also writes the same
list as ``redondela_tv_pins.txt``. Neighbouring blocks and the chip's routing should take
the pin positions from it rather than from this manual.

=====  ======  ======================================================  ================
Edge   Layer   Ports                                                   Span (µm)
=====  ======  ======================================================  ================
west   Metal3  ``clk``, ``apb_clk``, ``rst_n``, ``apb_rst_n``,         50.82 to 958.86
               ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``,
               hit port, APB
east   Metal3  track port                                              242.34 to 719.46
south  Metal4  ``byp_in_valid``, ``byp_in_data``                       197.28 to 289.44
north  Metal4  ``byp_out_valid``, ``byp_out_data``                     197.28 to 289.44
=====  ======  ======================================================  ================

Spans run between pin centres, from the south end of the west and east edges and from the
west end of the south and north edges.

Clocks and port timing
======================

The block is closed with ``clk`` at 7.27 ns and ``apb_clk`` at 20 ns, asynchronous to
``clk``, in the ``func`` mode. In the ``shift`` mode both clocks run at 20 ns. Each input
is closed for a driver of ``sg13g2_buf_2`` strength and each output for a load of 20 fF
(40 fF on ``trk_valid`` and ``trk_data``). The minimum delay is 0 on all ports.

===============  ===========  ================  =================  ================
Interface        Clock        Chip side (func)  Block side (func)  Chip side (shift)
===============  ===========  ================  =================  ================
hit port         ``clk``      2.9 ns            4.37 ns            8 ns
track port       ``clk``      3.6 ns            3.67 ns            8 ns
bypass           ``clk``      3.3 ns            3.97 ns            8 ns
APB              ``apb_clk``  10 ns             10 ns              8 ns
scan chains 0-6  ``clk``      2.91 ns (40%)     4.36 ns            8 ns
scan chain 7     ``apb_clk``  8 ns (40%)        12 ns              8 ns
===============  ===========  ================  =================  ================

The chip side is the external input or output delay, the same for inputs and outputs,
that is left to the chip's logic. The block side is what the block's logic takes of the
same period.

Budget reference
----------------

The port budgets count from the mean clock arrival at the block's rising-edge registers,
not from the clock pin. The constraints that the block was built with find that register
on the built tree. The hand-off SDCs write it out in plain SDC, as the ``-reference_pin``
of every ``set_input_delay`` and ``set_output_delay``, and set the clocks propagated. The
reference register is the one nearest the mean at all three corners, and the insertion
delay that the reference adds to each budget is its clock arrival in run 22:

===========  =====================================  ========  ========  ========
Clock        Reference register (clock pin)         Slow      Typical   Fast
===========  =====================================  ========  ========  ========
``clk``      ``u_bypass_pipe.byp_out_data[66]``     1.826 ns  1.158 ns  0.774 ns
``apb_clk``  ``u_apb_bridge.rdata_hold[1]``         0.664 ns  0.416 ns  0.275 ns
===========  =====================================  ========  ========  ========

The reference lies within 0.9 ps of the mean at each corner. The ``clk`` reference is not
release 1.1's (``byp_out_data[64]``), because the mean moved by about 1 ps. Every port
slack under the hand-off SDCs is within 1.0 ps of the slack under the source constraints
(``make check-views`` in run 22, 916 ports in ``func`` and 936 in ``shift`` at each
corner).

Since the budgets count from the registers, the chip clock tree must treat each clock pin
of the block as a sink with the block's insertion delay. The edge then reaches the block's
registers at the same time as the chip's registers that talk to them.

Clock insertion delay and skew
------------------------------

The table gives the rising-edge arrival of each clock at every sink of the final layout:
flip-flops, the clock pins of the clock gates and the SRAM clock pins. Each arrival is
taken midway between early and late, so that the 5% derates cancel. The sign-off
command's clock figures count the registers only. These come from ``make report-clocks``
in run 22, on the release-1.2 layout with its own extraction, one corner a session.

===========  =======  =====  ===============================  ====================  ===================  ====================
Clock        Corner   Sinks  All sinks min / mean / max (ns)  Flip-flops skew (ns)  Clock gates (ns)     SRAM clock pins (ns)
===========  =======  =====  ===============================  ====================  ===================  ====================
``clk``      slow     4257   0.365 / 1.820 / 2.342            0.847                 0.365 to 1.579       1.795 to 1.907
``clk``      typical  4257   0.238 / 1.155 / 1.445            0.483                 0.238 to 1.002       1.139 to 1.197
``clk``      fast     4257   0.166 / 0.772 / 0.932            0.283                 0.166 to 0.669       0.742 to 0.791
``apb_clk``  slow     86     0.073 / 0.658 / 0.670            0.016                 0.073                none
``apb_clk``  typical  86     0.044 / 0.412 / 0.421            0.020                 0.044                none
``apb_clk``  fast     86     0.028 / 0.272 / 0.280            0.031                 0.028                none
===========  =======  =====  ===============================  ====================  ===================  ====================

``clk`` reaches 4,197 flip-flops, 55 clock gates and the five SRAM clock pins, and
``apb_clk`` 85 flip-flops and one clock gate. The mean over the flip-flops (1.826 ns for
``clk`` at the slow corner) is the budgets' mean. Most of the flip-flop skew of ``clk``
comes from the 224 capture registers of the SRAM read data, which sit behind capture gates
of their own: without them the skew is 0.218 ns at the slow corner. The clock gates sit
ahead of their registers, so the skew over all sinks has no meaning for the chip. With
the derates, early against late, ``clk`` spreads from 0.346 to 2.459 ns at the slow
corner.

Resets
======

``rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each is synchronized inside
the block on its own clock, so the chip needs no synchronizer in front of them and can
drive them from any source. Both clocks must run during either reset.

=============  ====================  ============================================================
Reset          Minimum length        Alone, at the ports
=============  ====================  ============================================================
``rst_n``      16 ``clk`` and        ``hit_ready`` and ``trk_valid`` low from the second ``clk``
               4 ``apb_clk`` cycles  edge after the fall until at least the second edge after the
                                     rise. ``hit_ready`` then stays low until ``CTRL.enable`` is
                                     set. APB accesses end with ``apb_slverr`` while the APB side
                                     sees the core in reset. The bypass keeps running.
``apb_rst_n``  4 ``apb_clk`` and     ``apb_ready`` low, so no access completes. The core domain,
               4 ``clk`` cycles      its frames and the bypass keep running.
=============  ====================  ============================================================

A recommended sequence at power-up is both resets low with both clocks running for the
longer of the two minimum lengths, then both released in any order, then the table and
registers written over APB, then ``CTRL.enable`` set. The first track after a core reset
has its ``first`` bit set. The full rules, including the accesses that are refused around
a core reset, are given in the interface manual, Resets. In the ``shift`` mode the
synchronizers are bypassed and the resets drive the asynchronous clears directly, so test
must hold both pins high while shifting.

Each synchronizer drives its clears through a balanced tree of at most 8 loads a buffer
(specification, Reset and scan-enable trees). The synchronizer stands at the centre of
its clears, and the repairs buffer the wire from the reset pin to it. ``make
report-trees`` measures the trees from the synchronizer's output multiplexer, and ``make
report-paths`` the recovery and removal of every clear, both in run 22:

=================  =======  ======  ==========  ======  ===============================  =========
Tree               Corner   Clears  Repeaters   Levels  Insertion min / mean / max (ns)  Skew (ns)
=================  =======  ======  ==========  ======  ===============================  =========
core (``rst_n``)   slow     444     84          5–7     1.146 / 1.670 / 1.864            0.719
core (``rst_n``)   fast     444     84          5–7     0.448 / 0.648 / 0.736            0.288
APB                slow     3       2           2       0.273                            0.000
APB                fast     3       2           2       0.115                            0.000
=================  =======  ======  ==========  ======  ===============================  =========

=======  ==================  ==========  ============  ============
Mode     Check               Flip-flops  SRAM capture  Synchronizer
                                         flags         flip-flops
=======  ==================  ==========  ============  ============
func     recovery, slow      +4.210 ns   +4.893 ns     +4.485 ns
func     removal, fast       +0.297 ns   +0.609 ns     +0.819 ns
shift    recovery, slow      +8.415 ns   +9.123 ns     +8.589 ns
shift    removal, fast       +0.269 ns   +0.734 ns     +0.893 ns
=======  ==================  ==========  ============  ============

The core tree also reaches six logic inputs that read the reset, which the table does
not count. Its levels include the repairs' buffers between the multiplexer and the tree's
root. The worst removal of the flip-flops is the APB bridge's, whose three clears
hang close to their synchronizer.

Power
=====

The table gives the standard-cell power of the release-1.2 layout with the testbench's
activity, simulated on the final netlist (with clock tree, scan and repair cells) and
computed with the layout's own extraction at each corner, one corner a session. The
specification's targets apply at the slow corner, and the shares there are the target
figures. The SRAM power is given beside it and is not counted in the shares.

=======  =======  ============  ============  ============  ============  =========  ============
Corner   Load     Dynamic (mW)  Leakage (mW)  Cells (mW)    Share         SRAM (mW)  Basis
=======  =======  ============  ============  ============  ============  =========  ============
slow     full     31.421        0.036         31.457        100%          9.970      target
slow     quarter  10.907        0.036         10.944        34.8% (≤ 40)  0.644      target
slow     idle     0.572         0.037         0.608         1.9% (≤ 15)   0.006      target
typical  full     38.428        0.008         38.436        100%          11.975     reported
typical  quarter  13.337        0.008         13.345        34.7%         0.717      reported
typical  idle     0.694         0.008         0.703         1.8%          0.001      reported
fast     full     46.889        0.019         46.908        100%          15.552     reported
fast     quarter  16.249        0.019         16.267        34.7%         1.058      reported
fast     idle     0.831         0.019         0.849         1.8%          0.002      reported
=======  =======  ============  ============  ============  ============  =========  ============

The corners are slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, −40 °C).
Dynamic power is internal and switching power together. The figures come from the
project's power check in run 22. At full load on the slow corner, the clock buffers, the
clock gates and the registers' clock pins take 58% of the standard-cell power (``make
report-power-classes``, run 22).

The loads are runs of the testbench. Full load is the ``workload`` run, frames of 160
hits at one hit a clock with ``trk_ready`` high. Quarter load is the ``quarter`` run,
128-hit frames at one hit per four clocks on average. Idle is the ``idle`` run, the block
enabled with no hits and the bypass quiet. Each figure is taken over the run's load window
only. At idle most of the power is the clock trunk from the clock pins to the units' clock
gates, which runs whenever the clock does.

Power grid
==========

The supply pins VDD and VSS are TopMetal1 straps that run north to south over the whole
height of the die, from y = 0 to 1202.04 µm. Below them the block has Metal1 rails along
the rows, joined to the straps, and Metal5 straps over the SRAMs (2 µm wide at a 20 µm
pitch), whose array and periphery supplies are joined to VDD.

=====  =========  =======  ======================  =====================  =======
Net    Layer      Width    First strap (centre x)  Pitch of the same net  Straps
=====  =========  =======  ======================  =====================  =======
VSS    TopMetal1  4.0 µm   30.08 µm                60 µm                  28
VDD    TopMetal1  4.0 µm   60.08 µm                60 µm                  27
=====  =========  =======  ======================  =====================  =======

VDD and VSS alternate 30 µm apart. The chip's TopMetal2 grid runs east to west over the
block and connects to the straps with TopVia2 where it crosses them, which it can do
anywhere along their length. Every strap must be reached, since the block's drop was
measured with each strap fed.

The chip grid over the block must meet the kit's rule TM2.bR, which asks 5 µm between
TopMetal2 lines where one is wider than 5 µm and they run side by side for more than
50 µm. The block draws no TopMetal2 shape (the project's TM2.bR check, run 22), so every
TopMetal2 line over the block is the chip's.

The specification's static IR-drop limit is 3% per rail. The drop of the chip grid to the
block's straps and the block's own drop from its straps add at each cell, so the limit is
shared out between the levels. The block takes 0.5% per rail as its share, which the
specification's limits hold every configuration to at sign-off, and measures at most
0.056% (0.67 mV of 1.2 V) at full load, fed at its TopMetal1 straps (sign-off record
of commit 1a59caf, run 42). The chip grid may therefore drop up to 2.5% per rail to the
block's straps.

Bypass bus
==========

The bypass bus (96 data bits and a valid) crosses the block from south to north in a
corridor along the west side of the SRAM column. In the block the bus passes two register
stages on ``clk``. The first stage is fenced at the south end of the corridor and the
second at the north end, and the bus runs between them in the corridor. The stages load
only when their valid is set, have no reset and run through either reset. Their transfer
rule and the requirement on ``byp_in_valid`` after power-up are given in the interface
manual, Bypass bus.

Each output pin on the north edge sits at the same x as its input pin on the south edge,
bit by bit, 0.96 µm apart on Metal4, from 197.28 to 289.44 µm. *REDONDELA-TV pin order*
shows both edges side by side, and its generator fails if a pair does not line up. A
neighbour placed directly south and one directly north can therefore abut with straight
routes.

The input and output budgets are 3.3 ns on each edge. At the slow corner in ``func`` the
worst bypass input has 2.300 ns of slack, the worst path from stage to stage 4.481 ns and
the worst bypass output 2.565 ns (``make report-paths``, run 22).

Scan and test
=============

The block has full scan in K = 8 chains, and no chain mixes the two clocks.

=======  ===========  ============
Chain    Clock        Flip-flops
=======  ===========  ============
0 to 6   ``clk``      599 or 600
7        ``apb_clk``  85
=======  ===========  ============

The chains hold 4,282 flip-flops in all, and the project's scan check shifts every chain
end to end (run 22).

=========  ===========  =============  ==============  ==============
Mode       ``scan_en``  ``scan_mode``  ``clk``         ``apb_clk``
=========  ===========  =============  ==============  ==============
``func``   0            0              7.27 ns         20 ns
``shift``  1            1              20 ns           20 ns
=========  ===========  =============  ==============  ==============

Each ``scan_out`` is gated by ``scan_en``, so it is low in functional operation. The chip
must hold ``scan_en`` and ``scan_mode`` low outside test. The shift behaviour is given in
the interface manual, Scan and test.

``func`` holds ``scan_en`` at 0. ``shift`` holds only ``scan_mode``, so it times
``scan_en`` from the port's budget of 8 ns to every SE pin, clock-gate test enable and
SRAM enable gate, and times the capture cycle at shift speed with the shift. The
``shift`` Liberty views of run 22 carry the result. A change of ``scan_en`` must reach the
pin at least this long before the next rising edge of the clock and be held this long
after it:

=======  =====================  =====================  ========================  ========================
Corner   Setup to ``clk``       Hold after ``clk``     Setup to ``apb_clk``      Hold after ``apb_clk``
=======  =====================  =====================  ========================  ========================
slow     1.957 ns               0.939 ns               1.534 ns                  -0.853 ns
typical  1.178 ns               0.599 ns               0.950 ns                  -0.523 ns
fast     0.740 ns               0.398 ns               0.628 ns                  -0.340 ns
=======  =====================  =====================  ========================  ========================

A shift period of 20 ns leaves 11.78 ns after the port's 8 ns budget and the 0.22 ns
uncertainty, so at the slow corner ``scan_en`` can change in any shift cycle with 9.82 ns
to spare, and the tester needs no dead cycle. The hold after ``clk`` comes from the SRAM
enables, whose clock arrives late and whose hold time is long, and the chip must meet it
like any other hold at the block's pins. The block distributes ``scan_en`` through a
balanced tree of at most 8 loads a buffer, described in the specification, Reset and
scan-enable trees. ``make report-trees`` measures it in run 22:

=======  =====  ==========  ======  ===============================  =========  =========
Corner   Sinks  Repeaters   Levels  Insertion min / mean / max (ns)  Skew (ns)  Sink slew
=======  =====  ==========  ======  ===============================  =========  =========
slow     4,351  683 + 4     5–10    0.972 / 1.747 / 2.075            1.103      0.393 ns
typical  4,351  683 + 4     5–10    0.603 / 1.100 / 1.272            0.670      0.244 ns
fast     4,351  683 + 4     5–10    0.395 / 0.726 / 0.824            0.429      0.151 ns
=======  =====  ==========  ======  ===============================  =========  =========

The repeaters are 683 buffers and 4 inverters. Levels count every repeater from the
pin, the repairs' repeaters at the port and the two inverters that synthesis put before
four of the SRAM enable gates among them.

Hand-off views
==============

``make views`` writes the views into ``build/redondela_tv/views/`` from the final layout,
with the installed layout and timing tools alone.

=====================================  ========================================================
File                                   Content
=====================================  ========================================================
``redondela_tv.gds``                   layout, with the kit's cells and SRAMs merged in
``redondela_tv.lef``                   LEF abstract: outline, 493 signal pins, VDD and VSS
                                       straps, obstructions on Metal1 to TopMetal1
``redondela_tv_func_CORNER.lib``       Liberty timing view of the ``func`` mode
``redondela_tv_shift_CORNER.lib``      Liberty timing view of the ``shift`` mode
``redondela_tv.v``                     final netlist, with scan
``redondela_tv_CORNER.spef``           parasitics of the final layout
``redondela_tv_func.sdc``              stand-alone constraints of the ``func`` mode
``redondela_tv_shift.sdc``             stand-alone constraints of the ``shift`` mode
``redondela_tv_MODE_reference.txt``    the budgets' reference registers and their arrivals
``redondela_tv_pins.txt``              edge pin order, as in *REDONDELA-TV pin order*
=====================================  ========================================================

CORNER is ``slow`` (1.08 V, 125 °C), ``typical`` (1.20 V, 25 °C) or ``fast``
(1.32 V, −40 °C).

The LEF abstract carries every signal pin with the layer and shape that it has in the
layout, on its edge, and the supply pins on the TopMetal1 straps. Each of Metal1 to
TopMetal1 is blocked over the whole die, with the pin shapes cut out at their layer's
minimum spacing, and nothing is on TopMetal2. A check in ``make views`` compares the LEF
with the layout item by item.

Each Liberty view is written in a session of its own with only its corner loaded, because
with several corners loaded the fast view takes the slow corner's clock-to-output and
hides hold misses at the chip level. The views are written from the hand-off SDC without
``set_driving_cell``, which would otherwise count the clock port's driver into each arc.
The clock-to-output arcs are nominal and take the chip's own derates. The setup and hold
arcs include the block's 5% derates.

The ``shift`` mode has views of its own, one per corner, rather than arcs merged into the
``func`` views. A merged view would make the chip's functional analysis time ``scan_out``
and the reset bypass at 7.27 ns and need exceptions to remove them. The ``shift`` views
carry ``scan_in`` setup and hold, ``scan_out`` clock-to-output, ``scan_en`` setup and hold
at both clocks and the ``scan_en`` to ``scan_out`` arc. ``scan_mode`` is static during test
and carries no arc in either view. The chip times functional operation with the ``func``
views and shift with the ``shift`` views.

``make check-views`` times every port group with each Liberty view and compares its setup
and clock-to-output with the block's own timing on the final layout with its SPEF, for both
modes at each corner. Every figure agrees within 5 ps or 2%. Hold and earliest-output
figures differ by up to 41 ps at ``hit_valid`` and ``apb_sel`` (16 such figures in run
22), always with the view asking more than the block, because the router's timer takes a
faster conditional arc of ``sg13g2_a22oi_1`` for early paths than the sign-off timer does.

The SPEF files come from the flow's own extraction with the kit's rules, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales
it. They equal the sign-off command's files line for line except for the date, so the
worst slacks of both agree exactly.

Rebuilding
==========

The targets build from a checkout with the installed tools, which are listed in *Tools*,
section Steps. Results go under ``build/redondela_tv/`` unless ``BUILD`` names another
folder.

================================  ====================================================
Command                           Result
================================  ====================================================
``make final``                    synthesis through the ECO on the routed layout, and
                                  the merged GDS (release 1.1)
``make power-eco``                the power and area recovery on that layout, and its
                                  GDS (release 1.2)
``make views``                    the hand-off views above
``make check-views``              the hand-off SDCs and Liberty views against the block
``make report-clocks``            the clock insertion table above
``make report-paths``             the worst paths by class
``make picture picture-placed``   ``doc/layout.png`` and ``doc/placed.png``
``make signoff``                  all of the above from a clean checkout, the sign-off
                                  command and the project's own checks, for every grade
``make GRADE=150 TARGET``         any target above for the 150 MHz grade alone, into
                                  ``build/redondela_tv_150/``
``make IMPL=lp TARGET``           any target above for the low-power implementation
                                  alone, into ``build/redondela_tv_lp/``
================================  ====================================================

The 150 MHz grade
=================

Release 1.3 adds ``redondela_tv_150``, the same block closed with ``clk`` at 6.667 ns
(150 MHz) in ``func`` (*REDONDELA-TV specification*, Speed grades). The macro is still
named ``redondela_tv``, with the same outline, pins, pin order, memories and LEF abstract,
so the chip can place either grade in the same slot. The grade is signed off on its own
configuration (run 25 in *Runs*, commit e5a5e28), and its views are built into
``build/redondela_tv_150/views/`` by ``make GRADE=150 views``, with the same files and
names as the standard grade's.

The ``shift`` mode, the APB clock, the port drivers and loads and every port budget in
nanoseconds are those of the standard grade. The budgets that follow the core period
are the scan ports in ``func`` (40%, 2.667 ns) and the crossing bound (one core period).

===============  ===========  ================  =================
Interface        Clock        Chip side (func)  Block side (func)
===============  ===========  ================  =================
hit port         ``clk``      2.9 ns            3.77 ns
track port       ``clk``      3.6 ns            3.07 ns
bypass           ``clk``      3.3 ns            3.37 ns
APB              ``apb_clk``  10 ns             10 ns
scan chains 0-6  ``clk``      2.667 ns (40%)    4.0 ns
scan chain 7     ``apb_clk``  8 ns (40%)        12 ns
===============  ===========  ================  =================

The grade's own tree is longer than the standard grade's, so the chip's clock tree must
take the grade's insertion delays, not the standard grade's, when the grade is placed.
The budgets' reference registers and their arrivals are:

===========  =====================================  ========  ========  ========
Clock        Reference register (clock pin)         Slow      Typical   Fast
===========  =====================================  ========  ========  ========
``clk``      ``u_eigen_solver.matrix[4][0]``        2.067 ns  1.287 ns  0.845 ns
``apb_clk``  ``u_apb_bridge.addr_hold[6]``          0.713 ns  0.445 ns  0.290 ns
===========  =====================================  ========  ========  ========

===========  =======  =====  ===============================  ====================  ===================  ====================
Clock        Corner   Sinks  All sinks min / mean / max (ns)  Flip-flops skew (ns)  Clock gates (ns)     SRAM clock pins (ns)
===========  =======  =====  ===============================  ====================  ===================  ====================
``clk``      slow     4257   0.437 / 2.061 / 2.589            1.039                 0.437 to 1.807       1.569 to 2.145
``clk``      typical  4257   0.271 / 1.286 / 1.610            0.641                 0.271 to 1.126       0.983 to 1.342
``clk``      fast     4257   0.176 / 0.842 / 1.044            0.413                 0.176 to 0.731       0.641 to 0.876
``apb_clk``  slow     86     0.088 / 0.706 / 0.720            0.037                 0.088                none
``apb_clk``  typical  86     0.054 / 0.440 / 0.450            0.029                 0.054                none
``apb_clk``  fast     86     0.033 / 0.287 / 0.294            0.019                 0.033                none
===========  =======  =====  ===============================  ====================  ===================  ====================

Each SRAM clock pin of the grade lies within 0.13 ns of the mean of its capture registers,
or before them, so the SRAM clock pins spread wider than in the standard grade. The
flip-flop skew is again that of the capture registers behind their own gates; without
them it is 0.262 ns at the slow corner.

=======  =======  ============  ============  ============  ============  =========
Corner   Load     Dynamic (mW)  Leakage (mW)  Cells (mW)    Share         SRAM (mW)
=======  =======  ============  ============  ============  ============  =========
slow     full     34.457        0.037         34.494        100%          10.871
slow     quarter  11.975        0.037         12.012        34.8% (≤ 40)  0.702
slow     idle     0.628         0.038         0.666         1.9% (≤ 15)   0.006
typical  full     42.172        0.008         42.180        100%          13.058
typical  quarter  14.651        0.008         14.660        34.8%         0.782
typical  idle     0.759         0.008         0.768         1.8%          0.001
fast     full     51.463        0.019         51.482        100%          16.958
fast     quarter  17.847        0.019         17.866        34.7%         1.154
fast     idle     0.901         0.019         0.920         1.8%          0.002
=======  =======  ============  ============  ============  ============  =========

The loads are the bench's runs at 6.667 ns, with the same frames as in the standard
grade, so full-load power is 8.7% above release 1.1's for 9.0% more clock. The grade's
power grid, straps and supply pins are those of the standard grade; its static drop is
0.041% per rail.

The grade's ``shift`` views ask of ``scan_en``, as under Scan and test for the
standard grade:

=======  =====================  =====================  ========================  ========================
Corner   Setup to ``clk``       Hold after ``clk``     Setup to ``apb_clk``      Hold after ``apb_clk``
=======  =====================  =====================  ========================  ========================
slow     1.804 ns               1.299 ns               1.571 ns                  -0.860 ns
typical  1.078 ns               0.795 ns               0.960 ns                  -0.516 ns
fast     0.668 ns               0.507 ns               0.615 ns                  -0.322 ns
=======  =====================  =====================  ========================  ========================

The hold after ``clk`` is 0.36 ns longer than the standard grade's at the slow corner
(its cause was not traced), and the chip must meet it like any other hold at the block's
pins.

The grade's abstract equals the standard grade's but for the antenna figures of 349
pins, which follow the grade's own port buffers and pin wires. On ``clk`` the wire rises
to TopMetal1 before its first buffer, so the pin carries 89.5 µm² of partial metal area
on TopMetal1 and a diode area of 2.02 µm², at an area ratio of 131, and ``rst_n`` has an
area ratio of 138 on Metal4. The chip's antenna check must read the grade's own LEF. The
grade's stand-alone SDCs give the period as a number, and every port slack under them is
within 2.6 ps of the slack under the source constraints. Its Liberty views agree with
the block within 5 ps or 2% at every port, but for 22 hold or earliest-output figures,
all on the safe side, as in the standard grade (``make GRADE=150 check-views``).

The low-power implementation
============================

Release 1.4 adds ``redondela_tv_lp``, the standard grade at 7.27 ns built with its unit
clock gates on the ungated trunk (*REDONDELA-TV specification*, Low-power clock network).
The macro is still named ``redondela_tv``, with the same outline, pins, pin order,
memories, constraints and port budgets as the standard grade, so the chip can place it in
the 1.1 layout's slot. Its views are built into ``build/redondela_tv_lp/views/`` by ``make
IMPL=lp views``, with the same files and names.

Its tree is slightly shorter than the standard grade's, and the chip's clock tree must
take these insertion delays when this layout is placed. The budgets' reference registers
and their arrivals are:

===========  ======================================  ========  ========  ========
Clock        Reference register at the slow corner   Slow      Typical   Fast
===========  ======================================  ========  ========  ========
``clk``      ``u_eigen_solver.quartered[0][3]``      1.795 ns  1.124 ns  0.742 ns
``apb_clk``  ``u_apb_bridge.req_wdata[14]``          0.605 ns  0.387 ns  0.263 ns
===========  ======================================  ========  ========  ========

The arrivals are the flip-flops' mean at each corner, which the reference register
carries at the slow corner (the register nearest the mean is chosen at each corner).

===========  =======  =====  ===============================  ====================  ===================  ====================
Clock        Corner   Sinks  All sinks min / mean / max (ns)  Flip-flops skew (ns)  Clock gates (ns)     SRAM clock pins (ns)
===========  =======  =====  ===============================  ====================  ===================  ====================
``clk``      slow     4257   0.261 / 1.789 / 1.958            0.224                 0.261 to 1.533       1.673 to 1.958
``clk``      typical  4257   0.159 / 1.120 / 1.195            0.142                 0.159 to 0.945       1.033 to 1.193
``clk``      fast     4257   0.102 / 0.739 / 0.790            0.117                 0.102 to 0.612       0.675 to 0.769
``apb_clk``  slow     86     0.026 / 0.598 / 0.607            0.005                 0.026                none
``apb_clk``  typical  86     0.017 / 0.383 / 0.389            0.008                 0.017                none
``apb_clk``  fast     86     0.011 / 0.260 / 0.266            0.017                 0.011                none
===========  =======  =====  ===============================  ====================  ===================  ====================

Each SRAM clock pin lies within 0.11 ns of the mean of its capture registers at the slow
corner but frame buffer 2's, 0.20 ns after them, and within 0.06 ns of them at the fast
corner. The flip-flop skew counts the capture registers. The figures are those of the
release record (run 29 in *Runs*, commit 3dfcade).

=======  =======  ============  ============  ============  ============  =========
Corner   Load     Dynamic (mW)  Leakage (mW)  Cells (mW)    Share         SRAM (mW)
=======  =======  ============  ============  ============  ============  =========
slow     full     31.401        0.037         31.438        100%          9.970
slow     quarter  10.875        0.037         10.912        34.7% (≤ 40)  0.644
slow     idle     0.428         0.038         0.465         1.5% (≤ 15)   0.006
typical  full     38.402        0.008         38.411        100%          11.975
typical  quarter  13.299        0.008         13.308        34.6%         0.717
typical  idle     0.526         0.008         0.534         1.4%          0.001
fast     full     46.824        0.019         46.843        100%          15.552
fast     quarter  16.195        0.019         16.214        34.6%         1.058
fast     idle     0.634         0.019         0.652         1.4%          0.002
=======  =======  ============  ============  ============  ============  =========

The loads are the bench's runs, as for release 1.1. Idle power is lower than release
1.1's by a quarter, but the ungated trunk still draws about 0.30 mW of it (*Release 1.4*),
and the block does not reach the specification's idle target of 0.30 mW. The power grid,
straps and supply pins are those of the standard grade.

The implementation's ``shift`` views ask of ``scan_en``, at the tables' smallest input
transition:

=======  =====================  =====================  ========================  ========================
Corner   Setup to ``clk``       Hold after ``clk``     Setup to ``apb_clk``      Hold after ``apb_clk``
=======  =====================  =====================  ========================  ========================
slow     1.546 ns               0.892 ns               1.656 ns                  -0.938 ns
typical  0.958 ns               0.571 ns               1.021 ns                  -0.572 ns
fast     0.628 ns               0.391 ns               0.661 ns                  -0.365 ns
=======  =====================  =====================  ========================  ========================

Read the same way, the standard grade's slow view asks 1.957 ns of setup and 1.097 ns of
hold after ``clk``, so this implementation relaxes both, because its gates and ungated
flip-flops stand near the trunk.

The abstract equals the 1.1 layout's but for the antenna figures of 264 of the 495 pins,
which follow this layout's port buffers and pin wires (``make IMPL=lp check-views``). The
chip's antenna check must read this implementation's own LEF. Its stand-alone SDCs and
Liberty views are checked against the block as the standard grade's are.

The minimum frame size layout
=============================

Release 1.5 adds the register MINHITS to the standard grade as a functional ECO on the
routed 1.1 layout (configuration ``redondela_tv_minhits``). The macro keeps the name
``redondela_tv``, the outline, pins, pin order, memories, constraints and port budgets of
release 1.1, and its LEF abstract is byte for byte release 1.1's, so the chip can place it
in the 1.1 layout's slot. Its views are built into ``build/redondela_tv_minhits/views/`` by
``make IMPL=minhits views``, with the same files and names. Software must read the ID
register, which gives 0x52540002 on this layout, before it writes MINHITS
(*REDONDELA-TV interface*, Minimum frame size).

The clock tree is release 1.1's with nine more sinks and one more leaf buffer on the
register file's gated tree, so the insertion delays are 1.1's within 1 ps, with other
reference registers at the slow and fast corners (the register nearest the mean is chosen at
each corner):

===========  =====================================  ========  ========  ========
Clock        Reference register (clock pin)         Slow      Typical   Fast
===========  =====================================  ========  ========  ========
``clk``      ``u_eigen_solver.quartered[1][19]``    1.826 ns  1.159 ns  0.774 ns
``apb_clk``  ``u_apb_bridge.addr_hold[5]``          0.665 ns  0.417 ns  0.275 ns
===========  =====================================  ========  ========  ========

=======  =======  ============  ============  ============  ============  =========
Corner   Load     Dynamic (mW)  Leakage (mW)  Cells (mW)    Share         SRAM (mW)
=======  =======  ============  ============  ============  ============  =========
slow     full     31.748        0.037         31.785        100%          9.970
slow     quarter  11.022        0.038         11.059        34.8% (≤ 40)  0.644
slow     idle     0.573         0.038         0.611         1.9% (≤ 15)   0.006
typical  full     38.839        0.009         38.847        100%          11.975
typical  quarter  13.480        0.009         13.488        34.7%         0.717
typical  idle     0.695         0.009         0.704         1.8%          0.001
fast     full     47.397        0.019         47.417        100%          15.552
fast     quarter  16.424        0.019         16.443        34.7%         1.058
fast     idle     0.832         0.019         0.851         1.8%          0.002
=======  =======  ============  ============  ============  ============  =========

The loads are the bench's runs with ``min_hits`` at 0, as for release 1.1, and the figures
are those of the release record (run 32 in *Runs*, commit 765f47d). A threshold
lowers the egress's and the port's activity with the share of frames suppressed; the
rest of the block works as before.

The scan chains hold 4,291 flip-flops: chain 1 holds 609 (``clk``), the other ``clk``
chains 599 or 600 and chain 7 85, and the shift pattern of each chain is one longer by
that count. The ``shift`` views and the asks on ``scan_en`` are those of release 1.1
within a few picoseconds.

The spare-cell layout
=====================

Release 1.6 adds a pool of spare cells to the release-1.5 layout (configuration
``redondela_tv_spare``), and it is the standard grade's mainline from then on. The macro
is the release-1.5 macro with the same name, outline, pins, pin order, memories,
constraints and port budgets, and its LEF abstract is byte for byte release 1.1's, so the
chip places it in the 1.1 layout's slot. Its views are built into
``build/redondela_tv_spare/views/`` by ``make IMPL=spare views``, with the same files and
names and one more, ``redondela_tv_spare_groups.txt``, the list of spare groups that a
later metal-only change reads. The interface is release 1.5's.

The clock tree keeps its cells and sinks. The router moved 20 clock nets beside the new
wires, so the insertion delays differ from release 1.5's by a few picoseconds:

===========  ========================================  ========  ========  ========
Clock        Reference register (clock pin)            Slow      Typical   Fast
===========  ========================================  ========  ========  ========
``clk``      ``u_eigen_solver.scale_shift[5]``         1.828 ns  1.160 ns  0.775 ns
``apb_clk``  ``u_apb_bridge.req_wdata[6]``             0.665 ns  0.417 ns  0.275 ns
===========  ========================================  ========  ========  ========

The figures are the mean arrivals at the registers. The spare flip-flops' clock pins are
tied low, so they are no sinks of the chip's clock. Standard-cell power differs from
release 1.5's by at most 0.1% at every corner and load (full load 31.802 mW, quarter
load 11.068 mW and idle 0.613 mW at the slow corner), since the spares never switch and
add leakage only. The scan chains are release 1.5's, and the spare flip-flops are in
none.

The sticky-flag layout
======================

Release 1.7 (configuration ``redondela_tv_flags``) adds two sticky flags to STATUS on the
release-1.6 layout in the metal layers alone (*REDONDELA-TV interface*, Sticky status
flags), and it is the standard grade's mainline from then on. The macro keeps release
1.6's cells, outline, pins, pin order, memories, constraints and port budgets, and its
LEF abstract is byte for byte release 1.1's, so the chip places it in the same slot. Its
views are built into ``build/redondela_tv_flags/views/`` by ``make IMPL=flags views``,
with ``redondela_tv_flags_groups.txt``, the groups list with the used spare cells marked,
for a later change.

Firmware sees the flags in STATUS bits 2 and 3, clears them by writing 1 to those bits,
and reads ID 0x52540003. The two flag flip-flops are new sinks of the core clock:
``dropped`` on a leaf of the register file's gated tree and ``suppressed`` on an ungated
leaf at the egress, whose wiring the router extended. They stand in ``clk`` chains 3
and 2, which are one flip-flop longer (601 and 600), so the chains hold 4,293
flip-flops and the shift patterns of those two chains are one bit longer. Standard-cell
power at the slow corner rises from release 1.6's by 0.07% at full load (31.825 mW),
0.12% at quarter load (11.081 mW) and 8 µW at idle (0.621 mW), most of it the ungated
flip-flop's clock.

Chip-level requirements
=======================

The integrator must provide the following:

* A clock tree that treats ``clk`` and ``apb_clk`` of the block as sinks with the
  insertion delays under Clock insertion delay and skew, or under The 150 MHz grade for
  that grade.
* ``clk`` and ``apb_clk`` declared asynchronous. Their crossings are inside the block and
  closed there, and no chip path is timed between the two clocks at the block's ports.
* Port timing within the chip side of the budgets, with drivers no weaker than
  ``sg13g2_buf_2`` and loads no larger than the block was closed for.
* Resets of at least the minimum lengths, asserted while both clocks run. They need no
  synchronizer on the chip.
* Test control that holds ``scan_en`` and ``scan_mode`` low in functional operation, sets
  both high for shift with both clocks at 20 ns and both resets high, drives ``scan_en``
  within its setup and hold under Scan and test, and connects the eight scan inputs and
  outputs.
* A TopMetal2 grid that lands on every TopMetal1 strap, meets TM2.bR and drops at most
  2.5% per rail to the block's straps.

What the views leave out
========================

* Power counts no glitches, because the netlists are simulated without delays. The SRAM
  power and timing come from the kit's Liberty models and are estimates. The fast SRAM
  Liberty is characterized at −55 °C, the fast cell Liberty at −40 °C.
* The capture cycle is timed only at shift speed, inside ``shift`` with ``scan_en`` free.
  No capture mode at the functional clock (``scan_en`` low with ``scan_mode`` high and
  ``clk`` at 7.27 ns) is constrained.
* The Liberty views are timing models without power or noise data.
* The layout has filler cells but no metal fill, and the sign-off DRC did not check
  density. The chip's fill and density check must cover the block.
* The known weaknesses of the arithmetic are listed in the specification, Eigensolver.
