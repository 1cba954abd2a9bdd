==========================
REDONDELA-TV release 1.4
==========================

Release 1.4 adds ``redondela_tv_lp``, a low-power implementation of the standard grade
of the REDONDELA-TV track vectorizer at 137.5 MHz. It builds the frozen RTL by the same
flow with the clock network that the plan first meant: each unit clock gate stands on
the ungated trunk where its unit's branch leaves it, so that an idle block toggles only
the trunk, the ungated control registers and the synchronizers. It keeps the 1.1 layout's
outline, pins, pin order and LEF abstract but for the antenna figures of the pins, so
that the chip can take it in the same place. The macro and module name stay
``redondela_tv``. Releases 1.1, 1.2 and 1.3 rebuild exactly as before.

**Release 1.4 is not signed off.** Its layout passes every check of its own sign-off
configuration, ``redondela_tv_lp``, in the release record (run 29 in *Runs*) and in its
release bars (run 30), but two of the release's own targets are missed and stand in
``signoff/pending``: idle standard-cell power is 0.465 mW against 0.30, and frame buffer
2's clock pin lies 0.202 ns after its capture registers against 0.15. Release 1.1 remains
the signed-off standard grade and the one recommended for it. Release 1.4 draws less
power at every load and has a quarter of 1.1's flip-flop skew, and a chip that can accept
the two open targets may take it in 1.1's place.

Release 1.4 is built from commit 3dfcade, from which ``make signoff-record`` built and
signed off all four layouts in one run (run 29). The 1.1, 1.2 and 1.3 layouts came out
byte for byte as in release 1.3 (run 25), and this implementation's as the working
folder's last trial (record 28). The commits after it fix a bad-input target of the
150 MHz grade's views and change documents and records.

Changes
=======

* ``flow/impl_lp.mk`` holds the implementation's own settings, and ``make IMPL=lp``
  builds it into ``build/redondela_tv_lp``. ``IMPL`` also selects the 150 MHz grade
  (``flow/impl_150.mk``), and ``GRADE=150`` remains a name for it. ``make signoff``,
  ``signoff-record`` and ``release`` serve the 1.1 layout, the 1.2 recovery, the 150 MHz
  grade and ``redondela_tv_lp`` in turn.
* The trees stage locks each unit gate on the trunk, at the trunk's point nearest to the
  middle of its registers, and moves the ungated flip-flops onto the trunk. The
  ``scan_en`` tree reaches the locked gates' test enables where they stand.
* The clock tree stage pulls the capture trees' clock cells into their channels until
  none moves, balances the capture registers and the SRAM clock pins with the other
  flip-flops, and keeps clock cells out of every later fence pull.
* On the routed layout the sign-off timer writes a plan from the layout's extraction
  (``flow/capture_plan.tcl``), which the ECO carries out: balance buffers are added or
  removed in front of each capture gate, an SRAM clock pin follows its registers, and a
  register far later than the rest has the weakest long-wire buffer on its clock path
  sized up.
* The ECO repairs setup to 0.15 ns in this implementation, for the specification's goal
  of 0.10 ns at sign-off.
* ``make report-clock-network`` gives each unit gate's place, clock arrival, enable slack
  and fan-out, the ungated trunk and the gated tree by cells and routed wire, and the
  flip-flops' arrivals by cluster at three corners. The power report by class shows the
  ungated trunk apart from the gated clock buffers. ``make picture-clock`` draws the
  routed clock network (``doc/clock_network_lp.png``, ``doc/clock_network_1.1.png``).
* ``make IMPL=lp check-lp-targets`` holds the routed layout to this release's own
  targets. ``signoff/redondela_tv_lp.toml`` includes the implementation's locked limits
  and freezes the ports, pins, pin order and outline against the 1.1 layout.
* A variable given on make's command line no longer reaches another implementation's
  sub-make, and ``make -n signoff`` no longer runs the sign-off command
  (``make check-make-isolation`` and its failing case).

No RTL change was needed: every enable path closed with its gate where the power needs
it. The floorplan, the memory placement, the pins and the outline are those of release
1.1.

Results
=======

