Worst paths by class
====================

``make report-paths`` times the final layout with its own extraction, one
session for each mode and corner, and records the worst path of each class:
``func`` and ``shift`` for setup at the slow corner and for hold at the fast
corner. A class is a set of paths found by its start and end objects, and the
script fails if a class matches no path. Register classes end at the D pins,
so that the scan stitching into SCD is left to the whole-design lines. These
figures are from the final layout of the closing run (run 15, commit
162bd73); the same layout, built in a working folder before, gave the same
figures. Slacks in ns; cells are logic, buffers and inverters; skew is the
capture clock arrival less the launch one:

::

    mode  corner  check class          slack logic  buf  inv   wire   skew  startpoint -> endpoint
    func  slow    setup moment_sum    +0.828    26    1    5  0.041 -0.156  u_moment_unit.product_first -> u_moment_unit.sum_yy[41]
    func  slow    setup eigen_loop    +0.307    14    0    4  0.039 -0.166  u_eigen_solver.phase[0] -> u_eigen_solver.g_lane[0].u_lane.op_positive
    func  slow    setup sram_read     +0.801     0    0    0  0.001 -0.501  u_frame_store.u_frame_ram3.u_macro/A_DOUT[31] -> u_frame_ram3.rdata[31]
    func  slow    setup hit_in        +1.172     2    3    2  0.029      -  hit_valid (port) -> u_hit_ingress.ing_row[4]
    func  slow    setup track_out     +2.313     0    1    0  0.009 +0.052  u_track_egress.trk_valid -> trk_valid (port)
    func  slow    setup track_ready   +1.074     4    4    1  0.029      -  trk_ready (port) -> u_track_egress.out_word[55]
    func  slow    setup bypass_in     +2.365     0    1    0  0.018      -  byp_in_data[32] (port) -> u_bypass_pipe.stage_data[32]
    func  slow    setup bypass_stage  +4.591     0    0    2  0.053 -0.249  u_bypass_pipe.stage_valid -> u_bypass_pipe.byp_out_valid
    func  slow    setup bypass_out    +2.681     0    1    0  0.009 -0.031  u_bypass_pipe.byp_out_data[15] -> byp_out_data[15] (port)
    func  slow    setup gate_enable   +1.085     1    0    2  0.056      -  byp_in_valid (port) -> u_bypass_pipe.u_clock_gate.u_cell/GATE
    func  slow    setup core_to_apb   +5.674     2    0    0  0.013      -  u_reg_file.ack_rdata[16] -> u_apb_bridge.rdata_hold[16]
    func  slow    setup apb_to_core   +1.233    13    1    4  0.031      -  u_apb_bridge.addr_hold[9] -> u_reg_file.ack_rdata[12]
    func  slow    setup all           +0.224    28    2    2  0.039 -0.131  u_hit_ingress.ing_valid -> u_reg_file.hits[30]
    func  fast    hold  moment_sum    +0.254     2    0    0  0.002 +0.071  u_moment_unit.sum_zz[34] -> u_moment_unit.sum_zz[34]
    func  fast    hold  eigen_loop    +0.240     1    0    1  0.001 +0.073  u_eigen_solver.g_lane[0].u_lane.op_a[12] -> (itself)
    func  fast    hold  sram_read     +1.699     0    0    0  0.000 +0.162  u_time_walk.u_table_ram.u_macro/A_DOUT[23] -> u_table_ram.rdata[23]
    func  fast    hold  bypass_out    +0.144     0    0    0  0.002 +0.030  u_bypass_pipe.byp_out_data[89] -> byp_out_data[89] (port)
    func  fast    hold  all           +0.116     1    0    1  0.004      -  apb_wdata[4] (port) -> u_apb_bridge.req_wdata[4]
    shift slow    setup scan_chain    +9.896     1    1    0  0.047 +0.001  u_hit_ingress.ing_count[1] -> scan_out[6] (port)
    shift slow    setup all           +4.980     1   46    0  0.327      -  rst_n (port) -> u_frame_store.u_frame_ram0.read_q/RESET_B
    shift fast    hold  scan_chain    +0.131     0    0    0  0.001 +0.116  u_bypass_pipe.byp_out_data[91] -> u_bypass_pipe.byp_out_data[53]/SCD
    shift fast    hold  all           +0.116     1    0    1  0.004      -  apb_wdata[4] (port) -> u_apb_bridge.req_wdata[4]

The hold lines of the other port classes lie between +0.203 and +0.234 ns.
The whole-design lines equal the sign-off command's figures of the same
layout (+0.224 ns setup, +0.116 ns hold). The APB crossing classes are the
``set_max_delay`` bounds of one core period between the clocks, whose hold is
a false path. The second-moment accumulate, a known risk of the
specification, has 0.83 ns to spare through 32 cells from the product
register to ``sum_yy[41]``.

Going faster
------------

To first order a path reaches zero slack at 7.27 ns less its slack. The
worst path is not in a class: it is the hit counter's increment, from
``u_hit_ingress.ing_valid`` through a ripple chain of 28 cells to
``u_reg_file.hits[30]``, at +0.224 ns. An ``sg13g2_inv_1`` early in it drives
115 fF with a 0.72 ns slew. The eigensolver's operand path (+0.307 ns, a
``sg13g2_a21oi_1`` driving 68 fF with a 0.90 ns slew, then two ``nand4``
levels), the SRAM read (+0.801 ns) and the moment accumulate (+0.828 ns)
follow.

The first change for a faster clock would be the event counters of the
register file: a counter that takes its increment from a registered
``ing_valid`` and splits its carry into a low and a high half needs one
register more a counter and takes the path out of the top. This is an RTL
change after the freeze, and the report names it for that case only. The
eigensolver's operand path comes next. It is cell-bound, not wire-bound, and
repair sizes such drivers only when a path misses its target. A larger gain
there needs zero and sign flags kept beside the matrix and vector registers,
so that the lane selects flags instead of testing two 24-bit operands. The
SRAM read has no cell between the macro and its capture register: the
macro's clock-to-output takes 5.50 ns, and the clock reaches the memory
0.50 ns after the capture register, because the memory clock pin sits behind
the frame store's unit gate and five tree stages while the capture registers
sit behind their own capture gate. Bringing the memory clock level with the
capture registers would gain that half nanosecond.

Not checked: the typical corner was not timed for paths, and recovery and
removal at the asynchronous clears appear only in the whole-design lines.
Each script was seen to fail once on a bad input (``make
report-paths-fails report-clocks-fails``): the path report on constraints
without the hit port's input delays, and the clock report on a clock defined
on ``hit_valid``, which reaches no sink.
