The 150 MHz grade: trial at 6.667 ns and fixes at their cause
=============================================================

The grade ``redondela_tv_150`` is the frozen RTL built by the same flow with
``clk`` at 6.667 ns in ``func`` (``make GRADE=150``, settings in
``flow/grade_150.mk``, build folder ``build/redondela_tv_150``). Every run
below was made in a working folder on commits 76004fe to 67309ea, with the
layout stages rebuilt from the stage that changed; the flow takes about two
minutes from synthesis to the GDS. Slacks are in ns, at the slow corner for
setup and the fast corner for hold, from ``make report-paths`` on the routed
layout's own extraction (which equals sign-off's), or from ``make
report-paths-placed`` on the placed layout. The classes are those of run 14;
"skew" is the capture clock arrival less the launch one. Per-memory clock
figures come from ``make report-clocks`` (``timing/clocks/sinks_slow.txt``):
the memory's clock pin against the mean of its capture registers.

Attempt logs, reports and the sign-off report of trial 2 are kept beside the
working folder, outside the repository.

Trial at placement
------------------

Synthesis read the constraints at the grade's period (its log: "period
6.667"): 41,098 cells against 40,715 at 7.27 ns, and 4,155 µm² more. At
placement, with ideal clocks and wires estimated from the placement, every
class met setup (``report-paths-placed``):

::

    class          slack   class          slack   class          slack
    moment_sum    +0.966   hit_in        +1.501   bypass_stage  +3.685
    eigen_loop    +0.613   track_out     +1.274   bypass_out    +2.642
    sram_read     +0.541   track_ready   +0.880   gate_enable   +2.145
    all           +0.541   bypass_in     +2.075   apb_to_core   +1.022

Hold was not yet repaired at that stage (worst −0.198 ns into the table
memory's data input), as the flow repairs it after the tree.

Trial 1: the unchanged flow at 6.667 ns, routed
-----------------------------------------------

::

    func  slow  setup  moment_sum   +0.724   24 logic  u_moment_unit.product_first -> sum_zz[41]
    func  slow  setup  eigen_loop   +0.080   29 logic  u_eigen_solver.prep[8] -> row_value[0][25]
    func  slow  setup  sram_read    +0.029   skew -0.707  u_frame_ram2.u_macro/A_DOUT[29] -> rdata[29]
    func  slow  setup  track_ready  +0.548   trk_ready (port) -> u_track_egress.out_word[40]
    func  slow  setup  gate_enable  +0.610   u_moment_unit.rd_addr[3] -> u_clock_gate.u_cell/GATE
    func  slow  setup  all          +0.029   (the SRAM read)
    func  fast  hold   all          +0.112
    shift slow  setup  all          +0.366   scan_en (port) -> scan_out[7] (port)

The first-order estimate of run 14 had the eigensolver loop and the hit
counter missing by 0.2 to 0.4 ns. Neither did, because synthesis at the
grade's period mapped and sized them for it:

- The hit counter path (``u_hit_ingress.ing_valid`` to
  ``u_reg_file.hits[30]``, +0.224 ns at 7.27 ns in run 14) has +1.270 ns at
  6.667 ns. The ``sg13g2_inv_1`` that drove 115 fF is gone: synthesis built
  the increment as a chain of ``and3``/``and4`` and ``nand2``/``nor2`` cells,
  none driving more than 40 fF.
- The eigensolver's operand path (+0.307 ns at 7.27 ns in run 14, with an
  ``sg13g2_a21oi_1`` driving 68 fF at 0.90 ns slew) has +0.080 ns; its worst
  path now starts at the select register ``u_eigen_solver.prep[8]``, whose
  fanout tree of ten buffer and inverter levels takes 1.67 ns before the
  first gate, no cell on it slewing beyond 0.11 ns.

The SRAM read was the worst path. Its capture registers sat behind their
capture gate, which the tree builder hangs near the root of the frame store's
tree, and were clocked well before their memory (``make report-clocks``, a
rerun of this trial with the ECO change below):

::

    memory       memory clock   capture registers (mean)   memory late by
    frame_ram0   2.091          1.698                      +0.393
    frame_ram1   2.061          1.701                      +0.360
    frame_ram2   2.060          1.586                      +0.474
    frame_ram3   2.074          1.942                      +0.132
    table_ram    2.146          2.539                      -0.393

The memory's clock-to-output (5.47 ns at the slow corner) does not scale with
the period, so the read path loses the whole difference.

Trial 2: capture gates moved down to the memory's level, at the tree
--------------------------------------------------------------------

Cause addressed: the capture registers early. After the tree was built, each
capture gate was moved onto the net of its memory's clock path at which the
gate and its branch reach the registers after as many stages as the memory.

- The SRAM read went to +0.225 ns and the flip-flop skew from 1.037 to
  0.935 ns, the capture registers now at 2.00 to 2.89 ns.
- It clocked 224 registers later than the scan flops that shift into them:
  the hold cells rose from 1,018 to 1,405 (691 in the ECO alone), crowding
  the memory channels.
