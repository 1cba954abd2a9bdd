==========================
REDONDELA-TV release 1.3
==========================

Release 1.3 adds a faster speed grade of the REDONDELA-TV track vectorizer, the flat hard
macro ``redondela_tv_150`` on IHP SG13G2, with ``clk`` at 150 MHz (6.667 ns) in the
``func`` mode. It is a new implementation of the frozen RTL by the same flow, at the same
outline, with the same pins, pin order, memories and LEF abstract as the standard grade
but for the antenna figures of the pins, so that the chip can take either grade in the
same place. The macro and module name
stay ``redondela_tv``. The standard grade at 137.5 MHz is unchanged: ``make`` rebuilds
the release-1.1 layout and the release-1.2 recovery exactly.

**Release 1.3 is signed off at 150 MHz**, with SIGNOFF PASS on its own configuration
``redondela_tv_150`` (runs 25 and 26 in *Runs*). Release 1.1 remains the signed-off
standard grade, and release 1.2 is still not signed off on its two listed goals.

Release 1.3 is built from commit e5a5e28. The commits after it remove a leak of the
standard grade's parasitics into the grade's own checks inside ``make signoff``, which
made those checks stop in run 25 until they were run again directly, make the LEF
comparison and the grade table stricter, add a fanout guard to the memory-clock step,
with which the grade's layout rebuilds identical, and change documents and records.

Changes
=======

* One set of constraints serves both grades, with the core period as its only parameter
  (``CORE_PERIOD_NS``, 7.27 ns unless a grade sets it). The crossing bounds, the reset
  wire bound and the scan-port budgets follow the period. The standard grade's
  constraints read exactly as before, and its layouts rebuild identically.
* ``flow/grade_150.mk`` holds the grade's own settings, and ``make GRADE=150`` builds it
  into ``build/redondela_tv_150``. ``make signoff``, ``signoff-record`` and ``release``
  serve every grade. ``design_150.json`` is design.json with the grade's period,
  written by ``scripts/grade_design.py`` and held to it in CI.
* Synthesis, placement, the tree and every repair see the faster clock.
* The grade's ECO balances each memory's clock pin with its capture registers on the
  routed extraction (``flow/capture_clocks.tcl``, specification, Speed grades).
* An ECO slew buffer at a memory pin stands outside the memory's edge and joins the
  channel's fence. The standard grade's ECO inserts no such buffer.
* ``signoff/redondela_tv_150.toml`` includes the grade's locked limits and freezes the
  ports, pins, pin order and outline against the 1.1 layout.
* The grade's views build into ``build/redondela_tv_150/views``, and ``make
  check-views`` holds its LEF and pin order to the standard grade's.
* ``make compare-grades`` writes *Speed grades side by side*
  (``doc/grade_comparison.rst``), and ``make report-paths-placed`` times a placed layout
  by path class.

No RTL change was needed, and the floorplan, the memory placement, the pins and the
outline are those of release 1.1.

The abstract
============

The grade's LEF abstract equals the standard grade's in macro, size, class, symmetry,
every pin's name, order, direction, use and shapes, the supply pins and the
obstructions (``make check-views``). The antenna figures of 349 of the 495 pins differ,
because they follow each layout's port buffers and pin wires. The largest change is on
``clk``, whose wire in the grade rises to TopMetal1 before its first buffer. That pin's
partial metal area is 89.5 µm² on TopMetal1 with a diode area of 2.02 µm² and an area
ratio of 131, against a 4.0 µm² Metal3 stub in the standard grade, and ``rst_n``
reaches an area ratio of 138 on Metal4. Both are within the kit's ratio of 200 at the
block's side, and the chip's antenna check must read the grade's own abstract.

Before and after
================

The standard grade is release 1.1, the signed-off standard layout, since release 1.2
changes only its sizes and buffers. Slacks are sign-off's (run 25), power is the
project's power check with each grade's own netlist, bench runs and period. *Speed
grades side by side* (``make compare-grades``, run 26) gives every figure by class,
mode and corner.

===========================================  ================  ================
Figure                                       Release 1.1,      Release 1.3,
                                             137.5 MHz         150 MHz
===========================================  ================  ================
setup, func: slow, typical, fast             +0.423, +2.116,   +0.080, +1.453,
                                             +2.652 ns         +1.954 ns
setup, shift: slow, typical, fast            +0.505, +1.800,   +0.355, +1.736,
                                             +2.529 ns         +2.517 ns
hold, func and shift, fast                   +0.115 ns         +0.118 ns
``clk`` insertion, flip-flop mean, slow      1.825 ns          2.067 ns
flip-flop skew of ``clk``, slow / fast       0.854 / 0.283 ns  1.039 / 0.413 ns
synthesized cells                            40,710            41,093
placed standard cells                        46,637            47,218
standard-cell area                           666,607 µm²       668,469 µm²
utilization                                  55.85%            55.95%
hold cells                                   823               939
full-load power, slow / typical / fast       31.72 / 38.77 /   34.49 / 42.18 /
                                             47.33 mW          51.48 mW
quarter-load power, slow                     11.04 mW (34.8%)  12.01 mW (34.8%)
idle power, slow                             0.609 mW (1.9%)   0.666 mW (1.9%)
wire length                                  2,368,418 µm      2,364,607 µm
IR drop                                      0.056%            0.041%
===========================================  ================  ================

Full-load power rises by 8.7% for 9.0% more clock, so the energy per hit is about the
same. The SRAMs take 10.9 mW at full load on the slow corner, beside the cells' 34.5 mW.

What limits the grade
=====================

The worst paths of the final layout at the slow corner (``make report-paths``, run 25):

============================  =========  ==========================================================
Class                         Slack      Path
============================  =========  ==========================================================
eigensolver loop              +0.080 ns  ``u_eigen_solver.prep[8]`` through 29 cells to ``row_value[0][25]``
SRAM read                     +0.391 ns  ``u_frame_ram1.u_macro/A_DOUT[30]`` to ``rdata[30]``
track port, ``trk_ready``     +0.539 ns  port to ``u_track_egress.out_word``
second-moment accumulate      +0.722 ns  ``u_moment_unit.product_first`` to ``sum_zz[41]``
============================  =========  ==========================================================

The eigensolver loop is bound by fanout, not logic: its select register
``u_eigen_solver.prep[8]`` drives the operand multiplexers of both lanes through a tree of
ten buffer and inverter levels, 1.67 ns before the first gate. A faster grade would first
need the select registers duplicated per lane in the RTL, which the requirements treat as
an architectural change with its own review.

The SRAM read is the least elastic path. The memory's clock-to-output is 5.47 ns at the
slow corner, and with the capture register's setup of 0.32 ns and the setup uncertainty of
0.22 ns the read alone needs about 6.0 ns. Moving the memory clock earlier still trades
its input paths' time for the read, but past about 160 MHz the read needs a second cycle,
which is a change of the frame store's read timing and of the pipeline behind it.

The track port's ready input and the other port budgets stay in nanoseconds at the
faster clock, so the block's share of those paths shrinks with the period.

Open items
==========

* The flip-flop skew of ``clk`` stays at about 1 ns: the capture registers behind their
  own gates are clocked early. Moving them into the flip-flops' band cost 387 hold cells
  on their scan links and overfilled the memory channels (run 24).
* The clock's insertion delay is 0.24 ns longer than the standard grade's, and the chip's
  tree must allow for the grade's own figures (*REDONDELA-TV integration*).
* The items listed for release 1.1 and 1.2 stand for this grade too, but for the power and
  area targets of release 1.2, which apply to that release alone.
