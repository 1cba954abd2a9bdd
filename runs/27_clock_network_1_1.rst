Clock network of release 1.1
============================

``make report-clock-network`` (new, ``scripts/clock_network.tcl``) and the split
power classes (``make report-power-classes``) ran at commit 6b9019b's scripts on
the layout and extraction of run 25 (release 1.1, built from e5a5e28), one
OpenROAD session a corner. The report walks each clock from its port through
buffers to the unit gates and the ungated flip-flops (the trunk) and from each
gate down (the gated tree), with wire lengths read from the routed wires.

Unit gates
----------

The clock builder had moved each unit gate to the middle of its registers, so
the gates get their clock 0.36 to 1.34 ns after the pin at the slow corner.
Every enable meets setup with 1.09 ns or more.

==============  ===============  =====  =====  =====  =======  ======  ==========
Unit            Place (um)       Slow   Typ.   Fast   Setup    Hold    Insertion
==============  ===============  =====  =====  =====  =======  ======  ==========
frame store     594.0, 470.6     0.363  0.237  0.165  +1.322   +1.112  1.46
bypass          215.8, 584.0     0.831  0.525  0.350  +1.092   +0.720  1.00
time walk       610.8, 478.2     0.847  0.536  0.358  +1.971   +0.755  1.10
moment unit     1097.0, 720.1    0.805  0.509  0.340  +1.429   +0.722  0.96
eigensolver     1318.8, 395.0    0.807  0.510  0.341  +2.322   +0.793  1.01
conversion      277.2, 516.0     1.072  0.684  0.464  +2.476   +0.733  0.81
egress          1626.5, 440.4    1.084  0.694  0.472  +3.829   +0.544  0.75
register file   189.4, 221.1     1.072  0.684  0.465  +3.595   +0.530  0.77
divider         220.1, 481.9     1.072  0.684  0.465  +3.059   +0.657  0.84
ingress         34.3, 833.5      1.341  0.855  0.578  +2.289   +0.473  0.56
==============  ===============  =====  =====  =====  =======  ======  ==========

Arrivals are at the gate's clock pin in ns, setup at the slow corner and hold
at the fast one, insertion the mean from the gate's clock pin to its registers
at the slow corner.

Trunk and power
---------------

======================  =====  =========  ===========  ===========  ==========
Part of ``clk``         Cells  Wire (um)  Full (mW)    Quarter      Idle
======================  =====  =========  ===========  ===========  ==========
ungated trunk           20     10,600     0.441        0.441        0.441
gated tree              663    103,801    5.352        1.879        0.001
======================  =====  =========  ===========  ===========  ==========

Power is at the slow corner with the bench's activity. With ``apb_clk``'s 5
trunk buffers the trunk is 25 cells (3 of size 1, 2 of size 2, 3 of size 4,
10 of size 8, 7 of size 16), and it draws 0.441 of the 0.609 mW of idle
standard-cell power. The rest of idle is the register clock pins of the 22
ungated flip-flops on ``clk`` and 6 on ``apb_clk`` (0.115 mW), the clock
gates' clock pins (0.016 mW) and leakage (0.037 mW). The trunk's 10.6 mm of
wire, not its cell count, sets its power.

Skew
----

The flip-flop skew of ``clk`` is the spread of the SRAM capture registers. All
other clusters lie within 1.732 to 1.952 ns at the slow corner.

=========================  =====  =====  =====  ==============
Cluster, slow corner (ns)  Min    Mean   Max    SRAM clock pin
=========================  =====  =====  =====  ==============
capture, frame buffer 0    2.066  2.115  2.163  1.796
capture, frame buffer 1    1.495  1.519  1.557  1.884
capture, frame buffer 2    1.496  1.525  1.560  1.915
capture, frame buffer 3    1.609  1.618  1.636  1.915
capture, table             2.328  2.338  2.348  1.851
other flip-flops           1.732  1.826  1.952
ungated flip-flops         1.790  1.811  1.841
=========================  =====  =====  =====  ==============

The skew of 0.854 ns runs from frame buffer 1's capture registers to the
table's. At the typical and fast corners the same two clusters bound it
(0.486 and 0.285 ns). The report of the 150 MHz grade's layout gives the same
pattern (1.550 to 2.589 ns, 35 trunk cells, 11.5 mm of trunk wire, 0.488 mW).