All figures are from run 29 at the specification's corners, OCV and uncertainties, on the
routed layouts, with the bench's activity for power. *Speed grades side by side*
(``doc/grade_comparison.rst``, ``make compare-grades``) gives every figure of both
layouts and of the 150 MHz grade.

==============================================  ===============  ===================  ==========
Figure                                          Release 1.1      ``redondela_tv_lp``  Target
==============================================  ===============  ===================  ==========
setup, func, slow (sign-off)                    +0.423 ns        +0.282 ns            ≥ 0.10
hold, fast (sign-off)                           +0.115 ns        +0.101 ns            ≥ 0
full load, slow                                 31.72 mW         31.44 mW (-0.9%)     ± 1%
quarter load, slow                              11.04 mW         10.91 mW             ≤ 11.04
idle, slow                                      0.609 mW         0.465 mW             ≤ 0.30
idle and quarter load, share of full load       1.9%, 34.8%      1.5%, 34.7%          15%, 40%
ungated clock trunk, every load, slow           0.441 mW         0.299 mW
gated clock buffers, full load, slow            5.352 mW         5.143 mW
standard-cell power of sign-off's workload      30.84 mW         30.53 mW             ≤ 31.15
standard-cell area                              666,607 µm²      666,015 µm²          ≤ 673,273
flip-flop skew of ``clk``, slow, typ., fast     0.854, 0.486,    0.224, 0.142,        ≤ 0.40
                                                0.285 ns         0.117 ns             (slow)
mean insertion at the flip-flops, slow          1.825 ns         1.795 ns
SRAM clock pins against their registers, slow   -0.49 to +0.39   -0.11 to +0.20 ns    ± 0.15
SRAM clock pins against their registers, fast   -0.18 to +0.13   -0.06 to +0.04 ns    ± 0.15
ungated trunk of ``clk``: cells, wire           20, 10,600 µm    34, 5,569 µm
gated tree of ``clk``: cells, wire              663, 103,801 µm  730, 106,511 µm
hold buffers                                    823              761
cells after routing                             46,637           46,804
flip-flops behind clock gates                   99.35%           99.35%               ≥ 90%
==============================================  ===============  ===================  ==========

The unit gates, at the slow corner unless named:

==============  ===============  ======================  ======  =======  ==========
Unit            Gate (µm)        Clock arrival (ns)      Enable  Enable   Insertion,
                                 slow / typ. / fast      setup   hold     mean (ns)
==============  ===============  ======================  ======  =======  ==========
frame store     373.2, 463.1     0.261 / 0.160 / 0.102   +0.683  +1.059   1.514
time walk       91.9, 546.2      0.618 / 0.375 / 0.237   +2.597  +0.827   1.189
bypass          164.9, 489.5     0.821 / 0.497 / 0.312   +0.756  +0.867   0.942
eigensolver     1201.7, 466.8    0.897 / 0.553 / 0.358   +2.917  +0.763   0.885
moment unit     1262.2, 481.9    0.897 / 0.554 / 0.358   +1.036  +0.819   0.877
register file   204.2, 463.1     1.114 / 0.696 / 0.459   +3.272  +0.565   0.758
conversion      305.0, 463.1     1.109 / 0.691 / 0.455   +3.402  +0.757   0.727
egress          1254.0, 481.9    1.105 / 0.687 / 0.451   +3.005  +0.583   0.721
ingress         16.1, 602.9      1.303 / 0.819 / 0.543   +1.629  +0.657   0.521
divider         235.4, 463.1     1.303 / 0.819 / 0.543   +3.177  +0.582   0.568
==============  ===============  ======================  ======  =======  ==========

Positions are cell centres. In 1.1 the same gates stood in the middle of their registers
and got their clock 0.36 to 1.34 ns after the pin (record 27).

The LEF abstract equals the 1.1 layout's but for the antenna figures of 264 of the 495
pins, which follow this layout's port buffers and pin wires, and the pin order is equal
(``make IMPL=lp check-views``). Equivalence of the final netlist with the RTL is proved in
two steps (``make IMPL=lp equivalence``), every scan chain shifts, and no control output
is unknown after reset.

What limits the implementation
==============================

