Spare cells: stage trials on the 1.5 layout
===========================================

Every trial below ran in the working folder on the release-1.5 layout of
record 32 (commit 765f47d), which the working folder rebuilt byte for byte in
its DEF, with the scripts of commits b0a2f70 to 1d39e9d or the uncommitted
states before them. Each trial ran the plan and the stage
(``make IMPL=spare build/redondela_tv_spare/eco/10_spares.def``, under a
minute), and the later ones the repair round and the final copy too. Logs are
kept outside the repository.

Trial 1: buffers sized like their parent, one a group
-----------------------------------------------------

The first stage gave each group whose flip-flops found no tree leaf with room
within 60 um a buffer of its own, of the size of the buffer that drove the
tree net it hung from. Seven of them copied trunk buffers (``buf_16`` on
``tree_rst_n_net_1``), and 98 buffers took 1,582 um2. With a pool of
18,986 um2 (62 critical groups of two ``mux2_2`` and two ``buf_2``) the
standard-cell area came to 689,940 um2, over the goal of 689,400.

Fix: every tree buffer added for spares is a ``buf_2``, and a new buffer also
takes the groups within 200 um up to 8 loads; the critical group keeps one
``mux2_2`` and one ``buf_2``.

Trials 2 to 4: new loads on the tree trunks
-------------------------------------------

Trial 2 added 58 buffers (526 um2) and reached 688,302 um2. The router's
repair then reported crosstalk on reset nets, which no limit asks for:

::

    [INFO RSZ-9970] Found 2 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
    [WARNING RSZ-9971] Switching neighbours could flip 8 net(s) ahead of set or reset pins:
      tree_rst_n_net_1 may move by 0.72 of the supply.

The 1.1 and 1.5 layouts carry one such net (``tree_rst_n_net_22``, 0.62 of
the supply). The new buffers hung from the nearest net with room by the place
of its driver, which picked trunk nets whose drivers stand near a group but
whose wires span the block. Trial 3 measured the distance to the nearest pin
of each net instead (6 nets flagged, ``tree_rst_n_net_1`` at 0.79). Trial 4
hangs new buffers from leaves only (nets that drive flip-flops), so that no
buffer and its wire hang from a branch: 6 nets are flagged, the worst
``tree_rst_n_net_80`` at 0.79 of the supply, by the placement estimate before
routing. Spare flip-flops still join any tree net with room and a pin within
60 um, so 41 branch nets of the two trees gained a flip-flop's pin (counted
from the final DEF by ``eco/spare/rerouted.py``). The repair buffered three of the new spare reset nets
(``load_slew17391`` to ``17393``). The warning stays as a weakness of the
release; the sign-off's electrical check judges slew, capacitance and fanout,
and all pass.

Trial 5: the frozen table
-------------------------

Sign-off on trial 4's routed layout (``--only frozen,structure,size,
constrained,clocks,electrical,slack,crossings,equiv``) passed every group but
``frozen``:

::

    FAIL  frozen       7 of 8 items passed, 76 s
            fail netlist: 45 changes: load_slew17391 (added), load_slew17392 (added), load_slew17393 (added),
              tree_rst_n_spare_0 (added), tree_rst_n_spare_1 (added) and 40 more

The ``netlist`` kind counts the added tree buffers, not the start nets that
gained loads. Fix: the stage renames every buffer that the repair adds on a
spare tree net into the tree's spare names, and the configuration lists each
tree buffer by name in ``except`` with its reason. ``constrained`` notes the
110 spare reset pins as timed in no mode, which is what an unclocked flip-flop
gives, and passes.

Trial 6: reach after legalization
---------------------------------

The spare report on trial 4's layout failed on reach in the moment unit and
the eigensolver:

::

    FAIL reach critical: 2 of 31408 cells farther than 125 um, worst 126.3 um

``spare_critical39``, planned just below the table strip, was legalized
24.9 um south, since the rows there were full. Fix: the plan takes a place to
reach 25 um less where the rows within 20 um have room for fewer than three
groups. The next try failed on 10 cells (127.1 um): the plan counted cells in
bins of 10 um, which misplaces a cell by up to 10 um of Manhattan distance.
With bins of 2 um one cell was left at 125.0 um: the stage set each new cell's
lower-left corner, not its centre, on the planned place, which shifts a group
by 2 to 5 um. With cells centred on the place the report passed.

===========================  =========  =========  =========  =========
Figure                       Trial 1    Trial 4    Trial 6    Bound
===========================  =========  =========  =========  =========
groups (critical, full)      85 (62, 8) 85 (62, 8) 83 (59, 9)
pool, um2                    18,986     18,423     18,374     6,667-19,998
tree buffers, um2            1,582      381        450
standard-cell area, um2      689,940    688,166    688,158    689,400
worst critical reach, um     ..         126.3      124.6      125
worst other reach, um        ..         249.9      228.0      250
===========================  =========  =========  =========  =========

The working layout
------------------

Trial 6's layout went through the repair round (nothing to repair: setup
+0.333 ns, hold +0.104 ns by the router's timer, no limit broken) and a whole
sign-off in the working folder, 22 minutes:

::

    PASS  frozen       8 of 8 items passed, 188 s
    PASS  slack        42 of 42 items passed, 163 s
    PASS  lvs          11 of 11 items passed, 557 s
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for redondela_tv_spare: run once with --record, and commit it
    SIGNOFF FAIL redondela_tv_spare (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Setup was +0.333 ns and hold +0.118 ns. The record check needs the
configuration's first rows, which the closing run writes with ``--record``.
The abstract and pin order came out byte for byte those written from the 1.1
layout (``check-spare-abstract``), and the views passed ``check-views``.

A defect found on the way: the 1.1 abstract's sub-make inherited the patched
source list that the spare build exports, so it synthesized the patched RTL
into the 1.1 folder and rebuilt its flow. The sub-make now drops the list, and
the 1.1 folder was rebuilt to a DEF byte for byte record 32's.

Not run in these trials: the release bars and the closing record, which
follow from a clean checkout.
