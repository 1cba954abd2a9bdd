Scan enable timed in the flow
=============================

The hand-off shift view (``make views``), which leaves ``scan_en`` free,
showed that ``scan_en`` reaches the flip-flops through a buffer tree of 17
levels of ``sg13g2_buf_1`` and ``sg13g2_inv_1`` on the layout of commit
b7ee096. The view asks 11.88 ns of setup at ``clk`` at the slow corner, so a
change of ``scan_en`` must arrive 11.88 ns ahead of the next edge, against
the 12 ns that a 20 ns shift period leaves after the port's 8 ns budget. No
check of the specification's modes sees this, because both modes hold
``scan_en`` by case analysis, as sign-off does.

A trial let ``scan_en`` go in the flow's ``shift`` scenes, so that the tree was
timed against the shift clock from the port's budget. The tree met it: the
view then asked 3.89 ns of setup at the slow corner. But the rest of the
layout moved with it, and the ECO no longer closed:

.. list-table::
   :header-rows: 1

   * - Flow
     - Sign-off setup
     - Electrical
   * - ``scan_en`` held (commit b7ee096)
     - +0.224 ns
     - pass
   * - ``scan_en`` free in the flow's shift scenes
     - -0.036 ns, recovery of ``u_frame_ram1.read_q`` from the core reset
     - pass
   * - the same, ECO setup margin 0.15 ns
     - +0.088 ns
     - ``u_table_ram`` ``A_DOUT[17]`` at 65.3 fF, limit 64
   * - the same, ECO capacitance margin 10%
     - +0.026 ns
     - ``u_frame_ram2`` ``A_ADDR[6]`` slew 0.879 ns, limit 0.595

The recovery path runs from the core reset synchronizer through a chain of
about 55 buffers to the memories' capture flags, 6.5 ns at the slow corner.
Each ECO round that repaired one miss rerouted wires into another near the
memories, whose pins are far from the cells that the repairs add. The trial
was taken back, and the flow keeps ``scan_en`` held. The scan enable's
timing stays an open item of the integration notes: the tester must change
``scan_en`` with a dead shift cycle before the next active edge of ``clk``.
The reset and scan-enable trees, built by the repairs as chains of small
buffers, are the first thing to rebuild as balanced trees in a later
release.

The ECO now repairs on the layout's own extraction (``scripts/extract.tcl``),
whose files equal sign-off's, so ``make final`` no longer calls the sign-off
command.
