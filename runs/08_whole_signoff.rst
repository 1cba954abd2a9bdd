Whole sign-off runs
===================

The first whole run (23 min, 8 cores) on the layout of run 7 failed on
gate-level simulation, power, IR drop, DRC and the record:

::

    gatesim  final/test=workload  ERROR at 423.360 ns, clk edge 58: an output of the clk
             domain changed between rising edges
    drc      rule/NW.b1  2 of 'Min. PWell width between NWell regions (different net) is
             1.8 um' at (681.20, 1051.55), (681.20, 734.03)

The changing output was ``scan_out[7]``: chain 7 shifts on ``apb_clk``, and
after stitching the port showed its last flop in functional mode too. Five
chains also ended on flops without reset, so the own four-state check found
``scan_out`` unknown after reset. Each chain now reaches its port through an
AND with ``scan_en``. The DRC markers were 0.645 um of PWell between the
memories' NWell on their pin edges and the top row of the channels below
them; the rows now keep 2.52 um from a memory edge instead of 1.26. The
floorplan also counted too little area: 5,018 tie cells added after the
outline raised the floorplan's utilization to 53.94%, so the outline now
counts a tie cell for every tied pin (core 1654.56 by 1179.36 um, 52.00%).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - failed checks
     - gatesim, power, ir, drc, record
     - drc (1 marker), record
     - record
   * - setup slack, func slow
     - +0.045 ns
     - +0.305 ns
     - +0.645 ns
   * - hold slack, func fast
     - +0.110 ns
     - +0.116 ns
     - +0.111 ns
   * - power, workload
     - not run
     - 36.46 mW
     - 36.37 mW
   * - IR drop
     - not run
     - 0.058%
     - 0.035%
   * - typical clock-pin slew
     - under 150 ps
     - 140 ps
     - 136 ps

The third run (layout of commit 621c966) passed every check but the record,
which needs a run with ``--record``; its figures are those of the README.
