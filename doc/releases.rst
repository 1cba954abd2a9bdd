=====================
REDONDELA-TV releases
=====================

REDONDELA-TV is the track vectorizer of a GridPix TPC readout concentrator, a flat hard
macro on IHP SG13G2. Every release keeps the same outline, pins and pin order. The RTL's
logic was frozen at commit a5a40ab; the only later change of ``rtl/`` is two comment lines
of the register file (commit 0be0b7c), after which synthesis gives the same netlist byte
for byte. The outline is fixed since a5a40ab
(core 1654.56 × 1179.36 µm, die 1674.72 × 1202.04 µm). Release 1.5, and release 1.6 on its
layout, change the RTL only by the patches of ``eco/minhits``, and release 1.7 by those of
``eco/flags`` on top, which are applied to copies in the build folder. The block comes in two speed grades: the standard grade with a core
clock of 137.5 MHz, and the 150 MHz grade ``redondela_tv_150``. The standard grade has,
besides its own layout, a power and area recovery on it, a low-power implementation
``redondela_tv_lp`` with its unit clock gates on the ungated clock trunk for lower idle
and partial-load power, a functional ECO ``redondela_tv_minhits`` that adds a minimum
frame size (register MINHITS) to the routed 1.1 layout, the spare cells of release 1.6
on the routed 1.5 layout, and the sticky status flags of release 1.7, made in the metal
layers alone on the 1.6 layout.

=======  ========================  ===================  ==========================================  ==================================
Release  Configuration             Commit               Verdict                                     Records
=======  ========================  ===================  ==========================================  ==================================
1.7      ``redondela_tv_flags``    1bb27a6              signed off                                  39 to 42
1.6      ``redondela_tv_spare``    2e402d7              signed off                                  36 to 38, 40 to 42
1.5      ``redondela_tv_minhits``  765f47d              signed off                                  31 to 35, 37, 38, 40 to 42
1.4      ``redondela_tv_lp``       3dfcade              not signed off, two own targets missed      28 to 30, 32, 35, 37, 38, 41, 42
1.3      ``redondela_tv_150``      e5a5e28              signed off at 150 MHz                       24 to 26, 32, 35, 37, 38, 41, 42
1.2      ``redondela_tv_eco``      775e169              not signed off, two goals missed            20 to 23, 25, 26, 32, 33, 37, 38, 41, 42
1.1      ``redondela_tv``          d935fcb              signed off at 137.5 MHz                     18, 19, 25, 26, 32, 33, 37, 38, 40 to 42
1.0      ``redondela_tv``          162bd73              signed off                                  15, 16
=======  ========================  ===================  ==========================================  ==================================

The records are those of *Runs*. A layout is signed off only where its configuration
ended SIGNOFF PASS on the sign-off command and every release target of its own was met.
Each release has a release note of its own (*REDONDELA-TV release 1.0* to *1.7*), which
gives its changes and its before-and-after figures.

Release 1.7
===========

Release 1.7 adds two sticky flags to STATUS, ``dropped`` and ``suppressed``, made in the
metal layers alone on the routed release-1.6 layout, and ID reads 0x52540003. Its
configuration is ``redondela_tv_flags``, built by ``make IMPL=flags`` into
``build/redondela_tv_flags``, and it replaces release 1.6 as the standard-grade mainline.
The change took 25 spare cells of the pool (two flip-flops, 15 gates and eight
repeaters) and added, removed, moved and resized no cell; only Metal1 to Metal4 and Via1
to Via3 changed, and the base layers, Via4, Metal5, TopVia1 and TopMetal1 are release
1.6's. Its configuration ended SIGNOFF PASS in the record of commit 1bb27a6 (run 40),
``make IMPL=flags signoff-record`` from a clean checkout, with setup +0.222 ns and hold
+0.118 ns and every own check passed; the same record rebuilt and signed off releases 1.1,
1.5 and 1.6 with their DEFs byte for byte those of run 37. The release bars of all seven
configurations followed (run 41): 1.1, 1.3, 1.4, 1.5, 1.6 and 1.7 passed, and 1.2 failed
on its two listed goals, as in every earlier bar. With the static IR drop held to 0.5% per
rail, record 42 rebuilt all seven layouts at commit 1a59caf, and their release bars gave
the same verdicts (run 45). The release note is *REDONDELA-TV release 1.7*.

Release 1.6
===========

Release 1.6 adds spare cells to the routed release-1.5 layout. Its configuration is
``redondela_tv_spare``, built by ``make IMPL=spare`` into ``build/redondela_tv_spare``,
and it is the one standard-grade mainline. A later change of the standard grade is made on
it in the metal layers alone.

The pool holds 83 groups of 1,107 cells (18,374 µm², 2.76% of release 1.1's
standard-cell area), with 49 buffers that join the 111 spare flip-flops to the reset and
``scan_en`` trees. Every logic cell of the moment unit and the eigensolver is within
125 µm of a group and every other logic cell within 250 µm (124.6 and 228.0 µm at most).
Its configuration ended SIGNOFF PASS in the closing record of commit 2e402d7 (run 37),
with setup +0.333 ns and hold +0.118 ns, and every own check and report of it passed:
full-load power +0.05% and idle +0.33% against release 1.5 at the slow corner, the
chains at release 1.5's lengths, the abstract byte for byte release 1.1's. The same
record rebuilt the 1.1, 1.2, 1.3, 1.4 and 1.5 layouts byte for byte in their DEF as run
32 did. The release bars of the six layouts of this record (run 38) passed on 1.1, 1.3,
1.4, 1.5 and 1.6, and ended SIGNOFF FAIL on release 1.2's two listed goals alone, with
the same figures as before. The release note is *REDONDELA-TV release 1.6*.

