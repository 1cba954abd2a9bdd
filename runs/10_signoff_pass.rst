Recorded sign-off: SIGNOFF PASS
===============================

``make signoff-record`` at commit d180b2d rebuilt every stage from synthesis
to the GDS and the views (the frozen outline gives the same layout as run 8)
and ran the whole sign-off with ``--record``, in 31 minutes on 8 cores,
which wrote ``runs/signoff.csv``:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  crossings    8 of 8 items passed, 45 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  macros       11 of 11 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 109 s
    PASS  corners      12 of 12 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 110 s
    PASS  slack        42 of 42 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  constrained  19 of 19 items passed, 173 s
    PASS  clocks       16 of 16 items passed, 174 s
    PASS  exceptions   3 of 3 items passed, 175 s
    PASS  gatesim      24 of 24 items passed, 176 s
    PASS  sdc          21 of 21 items passed, 177 s
    PASS  power        4 of 4 items passed, 220 s
    PASS  routing      6 of 6 items passed, 265 s
    PASS  ir           2 of 2 items passed, 286 s
    PASS  lvs          11 of 11 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  rtl          7 of 7 items passed, 518 s
    PASS  drc          3 of 3 items passed, 1018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS redondela_tv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, slow)
     - +0.645 ns
   * - hold slack (fast)
     - +0.111 ns
   * - typical clock-pin slew
     - 136 ps
   * - clock latency, clk, slow
     - 1.80 ns
   * - port skew
     - 0.086 ns
   * - power, workload, typical (all cells and macros)
     - 36.37 mW (clock 5.27, macros 6.07)
   * - static IR drop
     - 0.035% (0.42 mV)
   * - synthesized cells (logic cells)
     - 40,934 (38,724)
   * - placed cells, cell area
     - 47,316, 668,521 um2
   * - utilisation
     - 55.9%
   * - wire length, vias
     - 2,396,637 um, 333,020
   * - router violations, DRC, LVS
     - 0, clean, clean

The own checks of run 9 on the same layout pass too, so the block is signed
off at these figures. The run took the DRC deck's extra rules (17 minutes of
the 31). Not judged by this run: ``frozen`` (no ECO against a frozen start
is configured), ``rebuilt`` (no committed view is compared with a rebuilt
one), ``levels`` and ``faults`` (none configured).
