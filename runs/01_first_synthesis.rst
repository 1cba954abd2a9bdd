First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner with clock gating on and the
units kept apart, once with ``LANES`` = 2 and once with 3 (commit 036ab45, the
synthesis script's ``units`` form with ``-parameter LANES``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 2 lanes
     - Cells, 3 lanes
     - Planned
   * - eigen_solver
     - 20,854
     - 24,109
     - 11,500
   * - moment_unit
     - 9,481
     - 9,481
     - 9,000
   * - frame_store
     - 4,018
     - 4,018
     - 2,500
   * - hit_convert
     - 2,225
     - 2,225
     - 1,500
   * - reg_file and apb_bridge
     - 1,954
     - 1,954
     - 1,500
   * - time_walk
     - 1,016
     - 1,016
     - 1,000
   * - track_egress
     - 1,033
     - 1,033
     - 600
   * - centroid_div, hit_ingress, bypass_pipe, top
     - 1,023
     - 1,023
     - 1,300
   * - total
     - 41,604
     - 44,859
     - 29,000

The eigensolver is nearly twice its plan, mostly in the lanes (about 3,070
cells each with the Booth encoders and the rounding shifter), the
normalization, the two block scalers and the trace. The rule of the
specification sets ``LANES`` to the count nearest the planned 31,000 cells, so
``LANES`` is 2, the latency bound and the full-rate frame become 160, and the
workload uses 160-hit frames. The planned size is corrected to about 41,600
cells; no function was cut.

After the change the bench's twelve runs pass, and the workload takes 1,000
hits per 1,000 cycles. The eigensolver takes 144 cycles from the last
accumulation to its result, against the bound of 160.