Release 1.5
===========

Release 1.5 (``redondela_tv_minhits``, commit 765f47d) adds a minimum frame size to the
standard grade as a functional ECO on the routed 1.1 layout (``eco/minhits``,
*REDONDELA-TV release 1.5*). The register MINHITS stands at 0x024, and the ID register
reads 0x52540002. Every cell of the 1.1 layout keeps its place, the ECO adds 170 cells
(2,727 µm², +0.41%), and the abstract is byte for byte release 1.1's.

**Release 1.5 is signed off.** Its configuration ``signoff/redondela_tv_minhits.toml``
ended SIGNOFF PASS in the release record from a clean checkout (run 32) and in its release
bars (run 33), and every own check and report passed.

At its release, release 1.5 was recommended for a chip that needs MINHITS, and release
1.1 for one that does not, since 1.1 has 0.075 ns more setup margin at the slow corner and
0.06 mW less full-load power, and release 1.5 shares its abstract and slot. Release 1.6
now carries the standard grade forward on the 1.5 layout.

.. figure:: layout_minhits.png

   The ECO layout of release 1.5, ``doc/layout_minhits.png`` (``make IMPL=minhits picture``,
   run 33).

Release 1.4
===========

Release 1.4 (``redondela_tv_lp``, commit 3dfcade) is the low-power implementation of the
standard grade. Its unit clock gates stand on the ungated clock trunk, and it keeps the 1.1
layout's outline, pins, pin order and abstract but for antenna figures.

**Release 1.4 is not signed off.** It passes every check of its own sign-off
configuration ``signoff/redondela_tv_lp.toml`` in the release record from a clean
checkout (run 29) and in its release bars (run 30), the four locked goals among them. The
same layout, rebuilt in run 32, passed its release bars again (run 35). It misses two of
the release's own targets, idle power and the clock of frame buffer 2, which stand in
``signoff/pending`` (*REDONDELA-TV release 1.4*, and Missed targets below). It draws less
power at every load than 1.1 and has a quarter of 1.1's flip-flop skew (0.224 against
0.854 ns).

At its release, release 1.1 was recommended for the standard grade until the two targets
are closed. A chip that can accept them may take release 1.4 in 1.1's place.

.. figure:: layout_lp.png

   The routed layout of ``redondela_tv_lp``, ``doc/layout_lp.png`` (``make IMPL=lp
   picture``), from run 29, drawn in run 30.

.. figure:: clock_network_lp.png

   The routed clock network of ``redondela_tv_lp``, ``doc/clock_network_lp.png`` (``make
   IMPL=lp picture-clock``), from run 29, drawn in run 30. The ungated trunk is drawn in black from the ``clk`` pin on
   the west edge to the root between the moment unit, the eigensolver and the egress,
   with the unit gates on it and each unit's gated tree in a colour of its own.

.. figure:: clock_network_1.1.png

   The routed clock network of release 1.1, ``doc/clock_network_1.1.png`` (``make
   picture-clock``, run 30), whose gates stand in the middle of their registers.

Release 1.3
===========

Release 1.3 (commit e5a5e28) is the 150 MHz grade, a new implementation of the frozen RTL
at 6.667 ns. It keeps the 1.1 layout's outline, pins, pin order and LEF abstract, but for
the antenna figures of its pins (*REDONDELA-TV release 1.3*).

**Release 1.3 is signed off at 150 MHz.** It ended SIGNOFF PASS on its own configuration
``signoff/redondela_tv_150.toml`` in its whole sign-off from a clean checkout (run 25) and
in its release bars (run 26), and every own check and report of the grade passed. Run 32
rebuilt the layout byte for byte and repeated its figures, and its release bars passed
again on that layout (run 35). It is the layout recommended for a chip that needs
150 MHz.

.. figure:: layout_150.png

   The routed layout of the 150 MHz grade, ``doc/layout_150.png`` (``make picture
   GRADE=150``, run 25).

Release 1.2
===========

Release 1.2 (``redondela_tv_eco``, commit 775e169) recovers power and area on the routed
1.1 layout as an ECO (``eco/``, *REDONDELA-TV release 1.2*).

**Release 1.2 is not signed off.** Its layout passes every check of its own sign-off
configuration but the goals of the full-load power and area targets, which three attempts
missed (runs 20 and 21). Full-load standard-cell power is 0.83% under release 1.1 against
the 5% asked, and standard-cell area 1.40% under against 2%. The misses stand in
``signoff/pending``, so the sign-off of the recovered layout ends SIGNOFF OPEN on its
goals (runs 22 and 25) and its release bars end SIGNOFF FAIL on them (runs 23 and 26),
with every other check passing. Commit e5a5e28 rebuilds it exactly, and run 32 rebuilt it
with the same verdicts (runs 32 and 33).

.. figure:: layout.png

   The routed layout of release 1.2, ``doc/layout.png`` (``make picture``, run 22; run 25
   rebuilt it unchanged). The SRAM column stands at the north edge with its two channels and the
   bypass corridor along its west side. The front end and the registers are in the west
   region, the moment unit and the eigensolver in the east region.

.. figure:: placed.png

   The placed cells of the same layout coloured by unit, ``doc/placed.png`` (``make
   picture-placed``, run 22), with the scan-enable and reset trees, the repair buffers and the hold buffers
   apart, and a legend.

