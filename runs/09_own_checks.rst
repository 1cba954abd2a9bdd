Own checks on the final layout
==============================

``make checks check-reset-layout`` on the final layout of commit d180b2d
(3 min 54 s), parasitics extracted from the layout at the three corners,
power at the typical corner with the activity of the bench's workload,
quarter and idle runs on the final netlist:

::

    PASS clock gating: 99.35% of flip-flops behind a clock gate, at least 90%
    PASS floorplan utilization 52.00% is within 1.0 point of 52%
    PASS utilization 55.95%, +3.95 points from the floorplan's 52%
    PASS no set_max_transition -clock_path in constraints/func.sdc constraints/shift.sdc
    PASS TM2.bR: wide TopMetal2 lines at least 5.0 um from their neighbours
    PASS power ratio of full load: idle 1.6% (at most 15.0%), quarter load 34.7% (at most 40.0%)
    PASS scan shift: 8 chains, 4293 flops, each chain its length, no stuck, inverted or unknown bit
    PASS four-state reset: every control output known after minimum-length resets (RTL, synthesis, layout)

.. list-table::
   :header-rows: 1

   * - Load
     - Standard-cell power
     - Share of full load
   * - full (160-hit frames, one hit a clock)
     - 38.10 mW
     - 100%
   * - quarter (128-hit frames, one hit per four clocks)
     - 13.21 mW
     - 34.7%
   * - idle (no hits, bypass quiet)
     - 0.618 mW
     - 1.6%

Earlier runs of the same checks failed twice, and both misses were fixed in
the flow: the floorplan stood at 53.94% because 5,018 tie cells were added
after the outline was computed, and ``scan_out`` was unknown after reset on
the stitched netlist because five chains ended on flip-flops without reset.
Each check was also run on a bad input kept in ``tests/faults`` and failed
there (``make check-faults``). The power figures exclude the SRAM macros and
do not count glitches. No clock-path slew limit is set in the constraints, so
that check has nothing to hold.
