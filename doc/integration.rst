========================
REDONDELA-TV integration
========================

REDONDELA-TV is delivered as the flat hard macro ``redondela_tv`` on IHP SG13G2. Hits enter
on its west edge and tracks leave on its east edge. The block is configured over APB on a
separate clock, and it passes the neighbouring block's bypass bus from its south edge to
its north edge. Its function is given in *REDONDELA-TV specification* and its ports, cycle
rules and registers in *REDONDELA-TV interface*. Figures below come from the final layout
of this release unless a sentence says otherwise.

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
the chip grid. The LEF abstract carries the block's obstructions on Metal1 to TopMetal1,
and the chip should route over the block on TopMetal2 only.

Power
=====

The supply pins VDD and VSS are TopMetal1 straps that run north to south over the whole
height of the die. The chip's TopMetal2 grid can therefore connect to them anywhere along
their length. Below them the block has Metal1 rails along the rows and Metal5 straps over
the SRAMs, whose array supply is joined to VDD.

=====  =========  =======  ======================  =====================  =======
Net    Layer      Width    First strap (centre x)  Pitch of the same net  Straps
=====  =========  =======  ======================  =====================  =======
VSS    TopMetal1  4.0 µm   30.08 µm                60 µm                  28
VDD    TopMetal1  4.0 µm   60.08 µm                60 µm                  27
=====  =========  =======  ======================  =====================  =======

VDD and VSS alternate 30 µm apart, and each strap spans the die from y = 0 to 1202.04 µm.

The chip grid above the block must meet the kit's rule TM2.bR, which asks 5 µm between
TopMetal2 lines where one is wider than 5 µm and they run side by side for more than
50 µm. The block's check of that rule found no TopMetal2 shape in its layout, and all
TopMetal2 over the block is the chip's.

The specification's static IR-drop limit is 3% per rail for the block, counted from its
TopMetal1 straps. The drops of the chip grid and of the block add at each cell. In the
chip the drop budget is therefore shared out between the levels, and the chip grid must
leave the block this share. The block's figure comes from the sign-off run and is listed
in the table of targets and results in the README.

The standard-cell power at the typical corner (1.20 V, 25 °C) is measured by the project's
power check on the layout with the testbench's activity at full load, quarter load and
idle. The figures are being measured again on the final layout and stand in the same
README table. The targets are given in the specification, Power targets.

Pins
====

All signal pins lie on the die boundary, with the counts given in the interface manual,
Pin edges.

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
west end of the south and north edges. The flow writes the order of the pins along each
edge from the final DEF and delivers it as ``redondela_tv_pins.txt``. That file has an
``edge`` line for each edge, followed by one line per pin with its name, layer and position
along the edge in µm. Neighbouring blocks and the chip's routing should take the pin
positions from it rather than from this manual.

Bypass corridor
---------------

The bypass bus (96 data bits and a valid) crosses the block from south to north in a
corridor along the west side of the SRAM column. Each output pin on the north edge sits at
the same x as its input pin on the south edge, with the pins 0.96 µm apart. A neighbour
placed directly south and one directly north can therefore abut with straight routes. In
the block the bus passes two register stages on ``clk``, which have no reset. Their
transfer rule and the requirement on ``byp_in_valid`` after power-up are given in the
interface manual, Bypass bus.

Clocks and port timing
======================

The block is closed with ``clk`` at 7.27 ns and ``apb_clk`` at 20 ns, asynchronous to
``clk``, in the ``func`` mode. In the ``shift`` mode both clocks run at 20 ns. The port
budgets count from the mean clock arrival at the block's registers, not from the clock
pin. The SDC expresses this with ``at_mean_arrival``, which follows the built tree. Each
input is closed for a driver of ``sg13g2_buf_2`` strength and each output for a load of
20 fF (40 fF on ``trk_valid`` and ``trk_data``). The minimum delay is 0 on all ports.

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

Clock latency
-------------

Since the budgets count from the registers, the chip clock tree must treat each clock pin
of the block as a sink with the block's insertion delay. The edge then reaches the
block's registers at the same time as the chip's registers that talk to them.

===========  ===============================  ===============================
Clock        Pin to registers, slow corner    Tree inside the block
===========  ===============================  ===============================
``clk``      1.62 to 1.77 ns                  772 buffers, 13 levels
``apb_clk``  about 0.72 ns                    not given here
===========  ===============================  ===============================

The fast-corner latencies were not measured for this manual. The Liberty views carry the
tree in their arcs at both corners, so a chip-level analysis with them times the boundary
correctly. Measured at the clock pin, the core-domain inputs have hold times close to the
tree latency. The slow view asks 1.08 ns at ``hit_data[0]`` and 0.95 ns at
``byp_in_data[0]`` after the edge at ``clk``, and the fast view 0.44 ns and 0.40 ns.
These are met by balancing the tree, not by delay in the chip's data paths.

Resets
======

``rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each is synchronized inside
the block on its own clock, so the chip needs no synchronizer in front of them and can
drive them from any source. Both clocks must run during either reset. The minimum lengths
and what each reset clears are given in the interface manual, Resets. In the ``shift``
mode the synchronizers are bypassed and the resets drive the asynchronous clears directly,
so test must hold both pins high while shifting.

Scan and test
=============

The block has full scan in K = 8 chains, and no chain mixes the two clocks.

=======  ===========  ============
Chain    Clock        Flip-flops
=======  ===========  ============
0 to 5   ``clk``      601 each
6        ``clk``      602
7        ``apb_clk``  85
=======  ===========  ============

=========  ===========  =============  ==============  ==============
Mode       ``scan_en``  ``scan_mode``  ``clk``         ``apb_clk``
=========  ===========  =============  ==============  ==============
``func``   0            0              7.27 ns         20 ns
``shift``  1            1              20 ns           20 ns
=========  ===========  =============  ==============  ==============

Each ``scan_out`` is gated by ``scan_en``, so it is low in functional operation. The chip
must hold ``scan_en`` and ``scan_mode`` low outside test. The shift behaviour is given in
the interface manual, Scan and test.

Hand-off views
==============

``make views`` writes the views into ``build/redondela_tv/views/``.

===========================  ==========================================================
File                         Content
===========================  ==========================================================
``redondela_tv.gds``         layout, with the kit's cells and SRAMs merged in
``redondela_tv.lef``         LEF abstract with pins, supply straps and obstructions
``redondela_tv_slow.lib``    Liberty timing view at the slow corner (1.08 V, 125 °C)
``redondela_tv_fast.lib``    Liberty timing view at the fast corner (1.32 V, −40 °C)
``redondela_tv.v``           final netlist
``redondela_tv_slow.spef``   parasitics of the final layout at the slow corner
``redondela_tv_fast.spef``   parasitics of the final layout at the fast corner
``redondela_tv_func.sdc``    constraints of the ``func`` mode
``redondela_tv_shift.sdc``   constraints of the ``shift`` mode
``redondela_tv_pins.txt``    edge pin order
===========================  ==========================================================

Each Liberty view is written with only its corner loaded, because with both the fast view
would take the slow corner's clock-to-output and hide hold misses at the chip level. The
views are written from the ``func`` constraints without ``set_driving_cell``, which would
otherwise count the clock port's driver into each arc. They model the ``func`` mode only,
in which ``scan_en`` and ``scan_mode`` carry no arcs and ``scan_out`` is constant. The
``shift`` mode is timed at the chip level on the netlist with the SPEF and the ``shift``
constraints. The SPEF files come from the sign-off command's extraction.

The SDC files are the constraints the block was built with. They source the sign-off
command's helper for ``at_mean_arrival`` and read only where that command is installed.

Rebuilding
==========

The targets build from a checkout with the installed tools, which are listed in
*Tools*, section Steps. ``make final`` and ``make views`` also call the sign-off command
for the extraction. Results go under ``build/redondela_tv/`` unless ``BUILD`` names
another folder.

================================================  ==============================================
Command                                           Result
================================================  ==============================================
``make final``                                    synthesis through the ECO on the routed layout,
                                                  and the merged GDS
``make views``                                    the hand-off views above
``make picture``                                  ``doc/layout.png``, a picture of the layout
``signoff run signoff/redondela_tv.toml``         the whole sign-off of the block
``make -f Makefile -f scripts/checks.mk checks``  the project's own checks (power, clock gating,
                                                  clock slew, TopMetal2, scan shift, reset)
================================================  ==============================================

Chip-level requirements
=======================

The integrator must provide the following:

* A clock tree that reaches ``clk`` and ``apb_clk`` earlier than the chip's registers at
  the boundary by the latencies under Clock latency.
* ``clk`` and ``apb_clk`` declared asynchronous. Their crossings are inside the block and
  closed there, and no chip path is timed between the two clocks at the block's ports.
* Port timing within the chip side of the budgets, with drivers no weaker than
  ``sg13g2_buf_2`` and loads no larger than the block was closed for.
* Resets of at least the minimum lengths, asserted while both clocks run. They need no
  synchronizer on the chip.
* Test control that holds ``scan_en`` and ``scan_mode`` low in functional operation, sets
  both high for shift with both clocks at 20 ns and both resets high, and connects the
  eight scan inputs and outputs.
* A TopMetal2 grid that lands on the TopMetal1 straps, meets TM2.bR and leaves the block
  its share of the IR-drop budget.

Known limitations
=================

These items are open in this release:

* The block is not signed off. A whole sign-off run on the final layout is still open.
* The power figures are being measured again on the final layout.
* The project's checks of clock gating, clock slew, scan shift and four-state reset
  are listed as open in the README.
* No capture mode (``scan_en`` low with ``scan_mode`` high) is constrained. Only ``func``
  and ``shift`` are timed.
* The known weaknesses of the arithmetic are listed in the specification, Eigensolver.