Release 1.1
===========

**Release 1.1 (commit d935fcb) is signed off at 137.5 MHz.** The standard grade's whole
sign-off from a clean checkout ended SIGNOFF PASS (run 18), with every own check and
report passing, and so did its release bars (run 19). Commit e5a5e28 rebuilds its layout
exactly, and that layout passed the sign-off and the release bars again (runs 25 and 26),
as did the layout of run 32 (runs 32 and 33).
Releases 1.2 and 1.5 are ECOs on this layout, and releases 1.3 and 1.4 share its outline,
pins and pin order.

Release 1.0
===========

Release 1.0 is commit 162bd73, signed off by the whole sign-off of run 15 and the release
bars of run 16 (*REDONDELA-TV release 1.0*).

Figures
=======

The figures below come from commit 765f47d, built from a clean checkout with an empty
``build/`` by one ``make signoff-record`` (run 32, 06:13 to 09:30 UTC, 196 minutes). It
rebuilt the 1.1, 1.2, 1.3 and 1.4 layouts with DEFs byte for byte as in run 29, whose GDS
files differ only in time stamps, and gave the same sign-off figures. It built and signed
off the ECO layout of release 1.5, and nothing in it was run again by hand. The 1.1 column
also cites run 18, the 1.2 column run 22, the 1.3 column run 25 and the lp column run 29,
whose figures run 32 repeated.

Run 37 (commit 2e402d7) rebuilt these five layouts byte for byte in their DEF and
repeated their sign-off figures. Release 1.6's figures follow the table below, and
release 1.7's are in its release note and the README.

