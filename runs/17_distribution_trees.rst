Scan-enable and reset trees
===========================

Release 1.0 left the distribution of ``scan_en`` and of the two synchronized
resets to the repairs, which built them as chains of the smallest buffers. On
the release-1.0 layout ``make report-trees`` measures ``scan_en`` at 3 to 17
repeaters and 0.92 to 11.35 ns from the port at the slow corner, and the core
reset at 3 to 43 repeaters and up to 5.40 ns, the deepest branch ending at the
capture flag ``u_frame_ram0.read_q``.

A layout stage after global placement (``flow/trees.tcl``) now builds the
trees, as the specification's section Reset and scan-enable trees describes,
and ``constraints/shift.sdc`` leaves ``scan_en`` free. Each trial below was a
whole flow run in a working folder, judged by the flow's own extraction, by
sign-off's slack and electrical checks and, where named, by the tree report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1 (working copy before 024d6fe)
     - trees built, nets held from global placement on, ``scan_en`` free in
       ``shift``
     - flow +0.449 / +0.112 ns; sign-off hold -0.099 ns in ``shift`` at the
       slow corner, ``scan_en`` to ``u_frame_ram1`` ``A_MEN``
   * - 2 (024d6fe)
     - each tree net named apart from its buffer
     - sign-off slack and electrical pass, +0.473 / +0.113 ns; the whole
       sign-off of the same layout failed only ``crossings`` (and ``record``,
       against the release-1.0 figures)
   * - 3 (c8a2104)
     - the core reset pin into the APB side's synchronizer listed for
       ``shift``
     - ``crossings`` passes, 11 of 11
   * - 4
     - the tree report on trial 2: the bypass unit gate's test enable at
       1.09 ns of slew, four memory-enable gates at 0.90 ns
     - cause found, see below
   * - 5
     - cells whose loads lie in one fence pulled into it before the trees
     - the clock tree stage's legalization 244 sites short, the north bypass
       fence 79% full
   * - 6
     - only the trees' sinks pulled
     - 248 sites short
   * - 7
     - sinks taken where the clock tree stage will put them, without moving
       them
     - gates at 0.38 ns; the memory-enable gates at 1.84 ns
   * - 8 (6d19f34)
     - a tree after ``scan_en``'s inverter pair
     - worst sink slew 0.40 ns; sign-off slack and electrical pass,
       +0.423 / +0.115 ns

In trial 1 the flow saw +0.47 ns on the memory-enable path where sign-off saw
-0.099 ns. Sign-off's path showed the tree nets with their pins' capacitance
alone (28 fF on a buffer's output where the flow's extraction gives 405 fF).
Each buffer and its output net had the same name, and the SPEF's name map
listed both, so that sign-off's reader attached the wires to neither. The nets
are now named ``tree_<tree>_net_<n>``, apart from the buffers
``tree_<tree>_<n>``.

With ``scan_en`` free, sign-off's crossing search reaches the functional paths
in ``shift``. There ``scan_mode`` hands the core reset pin to the clears and to
the APB side's two-flop synchronizer of the core reset, which is listed as a
reset crossing for ``shift`` alone.

The clock builder moves each clock gate to the middle of its registers, so a
tree leaf placed at the gate's place after global placement drove a long wire
to the gate's later place. The clock tree stage also pulls into a fence a
cell whose loads all lie in it. Moving such cells early overfilled the north
bypass fence, so the tree stage only takes the sinks at those places and
moves nothing. Synthesis takes ``scan_en`` through two inverters to the four
gates of the memory enables, and the net after them had no tree until trial 8.

Run 13's trial, which freed ``scan_en`` on the release-1.0 flow, broke the
ECO because the recovery path from the core reset synchronizer to the SRAM
capture flags ran through about 55 buffers and missed by 0.036 ns, and each
ECO round that repaired it rerouted wires near the memory pins into new
capacitance and slew misses. With the trees, that path has 6 repeaters and
4.86 ns of recovery slack at the slow corner, so the ECO has nothing to chase
there. In the closing run (run 18) the ECO found no input over its slew limit
before or after its round, repaired 3 slew violations and the hold of the
memory inputs with 568 cells, and left no capacitance, slew or fanout miss;
sign-off's electrical check passed with every margin as before.

On trial 8 the tree report gives, at the slow corner:

::

    tree          corner  kind    sinks   buf  inv lvmin lvmax fanout     min    mean     max    skew   slew
    scan_en       slow    all      4351   683    4     5    10      8   0.973   1.748   2.089   1.116  0.402
    reset_apb_clk slow    all         3     2    0     2     2      3   0.273   0.273   0.273   0.000  0.154
    reset_clk     slow    all       444    84    0     5     7      8   1.093   1.621   1.814   0.721  0.214

The levels count every repeater from the root, the port's inverter pair and
buffer for ``scan_en`` and the repair's buffers between the synchronizer's
multiplexer and the tree for the core reset among them. The closing figures
are those of run 18.
