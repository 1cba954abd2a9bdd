First placement
===============

The flow ran from synthesis to detailed placement on the full RTL (commit
036ab45): 41,399 cells after synthesis, 4,293 flops swapped for scan flops,
eight chains stitched by location, placed WNS +0.640 ns, TNS 0, utilization
57.5%. The floorplan's outline came out at a core of 1628.64 by 1160.46 um
from 52% starting utilization at 1.4 to 1, with both channels 71.82 um high
(199 signals and five capture rows each), against about 50 um in the plan.

The worst path was a read of a frame buffer:

::

    u_frame_store.u_frame_ram3.u_macro/A_DOUT  ->  u_frame_store.u_frame_ram3.rdata
    5.5 ns clock-to-output, then a 0.55 ns multiplexer on D      slack +0.64 ns

Synthesis had built the capture register's load enable as a multiplexer in
front of each flop, on the one path that the specification keeps free of
logic. The wrappers also captured all 64 bits of each word, although only 48
(points) and 32 (table) are used, and kept registers keep their unused bits.

Fix: the capture registers take their enable from their own clock gate, and
only the used bits are captured (next run).
