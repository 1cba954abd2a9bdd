Constant registers and tie cells
================================

The run-10 layout held 1,700 tie cells for 4,970 tied pins, and synthesis kept
every register, constant ones included. ``make report-ties`` (new) counts the
tied pins of a layout by what they feed. On the run-10 layout (commit d180b2d):

::

       320  memory write mask (A_BM)
       703  memory BIST inputs (A_BIST_*)
         5  memory delay select (A_DLY)
        96  unused memory data bits (A_DIN)
      3846  reset pin of a register without reset
         0  data pin of a register (constant register)
         0  logic gate inputs
      4970  tied pins on 1700 tie cells (12338 um2), at most 8 pins a cell, the farthest 409.84 um from it

Every flip-flop of the kit has a reset pin, so each register without a reset
ties it high, and these pins are three quarters of the total. The memories'
mask, BIST, delay and unused data pins are the rest. No gate input and no
register data pin is tied, since synthesis propagates constants through the
logic. The 5,018 ties of the floorplan were one a pin; the repairs of the
global placement then merged them by limits of their own, buffered behind 44
of them and left pins up to 410 um from their tie.

Constant registers
------------------

Synthesis was told to keep every register (``set_keep_registers``). Without
it, and with the registers still paired by name, synthesis drops 11 register
bits that hold a constant from their first load, all in the eigensolver: the
two lowest bits of ``sum_row`` and ``carry_row`` in each lane,
``pending[25]``, ``row_length[5]`` and ``start_negative[1][0]``. None of them
had a tied data pin. Their data pins hold the register or load a constant,
which only synthesis sees. The floorplan stays within the own check's
tolerance, so the change was made at once (commit b94fae1).

Tie sharing
-----------

The flow now shares ties by stated limits (``flow/ties.tcl``, limits in the
floorplan section of ``flow/config.mk``): at most 8 pins (the Liberty's
fanout limit) within 25 um of the pin that keeps the cell, only among the ties
of one fence, once the clock tree is placed. The tie then moves to that pin
and is legalized with the rest. Tie nets are held from the first placement on,
so the repairs no longer merge or buffer them (commit b7ee096). Sharing at
global placement, and again after the first legalization, left 830 pins more
than 25 um from their tie, because the repairs of the later stages moved the
cells. Sharing after the clock tree and moving each tie to its first pin
brought the farthest pin to 34 um.

Before and after
----------------

Both layouts went through the whole flow. The after column is the flow of
commit b7ee096 in a build folder of its own, timed by ``signoff run --only
size,equiv,rtl,structure,crossings,parasitics,slack,clocks,electrical,placement,routing,antenna``
(all 12 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (d180b2d)
     - After (b7ee096)
   * - Synthesized cells, registers
     - 40,939, 4,293
     - 40,715, 4,282
   * - Synthesized area (estimate)
     - 978,038 um2
     - 974,823 um2
   * - Tie cells, tied pins
     - 1,700, 4,970
     - 1,388, 4,959
   * - Tie area, farthest pin
     - 12,338 um2, 409.84 um
     - 10,074 um2, 34.19 um
   * - Floorplan utilization
     - 52.00%
     - 51.83%
   * - Final utilization, cell area
     - 55.95%, 668,521 um2
     - 55.57%, 661,093 um2
   * - Setup, hold (sign-off)
     - +0.645 ns, +0.111 ns
     - +0.224 ns, +0.116 ns
   * - Equivalence, RTL check
     - pass
     - pass (289 of 14,523 RTL points rest on random cycles, as before)

The setup slack fell with the new placement, not with the ties: the worst
path moved to the hit counter's increment, from ``u_hit_ingress.ing_valid``
to ``u_reg_file.hits[30]``. Standard-cell power at the slow corner moved
from 31.19 to 31.84 mW at full load and from 0.538 to 0.552 mW at idle
(runs 12 and 15), with 0.9% more wire in the new placement; the tie cells
themselves switch nothing. The remaining 1,388 ties stay, since each feeds pins that the
kit's cells or the memories need held. The BIST pins are the largest group
that a memory view without BIST would save.