The commits after 765f47d add reports and bad-input targets of the ECO (``make
IMPL=minhits report-minhits-paths``, ``check-minhits-floorplan-fails``, the resynthesis
trials of run 34), the patched unit benches of run 35, tool notes, documents and records.
Of the files that the layouts are built from, only ``tools/tools.mk`` changed, which
gained the trials' command. The stages that this reran in the working folder gave the 1.1
layout and the patched synthesis byte for byte as in run 32 (run 34).

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 12 12 12 10

   * - Target
     - Specification
     - Release 1.1, 137.5 MHz (run 18)
     - Release 1.2, 137.5 MHz (run 22)
     - Release 1.3, 150 MHz (run 25)
     - Release 1.4 lp, 137.5 MHz (run 29)
     - Release 1.5 MINHITS, 137.5 MHz (run 32)
     - Source
   * - Setup, every mode and corner
     - >= 0 at the grade's period (7.27 or 6.667 ns), 0.22 ns uncertainty, 5% OCV
     - +0.423 ns (func, slow)
     - +0.224 ns (func, slow)
     - +0.080 ns (func, slow)
     - +0.282 ns (func, slow)
     - +0.348 ns (func, slow)
     - sign-off
   * - Setup guard, slow, func and shift
     - >= 0.10 ns (1.2, lp and 1.5)
     -
     - +0.224 ns, +0.478 ns
     -
     - +0.282 ns, +0.551 ns
     - +0.348 ns, +0.502 ns
     - sign-off goal
   * - Hold, every mode and corner
     - >= 0, 0.05 ns uncertainty, fast corner too
     - +0.115 ns (fast)
     - +0.117 ns (fast)
     - +0.118 ns (fast)
     - +0.101 ns (fast)
     - +0.115 ns (fast)
     - sign-off
   * - Recovery and removal at every clear
     - >= 0, both modes
     - recovery +4.167 ns (func, slow), removal +0.269 ns (shift, fast)
     - recovery +4.210 ns (func, slow), removal +0.269 ns (shift, fast)
     - recovery +3.373 ns (func, slow), removal +0.333 ns (shift, fast)
     - recovery +4.213 ns (func, slow), removal +0.270 ns (shift, fast)
     - recovery +4.160 ns (func, slow), removal +0.269 ns (shift, fast)
     - own report ``report-paths``
   * - ``scan_en`` setup to ``clk`` in the shift view, slow
     - within one shift cycle after the port's budget (11.78 ns)
     - 1.976 ns
     - 1.957 ns
     - 1.804 ns
     - 1.546 ns at the smallest input transition (1.1: 1.957 read so)
     - 1.977 ns
     - hand-off view
   * - Clock-pin slew, typical
     - <= 150 ps
     - 121 ps
     - 121 ps
     - 128 ps
     - 139 ps
     - 121 ps
     - sign-off
   * - Port skew at port registers
     - within the limits (0.5 ns clk, 0.6 ns in shift)
     - 0.092 ns func, 0.523 ns shift
     - 0.090 ns func, 0.516 ns shift
     - 0.108 ns func, 0.522 ns shift
     - 0.125 ns func, 0.125 ns shift
     - 0.093 ns func, 0.521 ns shift
     - sign-off
   * - Memory clock pins against the mean of their capture registers, slow
     - balanced (1.3); lp: within 0.15 ns at slow and fast
     - -0.49 to +0.39 ns (run 26, ``make compare-grades``)
     - -0.49 to +0.38 ns
     - -0.40 to +0.13 ns
     - -0.11 to +0.20 ns, **missed** (0.15)
     - -0.49 to +0.39 ns
     - own report ``report-clocks``
   * - Flip-flop skew of ``clk``, slow (typical, fast)
     - lp: <= 0.40 ns at slow, capture registers included
     - 0.854 ns (0.486, 0.285)
     - 0.847 ns (0.483, 0.283)
     - 1.039 ns (0.641, 0.413)
     - 0.224 ns (0.142, 0.117)
     - 0.853 ns (0.486, 0.285)
     - own report ``report-clocks``
   * - Throughput
     - 1,000 hits per 1,000 cycles
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - 1,000 (with 25% of frames suppressed: 1,000)
     - bench ``workload``
   * - Latency from the last second moment
     - 160 cycles (two lanes)
     - 144 cycles
     - 144 cycles
     - 144 cycles
     - 144 cycles
     - 144 cycles
     - RTL assertion, benches ``short`` and ``workload``
   * - Cells (planned 31,000, corrected to 41,600; bar 1.5 x 62,000)
     -
     - 40,710 synthesized, 46,637 placed
     - 40,710 synthesized, 45,965 placed
     - 41,093 synthesized, 47,218 placed
     - 40,710 synthesized, 46,804 placed
     - 40,792 synthesized, 46,807 placed
     - sign-off
   * - Standard-cell area
     - recovery: <= 653,300 µm² (2% under 1.1); 1.5: <= 669,940 µm² (0.5% over)
     - 666,607 µm²
     - 657,261 µm² (-1.40%), **missed**
     - 668,469 µm²
     - 666,015 µm² (lp: <= 673,273)
     - 669,334 µm² (+0.41%)
     - sign-off goal
   * - Utilization
     - 52% at the floorplan
     - 51.83%, 55.85% final
     - 51.83%, 55.37% final
     - 52.04%, 55.95% final
     - 51.83%, 55.77% final
     - 51.83%, 55.99% final
     - own check
   * - Die area
     - <= 2,013,081 µm² (frozen outline)
     - 2,013,080 µm²
     - 2,013,080 µm²
     - 2,013,080 µm²
     - 2,013,080 µm²
     - 2,013,080 µm²
     - sign-off goal
   * - Static IR drop
     - <= 0.5% per rail
     - 0.056%
     - 0.055%
     - 0.041%
     - 0.050%
     - 0.056%
     - sign-off
   * - DRC (main and extra rules), LVS, antennas, routing
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - sign-off
   * - Frozen parts against 1.1
     - 1.2: ports, pins, order, outline, clock tree, logic; chains, trees, ties. 1.3 and lp: ports, pins, order, outline. 1.5: ports, pins, order, outline, placement, clock tree but the new sinks and leaf
     -
     - unchanged (217 cells added, 889 removed, 1,417 resized)
     - unchanged
     - unchanged
     - as asked (170 cells added, 0 removed, resized or moved; 319 nets routed again)
     - sign-off ``frozen``, own checks ``check-frozen`` and ``check-views``
   * - LEF abstract against the standard grade's
     - equal but for what the layout changes (1.3); equal to 1.1's (1.5)
     -
     -
     - equal but for the antenna figures of 349 pins
     - equal but for the antenna figures of 264 pins
     - byte for byte 1.1's; 1.2's but for the antenna figures of 3 pins
     - own check ``check-views``
   * - Equivalence, RTL to final netlist
     - proved
     - proved in two steps
     - proved in two steps
     - proved in two steps
     - proved in two steps
     - proved in two steps, on the patched RTL
     - ``make equivalence``, sign-off ``equiv`` and ``rtl``
   * - Bench on RTL and netlists, coverage, mutants
     - pass, 90% lines and branches
     - pass; 99.3%, 98.4%; mutants 93% and 95%
     - pass; 99.3%, 98.4%; mutants 93% and 95%
     - pass at 6.667 ns; 99.3%, 98.4%; mutants 93% and 95%
     - pass; 99.3%, 98.4%; mutants 93% and 95%
     - pass; 99.4%, 98.6%; mutants 93% and 95%
     - sign-off
   * - Clock gating
     - >= 90% of flops
     - 99.35%
     - 99.35%
     - 99.35%
     - 99.35%
     - 99.35%
     - own check
   * - Full-load standard-cell power, slow corner
     - recovery: <= 30.13 mW (5% under 1.1); lp and 1.5: within 1% of 31.72 mW
     - 31.72 mW
     - 31.46 mW (-0.83%), **missed**
     - 34.49 mW (reference of the grade)
     - 31.44 mW (-0.9%)
     - 31.79 mW (+0.20%)
     - own check
   * - Standard-cell power at sign-off's typical corner
     - recovery: <= 29.30 mW
     - 30.84 mW
     - 30.58 mW, **missed**
     - 34.05 mW
     - 30.53 mW (lp: <= 31.15)
     - 30.91 mW
     - sign-off goal (1.2), figure (1.3, 1.5)
   * - Quarter-load power, slow corner
     - <= 40% of full load; recovery: <= 11.04 mW
     - 34.8% (11.04 mW)
     - 34.8% (10.94 mW)
     - 34.8% (12.01 mW)
     - 34.7% (10.91 mW; lp: <= 11.04)
     - 34.8% (11.06 mW)
     - own check
   * - Idle power, slow corner
     - <= 15% of full load; recovery: <= 0.609 mW; 1.5: within 2% of 0.609 mW
     - 1.9% (0.6088 mW)
     - 1.9% (0.6083 mW)
     - 1.9% (0.666 mW)
     - 1.5% (0.465 mW), **missed** (lp: <= 0.30)
     - 1.9% (0.611 mW, +0.36%)
     - own check
   * - Scan shift
     - every chain intact
     - 8 chains, 4,282 flops
     - 8 chains, 4,282 flops
     - 8 chains, 4,282 flops
     - 8 chains, 4,282 flops
     - 8 chains, 4,291 flops (chain 1: 609)
     - own check
   * - Four-state reset
     - no unknown control output
     - none
     - none
     - none
     - none
     - none
     - own check
   * - TopMetal2 spacing (TM2.bR)
     - 5 um beside wide lines
     - no TopMetal2 shape
     - no TopMetal2 shape
     - no TopMetal2 shape
     - no TopMetal2 shape
     - no TopMetal2 shape
     - own check
   * - Clock-path slew limit in the SDC
     - measured where set
     - no such limit
     - no such limit
     - no such limit
     - no such limit
     - no such limit
     - own check
   * - Hand-off views against the block
     - Liberty within 2% or 5 ps, SDC as the source
     - pass
     - pass
     - pass
     - pass
     - pass
     - own check ``check-views``

