==========================
REDONDELA-TV release 1.2
==========================

Release 1.2 of the REDONDELA-TV track vectorizer, the flat hard macro ``redondela_tv`` on
IHP SG13G2, recovers power and area on the routed release-1.1 layout as an ECO. The RTL,
the flow up to the 1.1 ECO, the outline, the pins and their order, the clock tree, the
scan chains, the reset and scan-enable trees and the ties are those of release 1.1, which
``make`` still rebuilds exactly. The recovery changes only sizes and buffers of the data
and control logic (specification, Power and area recovery).

**Release 1.2 is not signed off.** Its layout passes every sign-off check of its own
configuration but the goals of the full-load power and standard-cell area targets, which
it misses (runs 22 and 23 in *Runs*), and the project's power check measures 0.83%
less full-load power where the target asks for 5%. The misses stand in
``signoff/pending``. Release 1.1 remains the signed-off release, at commit d935fcb.

Release 1.2 is built from commit 775e169.

Changes
=======

* ``eco/power_eco.tcl`` reads the 1.1 database and its extraction, freezes what the
  release keeps and the nets on memory pins, removes the repair buffers that slack and
  the fanout limit allow, removes the hold buffers that the routed wires no longer need,
  downsizes every path to the setup guard of 0.12 ns, repairs hold at the flow's margin
  of 0.1 ns and routes the changed nets again. Three repair rounds, each on a fresh
  extraction in a session of its own, mend what the rerouted wires broke. The recovery
  writes its own database, DEF, GDS and netlist under ``build/redondela_tv/power_eco``,
  and the 1.1 database is never written.
* The specification derives the setup guard from the difference between the flow's
  timer and sign-off's on the 1.1 layout, 17.8 ps in ``shift``.
* ``signoff/redondela_tv_eco.toml`` judges the recovered layout with the same locked
  limits, a frozen table against the 1.1 layout and the targets as goals. Both
  configurations include the settings they share from one file.
* ``make check-frozen`` holds the recovered layout's scan chains, trees, ties, clock
  cells, registers and port cells to the 1.1 layout, and ``make report-power-classes``
  breaks standard-cell power down by class of cell, with the size histograms and the
  slack of the cells that could be smaller. Both fail on bad inputs.
* The hand-off views, the own checks and reports, the pictures and the integration notes
  come from the recovered layout.

Before and after
================

Release 1.1 figures are from run 18, release 1.2 figures from run 22. Slacks are
sign-off's, power is the project's power check with the activity simulated on each
release's own netlist, from the same bench runs and windows.

===========================================  ================  ================
Figure                                       Release 1.1       Release 1.2
===========================================  ================  ================
setup, func: slow, typical, fast             +0.423, +2.116,   +0.224, +1.974,
                                             +2.652 ns         +2.550 ns
setup, shift: slow, typical, fast            +0.505, +1.800,   +0.478, +1.786,
                                             +2.529 ns         +2.524 ns
hold, func: slow, typical, fast              +0.352, +0.199,   +0.358, +0.199,
                                             +0.115 ns         +0.117 ns
hold, shift: slow, typical, fast             +0.342, +0.199,   +0.342, +0.199,
                                             +0.115 ns         +0.117 ns
power, slow: full, quarter, idle             31.722, 11.041,   31.457, 10.944,
                                             0.609 mW          0.608 mW
power, typical: full, quarter, idle          38.772, 13.467,   38.436, 13.345,
                                             0.702 mW          0.703 mW
power, fast: full, quarter, idle             47.325, 16.417,   46.908, 16.267,
                                             0.849 mW          0.849 mW
sign-off's power, typical, workload          36.91 mW          36.65 mW
standard-cell area                           666,607 µm²       657,261 µm²
placed standard cells, utilization           46,637, 55.85%    45,965, 55.37%
repair, hold, port, tree buffers             4,589, 823,       3,870, 869,
                                             475, 771          475, 771
wire length, vias                            2,368,418 µm,     2,365,478 µm,
                                             337,686           341,527
DRC, router and antenna violations           0, 0, 0           0, 0, 0
===========================================  ================  ================

Sign-off's frozen check counts 217 cells added, 889 removed, 1,417 resized and 44 moved,
and 5,169 nets routed again. The port buffers count the eight scan-out gates, and the
trees the two reset synchronizer multiplexers.

Cells by drive strength, release 1.1 and 1.2:

===================  ===============  ===========  ==========  ==========  =========
Class                _1               _2           _4          _8          _16
===================  ===============  ===========  ==========  ==========  =========
combinational        32,562, 33,398   949, 151     42, 9       4, 0
repair buffers       3,878, 3,669     509, 118     141, 40     49, 31      12, 12
hold buffers         806, 856         15, 11       2, 2
===================  ===============  ===========  ==========  ==========  =========

The clock buffers, clock gates, registers, trees, port buffers and ties are unchanged.
Full-load power fell by 0.265 mW, most of it the repair buffers' 0.277 mW; the logic
gave 0.023 mW and the registers' data pins and the clock trunk took back 0.034 mW in
longer wires. Idle power is 0.5 µW under 1.1's, a margin that rests on where the router
put the changed wires beside the clock trunk (run 21).

Views and rebuilding
====================

The hand-off views, the integration notes, the pin order and the layout pictures were
made again from the run-22 layout, and ``make check-views`` passed on them.
``make equivalence`` proves the recovered netlist against the RTL.

To rebuild release 1.2, check out commit 775e169 with an empty ``build/`` and run
``make signoff``, then ``make release``. The first rebuilds release 1.1's layout on the
way. Release 1.1 rebuilds from commit d935fcb and release 1.0 from commit 162bd73.

Known weaknesses
================

These stay listed in this release:

* Full-load standard-cell power is 0.83% under release 1.1, against the 5% target, and
  standard-cell area 1.40% under, against 2%. The clock network and the registers take
  72% of full-load power and may not change, and the Liberty's fanout limit holds two
  thirds of the repair buffers (runs 20 and 21).
* The idle figure meets its target by 0.5 µW, and a later change of the recovery may
  move it either way by a few microwatts.
* The eigensolver runs twelve power-iteration products. The first design review's
  start-vector cases converge slowly in twelve products and end 4.2 and 36.5 mrad off the
  true direction, and 72 of 4,000 frames just above an eigenvalue ratio of 0.5 near the
  second review's case keep the worse iteration, 5 to 21 mrad off (specification,
  Eigensolver accuracy).
* Three mutants of sign-off's draw survive with no test that the specification allows:
  the APB bridge's ``busy`` term of its clock-gate enable stuck at 0, and the lost resets
  of ``hit_ingress.frame_open`` and ``moment_unit.mo_valid``.
* Sign-off's ``rtl`` check rests 284 of 14,523 compare points, the multiplier product
  registers and 58 eigensolver registers fed by products, on random runs. The project's
  equivalence check proves them in two steps.
* ``scan_en`` reaches its sinks through the release-1.1 tree, 0.97 to 2.08 ns at the
  slow corner, and needs 1.957 ns of setup in the ``shift`` view.
* The clock builder moves each unit clock gate to the middle of its registers, so the
  ungated trunk reaches into the units.
* No capture mode at the functional clock is constrained.
* The SRAM figures rest on the kit's Liberty models. Power counts no glitches. The
  layout has no metal fill, and density is unchecked.
* 1,383 tie cells remain, mostly reset pins of registers without reset and the SRAMs'
  BIST pins.
