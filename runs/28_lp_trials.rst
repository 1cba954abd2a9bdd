Low-power implementation: trials and attempts
=============================================

Every attempt below is a ``make IMPL=lp final`` in the working folder, from
commits c2a7991 to 85f7950 and the uncommitted states between them, each read
by ``make IMPL=lp report-clocks report-clock-network``, the power check and
``signoff run --only slack,electrical`` on the finished layout. Attempt logs
are kept outside the repository. Skew is the flip-flop skew of ``clk`` at the
slow corner, power is standard-cell power at the slow corner with the bench's
activity.

Unit gates on the trunk
-----------------------

The trees stage locks each unit gate at the trunk's point nearest to the
middle of its registers, before the ``scan_en`` tree is built, and the
clock builder leaves locked cells where they stand (run 3 on, positions
unchanged in the routed layout).

==============  ==============  ======================  ==========================
Unit            Gate (um)       Registers' middle (um)  Worst enable start point
==============  ==============  ======================  ==========================
ingress         12.0, 601.0     30.3, 835.8             ``hit_valid`` pin
time walk       87.8, 544.3     215.5, 714.1            core reset synchronizer
bypass          160.8, 487.6    247.0, 603.3            ``byp_in_valid`` pin
register file   200.2, 461.2    180.6, 215.6            core reset synchronizer
divider         231.4, 461.2    231.5, 473.6            core reset synchronizer
conversion      301.0, 461.2    300.8, 457.3            time-walk output valid
frame store     369.1, 461.2    369.2, 696.8            conversion registers
eigensolver     1197.6, 464.9   1229.3, 353.5           core reset synchronizer
egress          1249.9, 480.1   1617.8, 432.3           core reset synchronizer
moment unit     1258.1, 480.1   1244.6, 806.5           frame-store read buffer
==============  ==============  ======================  ==========================

Attempts
--------

==  ====================================================  =====  ======  ======  ===============================
#   Change                                                Skew   Idle    Setup   Result and cause
==  ====================================================  =====  ======  ======  ===============================
3   gates locked on the trunk; capture registers          0.794  0.617   +0.523  the balance held until the
    balanced in the tree stage on the sign-off                                   second fence pull moved the
    timer's estimate model                                                       capture trees' root buffers
                                                                                 (up to 405 um)
4   balance moved to the ECO on the routed                1.055  -       -0.586  moves hung 600 um of wire on
    extraction, late pins moved up their paths                           (flow)  the frame store's root net
5   router's own estimate; clock cells kept out of        0.934  -       +0.198  a capture gate (drive 1) drove
    later fence pulls                                                    (flow)  230 um across the SRAM column
                                                                                 to its first buffer, 0.96 ns
6   capture trees pulled into their channels until none   0.628  -       +0.403  the balance read the first
    moves; ungated flip-flops moved onto the trunk                       (flow)  inverters of the capture trees
                                                                                 as their registers and added
                                                                                 six buffers too many
9   registers found through inverters; balance buffers    0.221  0.460   +0.081  met skew and memory pins; setup
    trimmed in the ECO by a plan that the sign-off                               missed the 0.10 goal on one
    timer writes from the routed extraction                                      hit-conversion path
10  trunk built again without the gates' insertion        -      -       -       stopped: legalization 211 to
    delays, delay chains behind the gates                                        386 sites short; the ungated
                                                                                 flip-flops needed 130 to 184
                                                                                 buffers of delay
11  repair margin 0.15 ns in every stage                  0.480  0.561   +0.326  a table register late by 0.38
                                                                                 ns; electrical fails at two
                                                                                 memory pins
13  repair margin 0.15 ns in the ECO only                 0.473  -       +0.386  a table output over 64 fF
14  late registers' weakest long-wire buffer sized up;    0.277  0.561   +0.384  hold -0.079 ns at a memory
    memory pins follow their registers                                           address behind a new memory
                                                                                 clock buffer
15  clock cells pulled only into the channels; memory     0.219  0.465   +0.554  slack and electrical pass;
    pins act only beyond 0.10 ns                                                 frame buffer 3's clock pin
                                                                                 +0.189 ns
16  late pins may move up to 250 um                       0.224  -       +0.55   kept; frame buffer 2's clock
                                                                                 pin +0.202 ns
==  ====================================================  =====  ======  ======  ===============================

Setup is the sign-off command's slow-corner figure where it ran, else the
router's ECO report (flow). Runs 7, 8 and 12 repeated a state with one
change that decided nothing (a trim at global route, which had the same
inverter fault as run 6; the plan before its name fix; run 11 again).

What decided the skew
---------------------

Three faults made the capture registers' skew, and each hid the next. The
second fence pull moved the capture trees' root buffers into the channels
after the balance (run 3). Kept out, a capture gate drove a long wire across
the memory column (run 5), so the capture trees are now pulled into their
channels until no clock cell moves, and stay there. The balance then stopped
at the inverters that the builder had put into those trees (runs 6 and 7).
With the registers found through inverters the tree stage lands within
0.11 ns of the routed arrivals, and the ECO trims the rest (run 9 on).

What limits idle power
----------------------

Idle power fell from 0.617 to 0.460 mW (run 9), against 0.30. The ungated
trunk draws 0.29 to 0.30 mW of it with 38 cells and 5.5 mm of wire (run 9,
run 15). Of that wire, about 4.5 mm is the builder zig-zagging between the
west and east ends to give each unit gate the arrival that its own subtree
asks, and 18 of the 34 ``clk`` trunk cells are ``sg13g2_buf_1`` that delay
the 22 ungated flip-flops to the tree's insertion delay. The rebuilt trunk of
run 10 reached every gate at one depth with 3.7 mm of estimated wire, but
left the ungated flip-flops 1.6 to 1.8 ns early, so that their delay chains
would have added 130 to 184 ungated buffers. Its legalization failed: in the
first try the second tree pass had put 96 buffers on the bypass output paths
and filled the bypass output fence to 106%, and the cause of the later
shortfall was not traced. The attempt was stopped before its power was
measured. The register clock pins of the ungated
flip-flops (0.114 mW), the gates (0.016 mW) and leakage (0.037 mW) are
0.167 mW of idle power whatever the trunk.

The tree before routing
-----------------------

Before routing, the power check read the tree stage's layout of run 16 with
parasitics estimated from the placement (``make check-power`` with empty
``CHECK_SPEF_*``, ideal clocks, so an estimate): 29.79 mW at full load,
10.24 mW at quarter load and 0.349 mW idle at the slow corner, against
30.20, 10.35 and 0.406 mW for release 1.1's tree stage read the same way. The
planned tree thus carried no more full-load clock capacitance than 1.1's,
and the routed full load stayed within 1% of 1.1's in every trial that the
power check read (31.44 to 31.91 mW against 31.72).

The placed layout of run 16 by path class (``make IMPL=lp
report-paths-placed``, ideal clocks): every class met setup at the slow
corner, the worst +0.778 ns in the eigensolver's accumulation; hold is not
yet repaired there.

The whole sign-off of run 16 in the working folder passed 29 checks, DRC with
the extra rules, LVS, antennas, IR drop, power and the goals among them
(setup +0.282 ns, hold +0.101 ns, standard-cell power of the workload
30.53 mW, standard-cell area 666,015 um2). Its ``frozen`` check could not
run, since the working folder held no 1.1 layout, and its ``record`` check
had no row yet; both run in the clean record (run 29).