The sign-off command's power counts every cell and the SRAMs over the whole workload run
at the typical corner (36.91 mW for 1.1, 36.65 mW for 1.2). The own power check counts
standard cells alone over each run's load window, at each corner. ``make
report-power-classes`` breaks the latter down by class of cell: the clock network is 57%
of full load, and the logic and buffers that the recovery may change are 28% (run 20).

Equivalence is proved in two steps. The project's check (``make equivalence``, with the
tools in ``tools/README.rst``) proves the RTL equal to the synthesized netlist with
synthesis's hints, then the synthesized netlist equal to the final netlist register by
register, both with ``scan_en`` held at 0. It passed on the recovered netlist of run 22 as
on the 1.1 netlist of run 18. Sign-off's ``equiv`` check proves the synthesized netlist
equal to the final netlist on its own.

Sign-off's ``rtl`` check compares the final netlist with the RTL directly and proves
4,008 of 4,292 registers' next states, every output, clock, reset and memory input. The
other 284 compare points rest on 64 random runs of 20,000 cycles with no difference. They
are the product registers of the moment unit (162), the hit converter (44) and the
time-walk interpolation (20), and 58 eigensolver registers fed by products (``best``,
``best_b``, ``row_value``, ``row_bits``, ``row_length`` and one lane bit). Their next
states contain a multiplier that synthesis restructured, which the check's bounded SAT
search does not decide. The RTL is frozen and the netlist is synthesis's, so no change of
either is well founded, and the two-step proof stands in for them.

