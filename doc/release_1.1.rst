==========================
REDONDELA-TV release 1.1
==========================

Release 1.1 of the REDONDELA-TV track vectorizer, the flat hard macro ``redondela_tv`` on
IHP SG13G2, replaces the distribution of ``scan_en`` and of the two synchronized resets.
Release 1.0 left them to the layout repairs, which built chains of the smallest buffers.
This release builds them as balanced buffer trees in a layout stage of their own and
times ``scan_en`` in the ``shift`` mode, so the tester needs no dead shift cycle. The RTL,
the outline, the pins and the specification's targets are those of release 1.0.

Release 1.1 is built from commit d935fcb. Its final layout was signed off by the
whole sign-off of run 18 (SIGNOFF PASS, 29 checks) and the release bars of run 19 (SIGNOFF PASS,
30 checks) in
*Runs*. Release 1.0 stays at commit 162bd73 and rebuilds from that commit.

Changes
=======

* A layout stage after global placement builds the trees (specification, Reset and
  scan-enable trees). It finds the sinks by query, groups them by fence and unit, and
  gives every group a subtree of equal depth with at most 8 loads a buffer, each buffer
  sized from its load. The reset synchronizers stand at the centre of their clears. The
  nets are held from global placement on and the trees once built, so that the repairs
  no longer rebuild them.
* ``constraints/shift.sdc`` leaves ``scan_en`` free. Sign-off now times every SE pin,
  clock-gate test enable and SRAM enable gate from the port's budget at the shift clock,
  and the capture cycle at shift speed. The sign-off configuration lists the crossing that
  this opens in ``shift``, the core reset pin into the APB side's synchronizer.
* ``make report-paths`` reports recovery and removal at every asynchronous clear, by
  flip-flops, SRAM capture flags and synchronizers, in both modes, and ``scan_en`` in
  ``shift``. ``make report-trees`` measures each tree at each corner. Both fail on bad
  inputs.
* The project's checks of the floorplan, ties, clock gating, utilization and the layout
  netlist run in the layout tool, and the unit benches in the simulator, as *Tools*
  records. The extraction and the timer's figures stay where they were, with the reason.

Before and after
================

