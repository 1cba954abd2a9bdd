==========================
REDONDELA-TV design review
==========================

The reviews below found these faults, each with a concrete failing case. Rows R1 to R8
come from the first review of the plan and S1 to S3 from the second. Rows R9 to R12
come from the plan's review of the low-power implementation's clock network, and L1 to
L8 from a review of that network's design, made by a reviewer who had no part in it, on
the design and on its first routed trial (run 3 of the trials in *Runs*, record 28),
which ran while the review was under way. Rows R13 to R16 come from the plan's review
of the minimum frame size (MINHITS), and E1 to E7 from the review of that functional
ECO as it was built and tried (record 31). Rows R17 to R21 come from the plan's review of
the spare cells of release 1.6, R22 to R24 from its review of the sticky status flags of
release 1.7, and F1 to F4 from the flags' metal-only change as it was built and tried
(record 39). The design was changed as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames of 64 hits at three lanes. With passes back to back, the last second moment
       of frame j+1 was registered about 47 cycles before the eigensolver finished frame j,
       and its track left about 165 cycles after that moment. Any stream of frames
       shorter than about 103 hits missed the 128-cycle bound (about 123 at two lanes).
     - high
     - A moment pass holds its final read until the eigensolver has taken the previous
       sums and frees within the pipeline depth plus one cycle, so the last accumulation
       lands in the cycle in which the eigensolver is free. Full rate for 160 hits or
       more at two lanes is unchanged.
     - RTL assertion of the bound on each frame, ``short`` run (1-, 10- and 64-hit frames
       with ``trk_ready`` high), 144 cycles against 160 on every frame
   * - R2
     - Nine products a step take three issue cycles at three and at four lanes, so both
       budgets were 118 cycles. The rule of the cell count nearest 31,000 would have
       chosen four lanes at about 31,400 cells, adding logic only to reach a size.
     - medium
     - ``LANES`` is 2 or 3, set by the first synthesis. That run (units kept apart, clock
       gating on, slow corner) gave 41,604 cells at two lanes and 44,859 at three, so
       ``LANES`` is 2 and the planned size is corrected to about 41,600 cells. The
       full-load and throughput runs use 160-hit frames.
     - first synthesis, done, with the cell count per unit in *REDONDELA-TV
       specification*, section Lane count
   * - R3
     - Centered points (−16, 0, 0), (16, 0, 0), (0, −14, −14) and (0, 14, 14) give
       xx = 512, yy = zz = yz = 392 and no other coupling. Starting from the column of the
       largest diagonal, (512, 0, 0), the iteration stayed on x for all twelve products
       and the track was 90 degrees off while the bit-exact bench passed. The matrix
       xx = yy = xy = 15,360, zz = 24,000 failed the same way on z.
     - medium
     - The start vector is the matrix times a sign vector taken from the couplings. Both
       cases now converge, but slowly, and twelve products leave 4.2 mrad at
       λ₂/λ₁ = 0.65 and 36.5 mrad at 0.78. The specification lists this as a known
       weakness.
     - model tests against a double-precision eigensolver (both cases as expected
       failures at 1 mrad), the same frames in the ``short`` run
   * - R4
     - ``hit_ready`` comes from a flip-flop, so the bubble it made reached the table stage
       cycles after the APB write that needed the port, and a hit read met the write on the
       single port. A drift-velocity write in mid-frame took effect at a cycle that no
       port shows, so one frame used two velocities and could not be checked bit-exactly.
     - medium
     - The table, drift velocity and chip geometry are written only while the block is
       disabled and idle. Otherwise the access ends with ``apb_slverr`` and no effect.
     - ``config`` run (writes while streaming give an error and no effect, writes while
       idle are used by the next frame)
   * - R5
     - A core reset after hit 60 of 128. The event builder held hit 61, which opened a new
       buffer after the release, and a 68-hit track left unmarked. The bypass, which has
       no ready, lost all words sent during the reset.
     - medium
     - The first track after a core reset is flagged, and the hit count saturates at 511
       to show overflow. The bypass stages have no reset.
     - ``core_reset`` run (flag and bypass stream through the reset), ``random`` run
       (frames of 257, 300 and 520 hits)
   * - R6
     - ``rst_n`` falling 0.1 ns before an edge changed ``trk_valid`` inside the
       serializer's setup window. Falling just after the edge of a table write, it cleared
       the address inside the SRAM's 0.85 ns hold window, so another entry could be
       written.
     - medium
     - ``reset_sync`` asserts and releases the reset on a clock edge in both domains.
     - reset structure of the netlist under the crossings check, ``reset_phases`` run
   * - R7
     - The core wrote a table entry and raised its acknowledge, and ``rst_n`` cleared the
       acknowledge before the APB side sampled it. The access ended with ``apb_slverr``
       although the entry had changed.
     - low
     - The specification states that such an access ends with either response and that
       a table write may or may not have been written.
     - ``table_reset`` run (reset in each cycle of a table write, either entry accepted)
   * - R8
     - In the 256x64 LEF, ``A_DIN[i]`` lies west of ``A_DOUT[i]`` for bits 0 to 31 and
       east of it for bits 32 to 63, and both memories of a pair put ``A_DOUT[i]`` at the
       same x. A write bit and its read bit cannot share a channel track.
     - low
     - Each channel is sized from its track count. With each memory's read data leaving
       its own capture flops the floorplan counts 199 signals, and the channels are
       71.82 µm high.
     - global route of every routed layout: no overflow on real tracks, none in the
       channels (run records, first route and whole sign-off); the sign-off command's
       routing and DRC checks pass
   * - S1
     - Four hits at a centre plus ±(9, 1, 1) and ±(0, 8, −8) pitches give xx = 162,
       yy = zz = 130, xy = xz = 18 and yz = −126 pitch². The sign rule picks x and
       (1, 1, 1), and the start vector (198, 22, 22) is the second eigenvector (9, 1, 1)
       with eigenvalue 166. The leading one is (0, 1, −1)/√2 with eigenvalue 256.
     - medium
     - A second iteration B starts from the matrix times (0, sp, −sq), with the zero on
       the largest-diagonal axis, and runs in the idle issue cycles of the lanes. B wins
       only if its Rayleigh quotient exceeds A's by more than 2\ :sup:`-12` of A's, so
       that rounding noise between two converged iterations cannot choose the worse one.
       Both start vectors can miss the leading eigenvector only when its eigenvalue is
       degenerate.
     - model tests against a double-precision eigensolver (this case is solved by B),
       the same frames and further frames won by B in the ``short`` run
   * - S2
     - ``apb_rst_n`` falls just before a write's request reaches the core. The core
       captures the address and data while the reset clears them, so a corrupt value
       reaches a core register or the table.
     - medium
     - The bridge's holding registers for address, write data and read data have no
       reset and load only at a new access. After its reset the bridge starts no request
       until it has seen the acknowledge low. A write cut off by ``apb_rst_n`` is
       performed completely or not at all.
     - ``apb_reset_write`` run (``apb_rst_n`` swept over the phases of a write),
       ``table_reset`` run (``apb_rst_n`` in each cycle of an ORIGIN write)
   * - S3
     - ``CTRL.enable`` cleared in mid-frame stopped the ingress with the frame open, so
       the block never became idle and all calibration writes failed until a core
       reset.
     - medium
     - Clearing ``CTRL.enable`` takes effect at a frame boundary. The ingress accepts
       hits through the current frame's last one, then holds ``hit_ready`` low and takes
       no hit of the next frame.
     - ``config`` run (disable in mid-frame, the next frame waits at the port)
   * - R9
     - No locked goal of the standard grade measures idle power, and the 1.1 layout
       passes every locked bar at 0.609 mW of idle standard-cell power, of which the
       ungated clock trunk draws 0.441 mW.
     - high
     - The low-power implementation has targets of its own for idle (0.30 mW) and
       quarter load (1.1's 11.04 mW), and the power report by class shows the ungated
       trunk apart from the gated clock buffers.
     - power check and power report by class on the routed layout of the release
       record (runs 27 and 29); idle stays open, see *Release 1.4*
   * - R10
     - Unit gates at an east root give the west units gated trunks that never stop at
       full load, about 3.7 mm of clock wire and 0.15 mW.
     - medium
     - Each unit gate stands where its own unit's branch leaves the trunk, the west
       units' in the west region and the moment unit's, the eigensolver's and the
       egress's at the root.
     - gate positions in the trees stage's log and the clock network report; full-load
       power by class (clock trunk and gated buffers) against 1.1's, and the power
       check at the tree stage with placement parasitics (record 28)
   * - R11
     - The flip-flop skew of ``clk`` is the spread of the SRAM capture registers, 0.854 ns
       in 1.1 and 1.039 ns in the 150 MHz grade, whatever the gates' position.
     - medium
     - The capture trees are pulled into their channels and balanced with the other
       flip-flops in the tree stage, and their balance buffers are trimmed on the
       routed layout by a plan that the sign-off timer writes.
     - clock report at three corners on each trial and on the routed layout of the
       release record, with the hold-buffer count (records 28 and 29)
   * - R12
     - The ``scan_en`` tree aimed each test enable at the middle of its gate's registers,
       so a west gate 0.85 mm away would put about 190 fF on a ``sg13g2_buf_1`` leaf.
     - low
     - The trees stage locks the unit gates before it builds the tree and groups their
       test enables as a region of their own at the gates' places.
     - tree report (levels, slew and insertion of ``scan_en``) on the routed layout of the
       release record (record 29)
   * - L1
     - With the gates on the trunk, the ungated trunk still reached all 22 ungated
       flip-flops, from (197, 113) to (197, 1179) and east to (1556, 340): 1.500 pF
       against 1.1's 1.566 pF, so idle would stay near 0.59 mW.
     - high
     - The ungated flip-flops move onto the trunk in the trees stage. A trunk rebuilt
       without the gates' insertion delays was tried and stopped.
     - idle power 0.617 mW (run 3) to 0.460 mW (run 9); the target stays open with its
       cause (record 28)
   * - L2
     - The second fence pull of the clock tree stage moved the capture trees' root
       buffers by up to 324 um after the balance, and the global route stage's pull
       the next level up, so the routed skew was 0.816 ns.
     - high
     - The capture trees' clock cells are pulled into their channels until none moves
       before the balance, and no later pull moves a clock cell.
     - clock report of runs 6 to 16 (record 28); skew 0.224 ns in run 16
   * - L3
     - The estimate model of the sign-off timer, switched on for the balance, read the
       capture trees 0.22 to 0.28 ns later than the routed layout did, and moved pins
       that were already balanced.
     - medium
     - The tree stage reads the router's own estimate, and the routed layout is judged
       by the sign-off timer in the ECO's plan.
     - plan figures beside the clock report of the same layout (record 28)
   * - L4
     - The balance finished outside its own 50 ps tolerance without saying so, and moved
       a late group only once.
     - medium
     - Each line of the balance states whether it ended within the tolerance, a late pin
       moves up to three times, and the routed plan trims what is left.
     - ``balance`` lines of the tree stage's log and the plan of each trial
   * - L5
     - The time walk's gate stands in the west, and its branch runs about 1 mm to the
       table's capture gate, with 0.317 ns of slew there at the slow corner.
     - low
     - A register clocked 0.2 ns after the others' mean has the weakest buffer that
       drives a long wire on its clock path sized up in the ECO.
     - run 14 (the table's late register from 2.386 to within the band); clock slew
       check of the release record
   * - L6
     - The trunk gates' test enables were split five and five by count, so one leaf
       spans 976 um.
     - low
     - Not changed: the slew at the test enables is at most 0.089 ns against 0.3 ns, and
       the cost is one buffer and about 1 mm of ``scan_en`` wire.
     - tree report of the release record (record 29)
   * - L7
     - The 363 hold buffers of the first trial were counted on a tree that still had to
       be balanced, with 0.014 ns of hold margin left.
     - low
     - No hold-buffer saving is claimed before the skew passes; the count is given from
       the release record.
     - hold buffers in the power report by class of the release record (record 29)
   * - L8
     - The same network at 150 MHz would leave the read paths of two frame buffers and
       the table about 0.08 to 0.10 ns, and the worst path about -0.02 ns.
     - low
     - Not built. *Release 1.4* states what the network would give the faster grade.
     - none; an estimate from run 3's routed slacks
   * - R13
     - ``min_hits`` = 5, track A (40 hits) waits with ``trk_valid`` = 1, ``trk_ready`` = 0,
       and frame S (3 hits) is taken. Masking the D input of ``trk_valid`` withdraws A;
       masking only its ``take`` term still loads S into the skid entry, and S leaves one
       cycle after A.
     - high
     - The comparison masks ``eg_valid`` at the egress input, so the output register,
       the skid entry and the egress clock gate see only kept results; ``eg_ready`` is
       unchanged, so a suppressed result is taken at once.
     - ``minhits_hold`` (short frames while a track waits with ``trk_ready`` low, with the
       skid entry empty and full), ``minhits_stream`` and ``minhits_random``; a copy of the
       RTL that let the short frame out through the skid entry failed ``minhits_hold``
   * - R14
     - The latency checker pushes at each last second-moment accumulation and pops on a
       transfer, so a suppressed frame's entry is judged at the next kept track (about
       290 cycles against 160) and the queue overflows after four suppressed frames.
     - medium
     - The egress strobes a suppressed take, and the checker drops that entry unjudged.
       It counts the kept tracks taken and not yet transferred, because those entries
       still stand in front of the suppressed one.
     - ``minhits_stream``, ``minhits_random``, ``minhits_resets`` and
       ``minhits_throughput`` (25% suppressed) with the assertions live
   * - R15
     - The APB bridge beside the register file forms the ``apb_clk`` chain, and nine
       flip-flops added to any chain fail the scan check against 1.1's chain report.
     - low
     - The ECO joins the ``clk`` chain whose neighbouring pair is nearest the DRIFT
       register (chain 1, between ``cfg_drift[15]`` and ``cfg_drift[2]``) and refuses the
       APB bridge; it writes its own chain report, and the interface states the lengths.
     - scan shift simulation and floorplan and scan check on the ECO layout (chain 1 at
       609 flip-flops)
   * - R16
     - The register file's and the egress's gates are 1.66 mm apart, and a ceiling of 300
       cells at 1.1's mean cell area would break the area goal.
     - low
     - The crossing is buffered every 350 um, and the area goal alone bounds the ECO.
     - ``cells_added`` of the frozen check and the sign-off area goal
   * - E1
     - The register file's gated tree had room for three more sinks within 100 um of the
       DRIFT register (one on leaf 40, two on leaf 41); filling leaves farther away, or
       the ungated ``clk`` leaf that also serves the register file, would put the new
       flip-flops off their unit's gate or beyond the fanout limit of 8.
     - medium
     - One leaf buffer like its neighbours, on the branch with room nearest the register,
       takes the other six. It and the nine flip-flops stand in the frozen table's
       exceptions by name.
     - frozen check (clock tree: 10 changes, all excepted), clock slew check, sign-off
       ``clocks`` and ``slack``
   * - E2
     - ``eg_valid`` reaches the egress through cells that the eigensolver's own handshake
       shares (the ``take`` buffer chain ends at two eigensolver cells), so moving every
       load to the masked net would hold a suppressed result in the eigensolver.
     - high
     - A load is classed by the units that its fan-out reaches. One that reaches only the
       egress moves to the masked net; a shared one keeps the egress loads on the masked
       net and a copy on the unmasked net serves the others (12 copies).
     - equivalence of the ECO netlist with the resynthesized RTL, register by register,
       and the ``minhits`` bench runs on the RTL
   * - E3
     - The functional stage held every net that it did not touch, the supply nets too, so
       the fill cells placed again and the new cells had no supply: sign-off's grid check
       found 156,770 supply pins on no net and the IR check could not count the new cells.
     - high
     - Supply nets are never held.
     - sign-off ``grid`` and ``ir`` (record 31)
   * - E4
     - The patched RTL, synthesized by the same flat script, does not give 1.1's cells in
       the units that the patch leaves alone. Changing only the ID constant moved several
       hundred cells of the flat netlist; with units kept apart, the eigensolver, frame
       store, moment unit and others are also built again as their border times move.
     - medium
     - Cause found, not mended in this release. The script gives 1.1's netlist byte for
       byte from 1.1's RTL; with every operator built as 1.1's run built it the flat
       netlist still moves (674 cells by type for the ID change), so the cause is the flat
       build, which optimises the whole block as one. Units kept apart with 1.1's border
       times held come out character for character as 1.1's units build in all eight
       untouched units; but 1.1's layout comes from the flat netlist, and the units form
       misses the clock by 0.48 ns by synthesis's estimate on the DRIFT register's
       unregistered path into the time-walk product. Mending it needs a new standard-grade
       layout built from units, with a register at that border, which an ECO on the 1.1
       layout cannot be. Equivalence does not need the same cells: the resynthesized
       netlist proves equal to the ECO layout's register by register, and sign-off's
       ``equiv`` passes.
     - equivalence trial on the first ECO netlist (record 31); resynthesis trials (record
       34)
   * - E5
     - The bench takes twelve runs at most; the released twelve and seven new ones are 19.
     - medium
     - The design description keeps the six released runs that power and the register and
       reset tests need and six new ones. The other seven run in the configuration's extra
       bench, which sign-off runs only inside its coverage and mutant checks, so
       ``make check-minhits-extra`` runs them and judges each.
     - sign-off ``bench``, ``coverage`` and ``mutants``, and the extra bench check
   * - E6
     - The unit benches of the register file and the egress test the released units (ID
       0x52540001, no ``min_hits`` port) and were not patched.
     - low
     - The two benches are patched for the release (``eco/minhits/units.patch``) and run
       on the patched RTL in both simulators; the released benches stay as they are.
     - ``make IMPL=minhits check-minhits-units`` and its failing cases (record 35)

   * - E7
     - In chain 2, ``eg_valid`` shifts into the egress's ``held_valid`` through a hold
       buffer whose only load is that scan input, so the first ECO classed the buffer as
       the egress's and moved it to the masked net, and the chain shifted the mask's
       value. Equivalence holds ``scan_en`` at 0 and sign-off judges no shift, so neither
       saw it.
     - high
     - Scan inputs are no load of the function: they keep the unmasked net, and the
       classing of loads passes over them.
     - scan shift check of the ECO layout (trials 5 and 7 of record 31, record 32)
   * - R17
     - The SRAM channels span the column's 784 um and hold the capture registers; with no
       group in the column or its halo, a channel's middle is 392 um or more from any
       group. In the 272 um west strip one group a grid row leaves the column's edge
       272 um from the nearest group.
     - high
     - A group at each channel mouth, and at a quarter and three quarters of each channel
       where its rows have room; two groups a row in the west strip; the spare report
       measures the channels apart.
     - spare report of the 1.6 layout (records 36 and 37), of the 1.7 layout (record 40)
   * - R18
     - A new register needs a clock leaf, the core reset and ``scan_en``, whose trees are
       built to the fanout limit of 8, and a metal-only change cannot add a buffer; the
       groups held no buffer or delay cell for hold. About 100 spare flip-flops behind no
       gate would lower the gating figure by two points.
     - medium
     - The spare flip-flops' reset and scan-enable pins join their trees in release 1.6,
       with the buffers that fanout needs, and their clock pins are tied low; each group
       has two drive-2 buffers and a delay cell; the gating figure counts spare
       flip-flops apart until a change joins one to a leaf.
     - sign-off ``electrical`` on the 1.6 and 1.7 layouts, the reset check, the gating
       figure with the used spares counted (records 37 and 40)
   * - R19
     - A one-gate fix sends a wire out to a group and back; a drive-1 gate on 250 um of
       wire costs 0.3 to 0.4 ns at the slow corner, against the 0.10 ns guard and the
       accumulate and eigensolver paths.
     - medium
     - Reach set by delay: groups of drive-2 gates within about 125 um over the moment
       unit and the eigensolver; the pool bound is 3.0% of 1.1's area; the release note
       lists the endpoints that a one-gate fix would not cover.
     - spare report's reach by region and the endpoint list (record 37)
   * - R20
     - With ``spare*`` in a later change's ``[frozen]`` exceptions, a spare moved or
       resized still passes ``base_layers``; with ``spare_*`` allowed as undriven, a spare
       input cut from its tie and never joined again passes the structure check, and
       equivalence reads it as 0.
     - medium
     - The prefix is excepted only in release 1.6's ``[frozen]`` table; no logic or
       equivalence entry names spares; release 1.7 keeps ``base_layers`` with no exception
       and excepts its two used flip-flops by name in ``clock_tree`` alone.
     - the 1.6 and 1.7 configurations as written; sign-off ``frozen`` and ``structure``
       on the 1.7 layout (records 39 and 40)
   * - R21
     - "Under 58% utilization" was stated in no measure: cells and memories over the core
       gave 59.5% for release 1.5, the own check 55.99%.
     - low
     - Utilization in the own check's measure may rise from 1.5's figure by the pool's
       share and no more; the spare report gives the density around each group.
     - utilization and spare report of the 1.6 layout (record 37)
   * - R22
     - A new flip-flop on a gated leaf with its event ORed into the gate's enable: the
       clear strobe in the DROPS counter's gate loads DROPS+1 on a write of 0x4 without a
       drop, and the suppression pulse in the track register's gate changes a waiting
       track's ``trk_data`` under ``trk_valid``.
     - high
     - No gate enable grows. ``dropped`` takes a leaf of the register file's unit gate,
       which opens on every counted event and every request; ``suppressed`` is set in
       place at the egress on one ungated leaf, the clear crossing east and the flag west.
     - equivalence of the 1.7 layout with the resynthesized patched RTL; the bench's flag
       tests in mid-traffic (counters unchanged by a clear, a waiting track's data stable
       while suppressed frames are taken); idle power against 1.6 (record 40);
       ``make IMPL=flags equivalence`` on the record's layout (record 41)
   * - R23
     - About fifteen start nets gain or lose a pin; one with a Metal5 segment that is
       ripped up and routed again loses its Metal5 and Via4 shapes or gains new ones.
     - medium
     - No start net is routed again whole: each edit is a cut or a branch on Metal1 to
       Metal4, the change is routed with every other net held, and the router's top layer
       is Metal4. A start net that runs on Metal5 is tapped through a copy on the lower
       layers, or held and extended by a branch from its nearest pin (F1).
     - sign-off ``frozen`` with ``base_layers`` and the four upper masks held (records 39
       and 40); the splice's comparison of every start net's wiring
   * - R24
     - With ``rst_n`` asserted, firmware writes 0x0C to STATUS; the bridge ends every
       access during a core reset with ``apb_slverr``, while "a STATUS write is never
       refused" says otherwise.
     - low
     - A STATUS write is accepted without error whenever the core is out of reset, and
       ends with ``apb_slverr`` during a core reset like every access.
     - the bench's STATUS access in the first cycle after each reset and during a core
       reset (record 40)
   * - F1
     - A start net with wire above the router's top layer is routed anew, and with Metal5
       open the router laid new wire on Via4, Metal5, TopVia1 and TopMetal1 in 19 nets.
       Holding the net's own wire, blocking Via4 or routing the change first did not keep
       it off the upper masks.
     - high
     - The mapping taps buffered or inverted copies that run below Metal5 for four of the
       six start nets on Metal5; the other two are held whole and extended by a branch
       from a pin, and the router's top layer is Metal4.
     - trials 7 to 11 of record 39; sign-off ``frozen`` (records 39 and 40)
   * - F2
     - Spare pins under held wires: ``spare_full01_ao2_0`` under ``u_reg_file.hits[31]``,
       ``spare_full03_flop1_0`` under ``u_time_walk.entry_toa[11]``; the router could not
       reach them without moving a held net.
     - medium
     - The mapping takes other cells of the same groups (a ``nand2``, an inverter and a
       ``nor2`` for the access AND, ``spare_full03_flop1_1`` for ``dropped``).
     - trials 5 to 7 of record 39 (0 violations left)
   * - F3
     - A repeater group's tie wire ran over the used ``buf_4`` input to the group's
       ``buf_8`` inputs, so cutting the shapes over the pin cut the ``buf_8`` off its tie.
     - medium
     - The cut keeps only what stays joined to the driver and hands every pin that lost
       its access to the router again; the splice checks that every pin of the 57 changed
       nets is joined to its driver.
     - trial 4 of record 39; sign-off ``lvs`` (records 39 and 40)
   * - F4
     - ``eg_valid`` runs on Metal5, so the flag's set term reads it through ``hold17189``,
       the hold buffer whose only load was ``held_valid``'s scan input (E7).
     - low
     - Taken as it is: the buffer is a copy of ``eg_valid`` in every mode, and the path has
       more than 5 ns to spare. A later change that removes that hold buffer must keep the
       flag's tap.
     - sign-off ``equiv`` and ``slack`` (record 40); ``make IMPL=flags equivalence``
       (record 41)
