Clock tree: buffer distance and gate placement
==============================================

The first tree (commit 4c56e13 placement, buffers every 160 um, slew bound
0.2 ns, skew bound 0.15 ns) had 816 buffers in 19 levels with 2.39 to 2.63 ns
of latency and 245 ps of skew, and the builder reported:

::

    CTS-0945: -distance_between_buffers is not kept ... Cells stand up to 645 um apart

The distance rule strung fanout-one buffers along the trunk from the west
clock pin (11 buffers to a reset synchronizer, 2.64 ns). The same placed
database was built with each setting in turn:

.. list-table::
   :header-rows: 1

   * - Variant
     - Buffers
     - Levels
     - Latency (ps)
     - Skew (ps)
     - Setup before repair (ns)
   * - distance 160
     - 816
     - 19
     - 2386 to 2631
     - 245
     - -0.638
   * - distance 300
     - 792
     - 11
     - 1930 to 2089
     - 159
     - +0.096
   * - distance 400
     - 744
     - 14
     - 2197 to 2361
     - 164
     - -0.955
   * - skew bound 0.3
     - 848
     - 22
     - 3358 to 3858
     - 501
     - +0.047
   * - no distance
     - 681
     - 9
     - 1544 to 1682
     - 138
     - -0.614

The tree without a buffer distance, a slow-corner slew bound of 0.18 ns (the
typical clock-pin slew was 134 ps at 0.2 against the limit of 150) and the
unit gates moved to the centroid of their sinks was kept: it has the
shortest latency and skew, and the one path that misses before repair in
every variant, the moment unit's gate enable, whose gate sees its clock
about 1.8 ns before its registers do, is mended by sizing. The SRAM clock
pins stay balanced with the register sinks, since the read paths met with
+0.93 ns at placement.
