Runs
====

Each row is one run of the flow or of the sign-off command. Slacks are at the
slow corner (1.08 V, 125 C) in ``func``, with scan flops and clock gates in,
5% derates and 0.22 ns setup uncertainty. Before the clock tree the clocks are
ideal and hold is not yet repaired. Area is the placed standard-cell and macro
area as the placer reports it. Records of the runs that decided something are
in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 036ab45
     - synthesis, units kept apart
     - (estimate)
     -
     -
     -
     -
     - 41,604 cells
     - ``01_first_synthesis.rst``
   * - 2
     - 036ab45
     - detailed placement
     - +0.640
     - 0
     - -0.443 (ideal)
     - 74 edges, 77 tracks
     - not run
     - 1,067,000
     - ``02_first_placement.rst``
   * - 3
     - a5a40ab
     - detailed placement
     - +0.929
     - 0
     - -0.452 (ideal)
     - 133 edges, 156 tracks
     - not run
     - 1,067,347
     - ``03_capture_gate.rst``