The flip-flop skew of 1.1 was the spread of the SRAM capture registers, and three faults
made it, each hiding the next (record 28). A fence pull after the balance moved the
capture trees' root buffers into the channels; kept out, a capture gate of drive 1 drove
its first buffer across the memory column; and the balance stopped at the inverters that
the builder had put into the capture trees. With all three mended, the tree stage lands
within about 0.11 ns of the routed arrivals, and the routed plan trims the rest.

Idle power is the open target. The ungated trunk still draws about 0.30 mW of the
0.465 mW. The tree builder gives each unit gate the arrival that its own subtree asks,
so the trunk zig-zags between the west and east ends (about 4.5 of its 5.6 mm of wire),
and 18 of its ``sg13g2_buf_1`` cells delay the 22 ungated flip-flops to the tree's
insertion delay. Their clock pins, the gates' clock pins and leakage add 0.167 mW whatever
the trunk. A trunk that reached every gate at one early depth and carried the units'
balance behind the gates was tried (run 10 of record 28) and stopped at legalization; a
next attempt would build the trunk by hand along the planned line, put the ungated
flip-flops behind one short delay chain each at the west and east ends, and add the
balancing delay behind the gates, where it stops with them.

Frame buffer 2's clock pin lies 0.202 ns after its capture registers at the slow corner.
The routed plan moved frame buffer 3's clock pin up onto a net below the memory column
that frame buffer 2's clock path shares, and it judges each pin alone; a plan that reads
the arrivals again after each move, or a clock buffer for each memory beside its pin in
the channel, would close it.

The same network at 150 MHz
===========================

The network was not built for the 150 MHz grade. From this release's figures, at 6.667 ns:

* The unit gates' enables lose the period's 0.603 ns. The frame store's enable, the
  tightest at +0.683 ns here, would keep about +0.08 ns, so the frame-store gate
  would have to move towards its enable's source, the conversion registers 760 µm west,
  at the cost of a longer gated branch.
* The SRAM read paths gain from the balance. With every memory clock pin within 0.2 ns
  of its capture registers, the read path keeps about 1.13 - 0.60 - 0.2 ≈ 0.3 ns at the
  slow corner, against 1.3's per-memory balance, which spread the memories by 0.58 ns
  and cost 116 hold buffers.
* Idle power scales with the clock: about 0.51 mW against the 150 MHz grade's
  0.666 mW, and full load about 9% above this release's.
* The flip-flop skew would stay near this release's, against 1.04 ns in release 1.3.

The grade's own limit, the eigensolver's select fanout at +0.080 ns, does not depend on
the clock network.


Open items
==========

* Idle standard-cell power, 0.465 mW against 0.30 (``signoff/pending``), and frame
  buffer 2's clock pin, 0.202 ns after its capture registers against 0.15
  (``signoff/pending``), as above. The implementation is therefore not signed off.
* The capture registers are balanced in the tree stage to within about 0.11 ns of the
  routed arrivals, and the rest is trimmed on the routed layout; a balance in the tree
  stage alone did not hold through routing in any attempt.
* ``scan_en`` reaches its last sink later than in 1.1: at the slow corner 1.05 to 2.24 ns
  through up to 13 repeaters, with 0.459 ns of slew at a sink, against 0.97 to 2.08 ns,
  10 repeaters and 0.393 ns in the 1.1 tree. The latest sink, ``_36979_/B1``, is one of
  the 13 sinks that are neither scan inputs nor gates, and the cause of its extra
  repeaters was not traced. The shift view still asks only 1.546 ns of ``scan_en`` setup,
  but the tree is not as good as 1.1's. The core reset tree is slightly faster (1.10 to
  1.83 ns against 1.15 to 1.86 ns).
* The frame store's gate enable keeps +0.683 ns of setup at the slow corner, the least of
  the gates, so a faster clock would need its gate moved towards the enable's source.
* The tree builder leaves inverters in the gated trees (558 of the 730 gated cells of
  ``clk``), which the standard grade's tree does not use; sign-off's clock checks pass
  on them.
* Every item listed for releases 1.1 to 1.3 that concerns the RTL, the bench or the
  standard grade stays open as listed there.
