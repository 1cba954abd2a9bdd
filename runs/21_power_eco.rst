Power and area recovery on the 1.1 layout
=========================================

The recovery starts from the release-1.1 database that the unchanged flow
rebuilds, and from that layout's extraction. Ideas were first judged in trial
sessions that stopped before routing, on the flow's own figures; the attempts
after them ran the whole recovery, and sign-off's slack, electrical and frozen
checks and the project's power check judged each routed result. The trial
scripts were scratch copies of the recovery and are not kept; their figures are.

The recovery's sign-off configuration was first read by ``signoff validate``,
which found its keys and limits valid, and ``signoff lock`` passed with it
beside the main configuration.

Trials, before routing
----------------------

Setup guard 0.12 ns and hold margin 0.10 ns throughout. Area is standard-cell
area, 666,607 µm² on the 1.1 layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Area, µm²
     - Result
   * - 1
     - downsizing alone (``repair_timing -recover_power``)
     - 661,440
     - 1,621 cells smaller, 117 larger, 37 hold buffers; -0.78%
   * - 2
     - every repair buffer with at least 0.5 ns of slack removed (2,364),
       slew and fanout repaired, then downsizing and hold
     - 658,194
     - the repair put 1,856 buffers back on 818 nets, 783 of them for the
       fanout limit of 8
   * - 3
     - repair buffers removed one by one, slackest first, only where the
       driver then drives 8 loads or fewer (796 removed, 1,609 kept for
       fanout); then downsizing and hold
     - 656,499
     - -1.52%; power at the slow corner on estimated wires and the 1.1
       activity, 31.70 against 31.98 mW on the same estimate (-0.9%)
   * - 4
     - as 3, and every hold buffer removed and hold repaired again
     - 656,067
     - 823 hold buffers out, 412 back, most of them delay cells
   * - 5
     - as 4, and the port buffers removable too
     - 655,252
     - not taken: the port buffers are the block's interface, and their
       removal changes the pin capacitance that the chip sees
   * - 6
     - inverter pairs that could go, counted
     - 
     - 67 pairs, 985 µm²; not worth an edit of its own

The clock network and the registers take 72% of full-load power (run 20), so
every trial was bounded to about 1% of power and 1.5% of area before routing.

Attempts, routed
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Sign-off (slack, electrical, frozen)
     - Area, µm²
     - Power, slow corner, mW (full, quarter, idle)
   * - 1 (working copy before fa374fe)
     - trial 3 with the changed nets routed, then the layout extracted in the
       same session and inputs over their slew limit buffered
     - fail: 38 pins over their slew limit, the worst
       ``u_frame_ram2`` ``A_ADDR[2]`` at 1.536 ns (limit 0.595); setup
       -0.312 ns
     - 656,820
     - 31.557, 10.974, 0.613
   * - 2 (working copy before fa374fe)
     - nets on memory pins held through the recovery; each repair round in a
       session of its own on a fresh extraction
     - pass, +0.214 / +0.114 ns
     - 657,526
     - 31.478, 10.953, 0.611
   * - 3 (fa374fe)
     - hold buffers judged one by one on the 1.1 extraction instead of kept
     - pass, +0.218 / +0.117 ns
     - 657,234
     - 31.462, 10.945, 0.609
   * - 4 (775e169)
     - the cells that feed the trees frozen, the memory nets freed for the
       repair rounds, a third repair round
     - pass, +0.224 / +0.117 ns
     - 657,261
     - 31.457, 10.944, 0.608

In attempt 1 the session read the new extraction under the names of the old
one, and its figures did not move (setup +0.142 ns before and after routing).
A new session on the same files saw 27 pins over their slew limit and
-0.29 ns of setup, as sign-off did. The worst pin's net was routed from a new
hold buffer at (685, 478) east to x = 1091 and back to the memory at
(696, 751), about 1.4 mm for 0.3 mm of distance, because the incremental
route found the memories' pin edge full. The nets on memory pins therefore
keep their wires through the recovery, and the repair rounds that follow read
a fresh extraction in a session of their own (``tools/logs/session_parasitics.txt``).

Attempt 2 met every target but idle, 0.611 mW against 0.609. The clock tree up
to the unit gates, which alone toggles when idle, drew 0.4435 mW against
0.4406: its wires are as they were, but the rerouted nets beside them add
capacitance (``clknet_2_1__f_clk`` 15 fF more). Attempt 3 touched other nets,
and the trunk then drew 0.4412 mW; the idle figure of 0.6085 mW is under 1.1's
0.6088 mW by 0.3 µW, a margin that depends on where the router puts a few
wires.

Attempt 4 is release 1.2. Its recovery removed 753 of 2,470 repair buffers
(1,609 kept for the fanout limit, 107 refused by the timer as constrained, 1
on a port) and 136 hold buffers, and downsizing took 4,289 µm² at a margin of
0.13 ns after the first try at 0.12 ns was taken back (it ended at 0.118 ns).
Hold repair then added 168 buffers. The changed nets, 3,218, were routed again;
the first repair round buffered 6 pins and rerouted 46 nets, the second buffered
one memory input, and the third had nothing to repair. Sign-off's frozen check
counts 217 cells added, 889 removed, 1,417 resized, 44 moved and 5,169 nets
rerouted.

Results against the targets
---------------------------

========================================  ===========  ===========  ======
Target                                    1.1          1.2          Met
========================================  ===========  ===========  ======
full-load power, at most 30.13 mW         31.722 mW    31.457 mW    no
quarter-load power, at most 11.04 mW      11.041 mW    10.944 mW    yes
idle power, at most 0.609 mW              0.6088 mW    0.6083 mW    yes
standard-cell area, at most 653,300 µm²   666,607 µm²  657,261 µm²  no
setup, func, slow, at least 0.10 ns       +0.423 ns    +0.224 ns    yes
setup, shift, slow, at least 0.10 ns      +0.505 ns    +0.478 ns    yes
========================================  ===========  ===========  ======

The full-load figure is 0.83% under 1.1 and the area 1.40% under. The three
methods that could reach the targets each fell short before routing (trials
1, 2 and 3 to 4), and the routed attempts 2 to 4 confirm the figures. The
cause is the one that run 20 gives: the classes that the recovery may change
draw 28% of full load, the repair and hold buffers hold 39,875 µm² and the
cells that could be smaller 6,425 µm² more, and the fanout limit keeps two
thirds of the repair buffers. Both targets stand
open in ``signoff/pending``.

Not checked here: the power of the trials, which used estimated wires and the
1.1 activity. Each attempt's power comes from ``make check-power`` on its own
routed netlist.