Release 1.6's figures come from its closing record at commit 2e402d7 (run 37), as the
README gave them while release 1.6 was the recommended layout:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Specification
     - Release 1.6 spare, 137.5 MHz (run 37)
   * - Core clock ``clk``
     - 7.27 ns standard, 6.667 ns 150 MHz grade
     - 7.27 ns
   * - Setup, every mode and corner
     - >= 0, 0.22 ns uncertainty, 5% OCV
     - +0.333 ns (func, slow); goal >= 0.10
   * - Hold, every mode and corner
     - >= 0, 0.05 ns uncertainty
     - +0.118 ns (fast)
   * - Recovery, removal
     - >= 0, both modes
     - +3.958 ns, +0.269 ns
   * - Clock-pin slew, typical
     - <= 150 ps
     - 121 ps
   * - Port skew, func and shift
     - 0.5 ns and 0.6 ns
     - 0.092 ns, 0.516 ns
   * - Throughput
     - 1,000 hits per 1,000 cycles
     - 1,000
   * - Latency from the last second moment
     - 160 cycles
     - 144 cycles
   * - Die area
     - <= 2,013,081 um2 (frozen outline)
     - 2,013,080 um2
   * - Standard-cell area
     - release goals only
     - 688,158 um2 (goal <= 689,400)
   * - Utilization
     - 52% at the floorplan
     - 51.83%, 56.95% final (+0.96 for the pool)
   * - Full-load power, slow
     - reference
     - 31.80 mW (+0.05% on 1.5)
   * - Quarter-load power, slow
     - <= 40% of full load
     - 34.8% (11.07 mW)
   * - Idle power, slow
     - <= 15% of full load
     - 1.9% (0.613 mW, +0.33% on 1.5)
   * - Clock gating
     - >= 90% of flops
     - 99.35%, 111 spare flops apart
   * - Static IR drop
     - <= 0.5% per rail
     - 0.056%
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - Equivalence, RTL to final netlist
     - proved
     - proved
   * - Bench, coverage, mutants
     - pass, 90% lines and branches
     - pass; 99.4%, 98.6%; mutants 93%, 95%
   * - Scan shift
     - every chain intact
     - 8 chains, 4,291 flops (1.5's)
   * - Hand-off views against the block
     - Liberty within 2% or 5 ps
     - pass; abstract byte for byte 1.1's

Closed work
===========

The specification, the interface and integration manuals, the edge pin order and the
review table are closed. So are the bit-exact model and its tests, the full RTL at two
lanes (frozen), the self-checking bench with its twelve runs, the final-read extra bench,
coverage and mutants, and the constraints by mode, with ``scan_en`` timed in shift.

The flow runs from synthesis to GDS with scan, balanced scan-enable and reset trees, the
clock tree, tie sharing, routing and a scripted ECO on the layout's own extraction. The
hand-off views (GDS, LEF, Liberty of both modes at three corners, netlist, SPEF,
stand-alone SDCs, pin order) have their own checks, and the project's own checks and
reports are in place. Make's command-line variables reach only the implementation that
they name, and ``make -n signoff`` runs no sign-off.

=======  ============================================================================
Release  Closed
=======  ============================================================================
1.1      the sign-off at the specification's corners
1.2      the power and area recovery as a scripted ECO on the 1.1 database, with its
         own sign-off configuration, frozen check and repair rounds
1.3      the 150 MHz grade from one set of constraints and one flow, its memory clocks
         balanced with their capture registers in the ECO, its own views checked
         against the standard grade's abstract, and its sign-off at 6.667 ns
1.4      ``redondela_tv_lp`` with its unit gates and ungated flip-flops on the trunk,
         its capture registers and memory clocks balanced in the tree stage and
         trimmed on the routed layout, its clock network report, picture and own
         target check, and its sign-off
1.5      the minimum frame size as patches of the RTL, model, case generator and
         bench, the resynthesized patched RTL proved equal to the RTL and to the ECO
         layout, the functional ECO on the routed 1.1 database with its repair rounds,
         frozen table, own checks (power against 1.1, scan at the new chain lengths,
         reset, floorplan, design description, extra bench) and new-path report, and
         its sign-off
1.6      the spare-cell pool on the routed 1.5 database, planned by reach, with its
         groups list, spare report, endpoint list, picture and own targets, and its
         sign-off
1.7      the sticky status flags as patches of the RTL, model and benches, made in
         the metal layers alone from 25 spare cells with every other wire held, the
         upper masks and base layers unchanged, its own checks against 1.6 and its
         sign-off
=======  ============================================================================

Open items
==========

The open items are also listed in the release notes.

Missed targets
--------------

Two releases miss targets of their own, which stand in ``signoff/pending``:

=======  ===============================================  ======================  ==========================  =======
Release  Target                                           Limit                   Figure                      Records
=======  ===============================================  ======================  ==========================  =======
1.4      idle standard-cell power, slow corner            0.30 mW                 0.465 mW (1.1: 0.609)       28, 29
1.4      frame buffer 2's clock pin after its capture     0.15 ns                 0.202 ns                    28, 29
         registers, slow corner
1.2      full-load standard-cell power, slow corner       5% under 1.1, 30.13 mW  31.46 mW, 0.83% under 1.1   20, 21
1.2      standard-cell area                               2% under 1.1,           657,261 µm², 1.40% under    20, 21
                                                          653,300 µm²
1.2      standard-cell power at sign-off's typical        29.30 mW                30.58 mW                    22
         corner
=======  ===============================================  ======================  ==========================  =======

In ``redondela_tv_lp`` the ungated trunk still draws about 0.30 mW at idle. The clock
builder zig-zags it to give each gate the arrival that its subtree asks and delays it for
the 22 ungated flip-flops. Frame buffer 2's clock pin lies late because the routed plan
moved frame buffer 3's pin onto a net that both share.

In release 1.2 the clock network and the registers, which the recovery may not change,
take 72% of full-load power, and the Liberty's fanout limit holds two thirds of the repair
buffers (runs 20 and 21). Release 1.2's idle power is under 1.1's by 0.5 µW only, and the
rerouted wires beside the clock trunk move it by a few microwatts (run 21).

Open in release 1.7
-------------------

STATUS bit 2's read leaves the register file's read mux for the multiplexer in full group
03, about 300 µm away, and comes back; it is the layout's worst setup path, +0.222 ns at
the slow corner against release 1.6's +0.333 ns. The cut of ``ack_rdata[2]``'s old data
net leaves its Metal5 run of about 150 µm as a dead end, since the held masks keep it.
The router moved six small pieces of four start nets to let a branch in, which the splice
report lists. The flag ``suppressed`` reads ``eg_valid`` through the hold buffer of a
scan input. The bench's set-against-clear test relies on a read and a write opened at the
same APB phase reaching the core in the same cycle, which the bridge does but the
interface does not state (run 39; *REDONDELA-TV release 1.7*, Known weaknesses).

Open in release 1.6
-------------------

The router reports crosstalk on six reset nets by its own estimate, which no limit asks
for; 41 branch nets of the reset and ``scan_en`` trees gained a spare flip-flop's pin;
some west-strip group cells were legalized up to 63.5 µm from their place; the table
strip holds no group; the scan shift has no bad input with a spare in a chain; and at the
release bars the mutant draw caught 26 of 30, the bar (runs 36 to 38).

Open in release 1.5
-------------------

At the release bars, where the extra bench does not count, the mutant draw caught 26 of
30, which is the bar itself. The survivors are in units that the patch leaves alone, and
the released runs that moved to the extra bench catch three of them (run 33).

The leaves of the register file's gated tree near the DRIFT register had room for three
of the nine new flip-flops, so the ECO adds one leaf buffer for the other six. The frozen
table excepts it and the nine sinks by name.

The patched RTL, synthesized by the release's flat script, does not give 1.1's cells in
the units that the patch leaves alone. Changing the ID constant alone moves several
hundred cells (run 31). The cause is the flat build, which optimises the whole block as
one, and units kept apart with 1.1's border times held come out as 1.1's units build (run
34, ``make IMPL=minhits report-minhits-resynthesis``). This is not mended. The 1.1 layout
comes from the flat netlist, and a units build misses the clock by 0.48 ns by synthesis's
estimate on the DRIFT register's path into the time-walk product, so the cure needs a new
standard-grade layout with a register at that border. Equivalence passes regardless.

The crossing from MINHITS to the egress's word registers is the ECO layout's worst setup
path (+0.348 ns at the slow corner, against 1.1's +0.423 ns elsewhere). The same ECO at
150 MHz would need the comparison registered beside the eigensolver (*REDONDELA-TV release
1.5*).

The bench holds twelve runs. Six released runs, and the throughput run with a threshold,
run in the configuration's extra bench, which sign-off runs only inside coverage and
mutants and does not count at a release, so ``make IMPL=minhits check-minhits-extra`` runs
and judges them. The patched unit benches of the register file and the egress test only
the egress's 9-bit ``hits`` field (saturation at 511 is tested at the top level) and cut
no MINHITS write off by a reset (run 35).

The floorplan and scan check judges a copy of the routed layout without fill and signal
wires, since it counts fill and cannot read routed wires. Sign-off's routing check judges
the wire layers.

Open in release 1.4
-------------------

Besides its two missed targets, ``redondela_tv_lp`` brings ``scan_en`` to its latest sink
at 2.24 ns through 13 repeaters with 0.459 ns of slew at the slow corner, against 2.08 ns,
10 repeaters and 0.393 ns in the 1.1 tree. The cause of the extra repeaters was not
traced.

The implementation balances the capture registers in the tree stage to within about
0.11 ns of the routed arrivals and trims the rest in the ECO by a plan of the sign-off
timer. The aim of a balance done in the tree stage alone is met only in part.

Open in the 150 MHz grade
-------------------------

The 150 MHz grade keeps 0.080 ns of setup at the slow corner, on the eigensolver's operand
select, whose fanout tree of ten levels takes 1.67 ns. A faster grade needs the select
registers duplicated in the RTL, and past about 160 MHz the SRAM read a second cycle
(*REDONDELA-TV release 1.3*).

Its flip-flop skew of ``clk`` is 1.04 ns at the slow corner, with the capture registers
behind their own gates clocked early. Moving them into the flip-flops' band cost 387 hold
cells and overfilled the memory channels (run 24). Its shift-mode port skew is 0.522 ns
against 0.6.

The memory-clock step allows 30 ps for the new wire from a tree net to a memory clock pin.
The moved pins came out 70 to 150 ps after their new drivers, so the memories lie up to
0.13 ns after their capture registers.

The grade's pin antenna figures differ from the standard grade's on 349 pins (``clk`` at
an area ratio of 131 on TopMetal1), so the chip's antenna check must read the grade's own
LEF. Its clock insertion is 0.24 ns longer than the standard grade's.

Open in every release
---------------------

The LEF comparison lists the antenna values of another implementation's pins but judges
only that each pin keeps its gate or diffusion area.

The arithmetic has known weaknesses (*REDONDELA-TV specification*, Eigensolver accuracy).
The review's first start-vector cases converge slowly in twelve products (4.2 and
36.5 mrad), and frames just above an eigenvalue ratio of 0.5 near the second review's
case can keep the worse iteration (72 of 4,000 such frames, 5 to 21 mrad).

Three mutant survivors have no test, which the specification allows (run 5,
``runs/05_function_checks.rst``, and run 18, ``runs/18_closing_run.rst``). The moment
unit's final-read timing is caught by the extra bench, which the release bars do not
count.

The ``rtl`` check of sign-off rests 284 compare points on random cycles. They are proved
only by the two-step equivalence (Figures).

``scan_en`` reaches its 4,351 sinks through the release-1.1 tree, 0.97 to 2.08 ns at the
slow corner on the 1.2 layout, and the recovery keeps the tree as it is.

The wire from each reset pin to its synchronizer is repeated by the repairs with small
buffers, not by the tree stage. The recovery removed some of them where slack allowed, and
the core reset tree's insertion at the slow corner moved from 1.09 to 1.81 ns (1.1) to
1.15 to 1.86 ns (1.2). It meets its bound of half a core period.

In releases 1.1 to 1.3 the clock builder moves each unit clock gate to the middle of its
registers, so the ungated clock trunk reaches into the units, and the skew of ``clk`` over
its flip-flops is 0.85 ns at the slow corner in the standard grade. Release 1.4 locks the
gates on the trunk and brings the skew to 0.224 ns.

No capture mode at the functional clock is constrained, and the capture cycle is timed at
shift speed only.

The 1,383 remaining tie cells are mostly reset pins of registers without reset and the
memories' BIST pins (run 11, ``runs/11_constants_and_ties.rst``).

There is no metal fill, and density is unchecked.

Building and checking
=====================

``make ci`` is the test command of continuous integration. At commit f581108 it ran, in
order:

====================================  =========================================================
Part                                  Content
====================================  =========================================================
standard grade                        the model's tests, the sign-off command's function checks
                                      (lock, design, bench with its extra bench, coverage,
                                      mutants), the final-read benches and their failing case,
                                      the flow through placement with its log check,
                                      equivalence of the placed netlist with the RTL, the
                                      sign-off command's early checks on the placed design, and
                                      the floorplan and scan check with a damaged copy that
                                      must fail
150 MHz grade's description           against its generator, with a wrong copy that must fail
``check-make-isolation``              with its failing case
150 MHz grade, ``redondela_tv_lp``    each the flow through placement with its log check,
                                      equivalence and the early sign-off checks
release 1.5                           the patches applied, the patched RTL synthesized, the
                                      patched model's tests, the sign-off command's design and
                                      bench checks on the patched bench, its extra bench runs
                                      with a failing case, the patched unit benches with their
                                      failing cases, and the design description against its
                                      generator with a failing case
release 1.6                           its configuration, and the plan, report and targets
                                      scripts refusing missing inputs
release 1.7                           as for release 1.5 on the flags' patches (the patched
                                      synthesis, model tests, unit benches with failing units,
                                      design, bench and extra bench), and the wiring script
                                      refusing missing inputs