Release 1.0 figures are from run 15, or from the reports of this release run on the
release-1.0 layout (rebuilt from commit 5058d4e, whose flow equals 162bd73's). Release 1.1
figures are from run 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst of every mode and corner (sign-off)
     - +0.224 ns
     - +0.423 ns
   * - Hold, worst of every mode and corner (sign-off)
     - +0.116 ns
     - +0.115 ns
   * - Recovery, func at the slow corner: flip-flops, SRAM capture flags,
       synchronizers
     - +3.227, +0.479, +4.911 ns
     - +4.167, +4.856, +4.438 ns
   * - Removal, func at the fast corner: flip-flops, SRAM capture flags,
       synchronizers
     - +0.179, +0.766, +0.559 ns
     - +0.297, +0.628, +0.844 ns
   * - ``scan_en`` in ``shift`` with the new constraints, slow setup and fast
       hold
     - -1.141 ns (``scan_out[7]``), -0.726 ns at the flip-flops; +0.269 ns
     - +0.505 ns (``scan_out[7]``), +8.194 ns at the flip-flops; +0.287 ns
   * - ``scan_en`` setup in the ``shift`` Liberty view, slow
     - 10.81 ns, dead shift cycle needed
     - 1.976 ns, 9.80 ns inside one shift cycle
   * - ``scan_en`` tree: repeaters, levels, slow insertion min / mean / max,
       worst sink slew
     - 501 buffers and 261 inverters, 3 to 17, 0.921 / 5.050 / 11.354 ns,
       1.600 ns
     - 683 buffers and 4 inverters, 5 to 10, 0.973 / 1.748 / 2.089 ns,
       0.402 ns
   * - Core reset tree: repeaters, levels, slow insertion min / mean / max
     - 134 buffers, 3 to 43, 0.521 / 1.483 / 5.399 ns
     - 84 buffers, 5 to 7, 1.093 / 1.621 / 1.814 ns
   * - Repair buffers, hold buffers, tree buffers (placed picture's legend)
     - 5,443, 649, none
     - 4,589, 823, 769
   * - Placed standard cells, final utilization
     - 46,228, 55.57%
     - 46,637, 55.85%
   * - Standard-cell power at the slow corner: full, quarter, idle
     - 31.84, 11.04 (34.7%), 0.552 mW (1.7%)
     - 31.72, 11.04 (34.8%), 0.609 mW (1.9%)
   * - ``clk`` mean insertion and flip-flop skew, slow
     - 1.665 ns, 0.547 ns
     - 1.825 ns, 0.854 ns

The release-1.0 tree and path-class figures were taken by this release's
``make report-trees`` and ``make report-paths`` on the release-1.0 layout; its
``scan_en`` classes are timed with this release's ``shift`` constraints, under which
that layout would fail. The 1.0 repeater counts include every buffer and inverter from
the root, as the report counts them. Idle power rose by 0.057 mW in the clock trunk
to the unit gates, which the clock builder placed farther from the root in this
layout; the trees do not switch in the functional mode.

Views and rebuilding
====================

The hand-off views, the integration notes, the pin order and the layout pictures were
made again from the run-18 layout. ``make check-views`` passed in run 18: the hand-off
SDCs are within 2.0 ps of the source constraints, and the Liberty views within 5 ps or 2%
of the block at every port, mode and corner. *REDONDELA-TV integration* gives the
``scan_en`` setup and hold of the ``shift`` views, the trees and the recovery and removal
slacks.

To rebuild release 1.1, check out commit d935fcb with an empty ``build/`` and run ``make
signoff``, then ``make release``. Release 1.0 rebuilds the same way from commit 162bd73.

Known weaknesses
================

These stay listed in this release:

* The eigensolver runs twelve power-iteration products. The first design review's
  start-vector cases converge slowly in twelve products and end 4.2 and 36.5 mrad off the
  true direction, and 72 of 4,000 frames just above an eigenvalue ratio of 0.5 near the
  second review's case keep the worse iteration, 5 to 21 mrad off (specification,
  Eigensolver accuracy).
* Three mutants of sign-off's draw survive with no test that the specification allows:
  the APB bridge's ``busy`` term of its clock-gate enable stuck at 0, and the lost resets
  of ``hit_ingress.frame_open`` and ``moment_unit.mo_valid``. The moment unit's
  final-read comparison is caught by the extra bench ``final_read_tb``, which the release
  bars do not count, so it shows as a survivor in run 19.
* Sign-off's ``rtl`` check proves 4,008 of 4,292 registers of the final netlist against
  the RTL, with every output, clock, reset and SRAM input. The other 284 compare points,
  the multiplier product registers of the moment unit, the hit converter and the
  time-walk interpolation and 58 eigensolver registers fed by products, rest on 64 random
  runs of 20,000 cycles. Their next states hold a multiplier that synthesis restructured,
  which the check's bounded search does not decide. They are proved in two steps by the
  project's equivalence check, the RTL against the synthesized netlist with synthesis's
  hints and that netlist against the final one register by register (run 18), and
  sign-off's ``equiv`` check proves the second step again.
* The wire from each reset pin to its synchronizer, which now stands at the centre of
  its clears, is repeated by the repairs with 11 small buffers from ``rst_n`` (1.56 ns at
  the slow corner). It meets its bound of half a core period.
* The clock builder moves each unit clock gate to the middle of its registers, so the
  ungated trunk reaches into the units. The flip-flop skew of ``clk`` at the slow corner
  is 0.854 ns, most of it the SRAM capture registers behind their own gates.
* No capture mode at the functional clock is constrained. The capture cycle is timed at
  shift speed inside ``shift``.
* The SRAM figures rest on the kit's Liberty models and are estimates. Power counts no
  glitches. The layout has no metal fill, and density is unchecked.
* 1,383 tie cells remain, mostly reset pins of registers without reset and the SRAMs'
  BIST pins.