- Sign-off's slack, electrical, clocks, constraints, exceptions and SDC
  checks on it (``--only``): slack passed (+0.080 / +0.118 ns), electrical
  failed on one pin, ``u_frame_ram3.u_macro/A_ADDR[6]`` at 0.632 ns against
  0.595 ns. The ECO's slew buffer for that pin had been placed on the pin,
  which lies on the memory's edge, outside the channel's fence, and
  legalization moved it 200 µm south, below the table memory.

Fix kept from this trial: the ECO's pin buffer now stands 2 µm outside the
nearest memory edge, in the channel that the pins face, and joins that
channel's fence (``flow/eco.tcl``). The standard grade's ECO inserts no such
buffer, so its layouts do not change.

Trial 3: trial 2 with each memory's capture registers as one scan run
---------------------------------------------------------------------

Cause addressed: the hold cells on the scan links into the later capture
registers. The stitching kept each memory's capture registers together in one
run, so that only the links into and out of a run crossed clocks. The global
route stage stopped in its detailed placement, 45 sites short, after its hold
repair had found no room in the rows for more hold cells (the log lines are in
the tool notes' log excerpts). The stitching change was taken back with trial
2's gate moves.

Trial 4: memory clock pins moved up, at the tree, by stage count
----------------------------------------------------------------

Cause addressed as the issue puts it: the memory clocked late, with the
capture registers left where the tree puts them. Each memory clock pin went
onto the net of its own clock path after as many stages as its capture
registers. The offsets on the routed layout were +0.20, +0.27, +0.11, +0.30
and −0.36 ns, the SRAM read +0.111 ns, and the worst path +0.065 ns (from
``u_table_ram.rdata[24]`` to ``u_time_walk.tw_time[13]``). Stage delays differ
between branches, and the repairs after the tree change both branches: at the
end of the tree stage, with wires estimated, the offsets read +0.385,
+0.315, +0.440, −0.012 and −0.038 ns, against +0.393, +0.360, +0.474, +0.132
and −0.393 ns on the routed layout of trial 1. No count of stages, and no
reading before routing, predicts the routed arrivals well enough.

Trial 5 (kept): memory clock pins moved up in the ECO, on the routed extraction
-------------------------------------------------------------------------------

``flow/capture_clocks.tcl``, run by ``flow/eco.tcl`` when the grade sets
``ECO_BALANCE_MEMORY_CLOCKS``: each memory whose clock pin lies later than the
mean of its capture registers moves up its own clock path, onto the net whose
driver switches nearest that mean less 30 ps for the new wire. No cell is
added; three tree buffers left without a load were removed. The ECO's repairs
and reroute follow as before. The ECO log:

::

    memory clock u_frame_ram0: 2.186 ns, its 48 capture registers 1.785 ns; moves to clknet_5_0_0__00325_ (1.790 ns)
    memory clock u_frame_ram1: 2.167 ns, its 48 capture registers 1.788 ns; moves to clknet_5_2_0__00325_ (1.789 ns)
    memory clock u_frame_ram2: 2.165 ns, its 48 capture registers 1.668 ns; moves to clknet_4_1_0__00325_ (1.577 ns)
    memory clock u_frame_ram3: 2.180 ns, its 48 capture registers 2.041 ns; moves to clknet_6_11__f__00325_ (1.964 ns)
    memory clock u_table_ram:  2.257 ns, its 32 capture registers 2.665 ns; the pin stays

On the routed layout (``make report-clocks``):

::

    memory       memory clock   capture registers (mean)   memory late by
    frame_ram0   1.781          1.697                      +0.085
    frame_ram1   1.827          1.701                      +0.126
    frame_ram2   1.569          1.586                      -0.017
    frame_ram3   2.011          1.942                      +0.069
    table_ram    2.145          2.540                      -0.395

and the paths:

::

    func  slow  setup  sram_read    +0.391   skew -0.335  u_frame_ram1.u_macro/A_DOUT[30] -> rdata[30]
    func  slow  setup  eigen_loop   +0.080   u_eigen_solver.prep[8] -> row_value[0][25]
    func  slow  setup  moment_sum   +0.722
    func  slow  setup  all          +0.080   (the eigensolver loop)
    func  fast  hold   all          +0.118   apb_wdata[31] (port) -> u_apb_bridge.req_wdata[31]
    shift slow  setup  all          +0.355   scan_en (port) -> scan_out[7] (port)

The table memory already lies 0.395 ns before its capture registers, which
the read path gains, so its pin stays. Hold cells: 939 (1,018 in trial 1,
823 in the 1.1 layout). The SRAM read gained 0.344 ns over trial 1 and is no
longer the worst path.

The flip-flop skew (1.039 ns) is not reduced: it is the capture registers'
own spread against the other flip-flops, which only moving the capture gates
would change, and trial 2 showed what that costs in hold cells. The memories
joined their capture registers instead.

Sign-off of the trial-5 layout (``signoff run signoff/redondela_tv_150.toml``,
whole, in the working folder) ended with every check passing; the closing run
of release 1.3 repeats it from a clean checkout.

Placement and the floorplan were left as released: no report of these trials
named either as the cause of a miss. No RTL change was needed.