====================================  =========================================================

At commit 20a4f96, with releases 1.6 and 1.7 in it, CI took 15.7 minutes on a clean clone
with an empty ``HOME``, at commit 1bb27a6 15.3 minutes, and at commit 3c2290d 20.3
minutes on the same machine (each of its sign-off steps ran 10 to 50% slower than at
1bb27a6, and the make isolation check gained a value with spaces, about 10 s). At commit
672f645 it took 20.1 minutes on a replaced machine of the same kind, run beside a
sign-off record, at commit 924ef01 16.2 minutes on that machine alone, and at commit
4f47355 21.5 minutes beside the release bars.

CI leaves
out routing, the whole sign-off, the hand-off views and the own checks of every
implementation, which ``make signoff`` runs.

``make signoff`` builds every stage from a clean checkout to the GDS, the 1.1 layout and
its ECO, the power and area recovery (``make power-eco``) and the hand-off views of the
recovered layout. It runs the sign-off command on both layouts, then the project's own
checks and reports on the recovered layout. It then does the same for each other
implementation in turn, without the recovery and its frozen check, as the configurations of
the five released layouts give them:

==============================================  ==========  ==========================================
Configuration                                   Layout      Own checks and reports
==============================================  ==========  ==========================================
``signoff/redondela_tv.toml``                   1.1         none
``signoff/redondela_tv_eco.toml``               1.2         ``make checks report-power-classes
                                                            check-reset-layout check-views
                                                            check-frozen`` and ``make report-ties
                                                            report-paths report-clocks report-trees
                                                            report-clock-network``
