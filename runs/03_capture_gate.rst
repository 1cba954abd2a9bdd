Capture registers behind their own clock gate
=============================================

After the wrapper change (commit a5a40ab) the read path has no logic between
the SRAM output and the capture flop, and the placed WNS rose from +0.640 to
+0.929 ns. The worst setup paths are now reset recovery paths from the core
reset synchronizer into the eigensolver, with a buffer tree of about 5.2 ns
on a net of 1,575 loads, and the arithmetic of the eigensolver and moment
unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - WNS
     - +0.640 ns
     - +0.929 ns
   * - Hold, ideal clocks
     - -0.443 ns
     - -0.452 ns
   * - Utilization
     - 57.5%
     - 57.6%
   * - Gcell edges over adjusted capacity
     - 74 (77 tracks)
     - 133 (156 tracks)

The overflow is an estimate from a global route after placement, with free
tracks on every edge, mostly horizontal in the eigensolver's region. Hold is
repaired after the clock tree. Not run at this stage: shift-mode timing, the
fast corner, detailed routing and DRC.
