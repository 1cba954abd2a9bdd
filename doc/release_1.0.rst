==========================
REDONDELA-TV release 1.0
==========================

Release 1.0 is the first hand-off of the REDONDELA-TV track vectorizer, the flat hard
macro ``redondela_tv`` on IHP SG13G2. It is built from commit 162bd73 and was signed off
on that commit's final layout by the whole sign-off of run 15 (SIGNOFF PASS, 29 checks) and the release bars of run 16 (SIGNOFF PASS, 30 checks) in *Runs*.

Contents
========

The block takes one GridPix hit a clock on its west edge, corrects it for time walk,
converts it to a point, stores each frame of up to 256 points in one of four frame
buffers, and reduces the frame to a centroid, a principal direction, the leading
eigenvalue and the trace of its scatter matrix, which leave as one 128-bit track word on
the east edge. It is configured over APB on its own clock and carries a neighbour's 96-bit
bypass bus from its south to its north edge through two register stages.

==========================  =============================================================
Item                        Release 1.0
==========================  =============================================================
clocks                      ``clk`` 137.5 MHz (7.27 ns), ``apb_clk`` 50 MHz, asynchronous
SRAMs                       four 256 × 64 frame buffers, one 64 × 64 time-walk table
eigensolver                 two multiplier lanes, track latency 144 cycles after the
                            last second moment (bound 160)
outline                     die 1674.72 × 1202.04 µm, signals on Metal1 to TopMetal1
test                        full scan, 8 chains, ``func`` and ``shift`` modes
cells                       40,710 synthesized, 46,228 placed standard cells, 4,282 flip-flops
==========================  =============================================================

Views
=====

``make views`` builds the hand-off views of the final layout into
``build/redondela_tv/views/``: the merged GDS, the LEF abstract, Liberty views of the
``func`` and ``shift`` modes at the slow, typical and fast corners, the final netlist with
scan, SPEF at the three corners from the flow's own extraction, stand-alone SDCs of both
modes and the edge pin order. ``make check-views`` holds the SDCs and the Liberty views to
the routed block. The views, their limits and what they leave out are described in
*REDONDELA-TV integration*, and the pins in *REDONDELA-TV pin order*.

To rebuild the release, check out commit 162bd73 with an empty ``build/`` and run
``make signoff``. It builds every stage from synthesis to the GDS, the ECO and the views,
and runs the sign-off command and the project's own checks. The tools and their versions
are listed in *Tools*. ``make release`` then runs the sign-off command's release bars on
the same layout.

Known weaknesses
================

These stay listed in this release:

* The eigensolver runs twelve power-iteration products. The first design review's
  start-vector cases converge slowly in twelve products and end 4.2 and 36.5 mrad off the
  true direction, and 72 of 4,000 frames just above an eigenvalue ratio of 0.5 near the
  second review's case keep the worse iteration, 5 to 21 mrad off (specification,
  Eigensolver accuracy).
* Three mutants of sign-off's draw survive with no test that the specification allows:
  the APB bridge's ``busy`` term of its clock-gate enable stuck at 0 (seen only by a
  master that breaks APB), and the lost resets of ``hit_ingress.frame_open`` and
  ``moment_unit.mo_valid`` (seen only within a reset shorter than the minimum). A fourth,
  the moment unit's final-read comparison stuck at 1, is caught by the extra bench
  ``final_read_tb``, which the release bars do not count, so it shows as a survivor in
  run 16. The bars pass with all four.
* ``scan_en`` reaches the flip-flops through a deep tree of small buffers and needs
  10.81 ns of setup at the slow corner, so the tester changes it with a dead shift cycle.
  No capture mode is constrained.
* The SRAM figures rest on the kit's Liberty models and are estimates. Power counts no
  glitches.