``signoff/redondela_tv_150.toml``               1.3         as for 1.2 without ``check-frozen``
``signoff/redondela_tv_lp.toml``                1.4         as for 1.3, with ``check-lp-targets``
``signoff/redondela_tv_minhits.toml``           1.5         as for 1.3, with ``check-minhits-targets``,
                                                            ``check-minhits-floorplan``,
                                                            ``check-minhits-reset``,
                                                            ``check-minhits-design``,
                                                            ``check-minhits-extra`` and
                                                            ``check-minhits-units`` (the patched unit
                                                            benches)
``signoff/redondela_tv_spare.toml``             1.6         as for 1.3, with the spare checks
                                                            (targets, utilization, reset, floorplan,
                                                            abstract) and the spare reports
``signoff/redondela_tv_flags.toml``             1.7         as for 1.3, with the flags' checks
                                                            (targets, utilization, reset, floorplan,
                                                            abstract, design, extra bench, unit
                                                            benches) and reports (spares, nets,
                                                            new paths)
==============================================  ==========  ==========================================

The layout of release 1.5 is the ECO on the 1.1 layout, and ``make IMPL=minhits`` builds
the 1.1 layout first where it is missing. ``IMPL=150``, ``IMPL=lp`` or ``IMPL=minhits``
runs one implementation alone and serves every target, into ``build/redondela_tv_150``,
``build/redondela_tv_lp`` or ``build/redondela_tv_minhits``, and ``GRADE=150`` is the
same as ``IMPL=150``. Every implementation alone brings the 1.1 layout and the
standard grade's views up to date before its sign-off or release bars (``make IMPL=...
standard-reference``), since the 150 MHz and low-power grades' frozen check starts from
the 1.1 layout and every ``check-views`` compares with the standard grade's abstract. A
variable given on make's command line, a value with spaces included, reaches only the
implementation that it names, and ``make -n signoff`` runs no sign-off (``make
check-make-isolation``).

``make signoff-record`` also writes ``runs/signoff.csv``, and ``make release`` runs the
release bars on every layout. The whole ``make signoff-record`` took 196 minutes in
run 32. ``make compare-grades`` writes *Speed grades side by side*
(``scripts/grade_table.py``).

Each own check and report is seen to fail on its bad input by these targets:

=======================  ===================================================================
Implementation           Targets
=======================  ===================================================================
standard grade           ``check-faults check-views-fails check-moment-pass-fails
                         report-paths-fails report-clocks-fails report-resets-fails
                         report-trees-fails check-frozen-fails report-power-classes-fails
                         report-clock-network-fails check-make-isolation-fails
                         picture-clock-fails``
``IMPL=150``             ``check-views-fails``
``IMPL=lp``              ``check-views-fails check-lp-targets-fails``
``IMPL=minhits``         ``check-views-fails check-minhits-targets-fails
                         check-minhits-design-fails check-minhits-extra-fails
                         check-minhits-floorplan-fails check-minhits-units-fails
                         check-scan-fails``
=======================  ===================================================================

``make IMPL=minhits report-minhits-resynthesis`` runs the resynthesis trials of run 34.
The stage targets are ``synth``, ``floorplan``, ``global-place``, ``trees``, ``place``,
``cts``, ``global-route``, ``detail-route``, ``eco``, ``final``, ``power-eco`` and
``views``, and ``tests/run_bench.sh`` runs the bench alone.

``design.json`` describes the design for the sign-off command. The 150 MHz grade's
``design_150.json`` is generated from it by ``scripts/grade_design.py``, with the core
clock at 6.667 ns, and ``make check-grade-design`` holds the committed copy to a fresh
one.
