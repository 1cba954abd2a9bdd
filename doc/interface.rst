======================
REDONDELA-TV interface
======================

REDONDELA-TV takes pixel hits on its west edge and returns one track word per frame on
its east edge. It is configured and observed over APB on a separate clock, and it carries
the neighbouring block's bypass bus from its south edge to its north edge. All ports are
synchronous to ``clk`` or ``apb_clk`` except the two resets, which are sampled by
synchronizers. The arithmetic behind the track fields is given in
*REDONDELA-TV specification*.

Ports
=====

Budgets are given for the ``func`` mode and count from the mean clock arrival at the
registers. Inputs are driven by ``sg13g2_buf_2`` and outputs see 20 fF unless stated. In
the ``shift`` mode every port has 40% of the 20 ns period each way.

Clocks, resets and test (west edge)

============  ===  =====  ===========================================================
Port          Dir  Width  Timing and function
============  ===  =====  ===========================================================
clk           in   1      core clock, 7.27 ns (``func``), 20 ns (``shift``)
rst_n         in   1      core reset, active low, asynchronous, minimum 16 ``clk`` and
                          4 ``apb_clk`` cycles
apb_clk       in   1      APB clock, 20 ns, asynchronous to ``clk``
apb_rst_n     in   1      APB reset, active low, asynchronous, minimum 4 ``apb_clk``
                          and 4 ``clk`` cycles
scan_en       in   1      scan shift enable and clock-gate test enable, low in ``func``
scan_mode     in   1      bypasses the reset synchronizers, low in ``func``
scan_in       in   8      scan chain inputs, 40% of the period
scan_out      out  8      scan chain outputs, 40% of the period, low while
                          ``scan_en`` is low
============  ===  =====  ===========================================================

Hit input (west edge, ``clk``)

============  ===  =====  ===========================================================
Port          Dir  Width  Timing and function
============  ===  =====  ===========================================================
hit_valid     in   1      input delay 2.9 ns
hit_ready     out  1      output delay 2.9 ns, driven by a flip-flop
hit_data      in   64     input delay 2.9 ns, hit word
============  ===  =====  ===========================================================

APB (west edge, ``apb_clk``)

============  ===  =====  ===========================================================
Port          Dir  Width  Timing and function
============  ===  =====  ===========================================================
apb_sel       in   1      input delay 10 ns
apb_enable    in   1      input delay 10 ns
apb_write     in   1      input delay 10 ns
apb_addr      in   12     input delay 10 ns, byte address, bits 1:0 ignored
apb_wdata     in   32     input delay 10 ns
apb_rdata     out  32     output delay 10 ns, valid while ``apb_ready`` is high
apb_ready     out  1      output delay 10 ns
apb_slverr    out  1      output delay 10 ns, valid while ``apb_ready`` is high
============  ===  =====  ===========================================================

Track output (east edge, ``clk``)

============  ===  =====  ===========================================================
Port          Dir  Width  Timing and function
============  ===  =====  ===========================================================
trk_valid     out  1      output delay 3.6 ns, 40 fF, driven by a flip-flop
trk_ready     in   1      input delay 3.6 ns, reaches flip-flops through at most one
                          gate level
trk_data      out  128    output delay 3.6 ns, 40 fF, track word
============  ===  =====  ===========================================================

Bypass (south edge in, north edge out, ``clk``)

=============  ===  =====  ==========================================================
Port           Dir  Width  Timing and function
=============  ===  =====  ==========================================================
byp_in_valid   in   1      input delay 3.3 ns, south edge
byp_in_data    in   96     input delay 3.3 ns, south edge
byp_out_valid  out  1      output delay 3.3 ns, north edge
byp_out_data   out  96     output delay 3.3 ns, north edge
=============  ===  =====  ==========================================================

Hit input
=========

A hit is transferred on a rising edge of ``clk`` at which ``hit_valid`` and
``hit_ready`` are both high. The event builder must hold ``hit_data`` stable while
``hit_valid`` is high and ``hit_ready`` is low, and ``hit_valid``, once high, stays high
until the transfer. The block takes at most one hit a clock.

================  ======  =====================================================
Bits              Field   Content
================  ======  =====================================================
15:0              toa     arrival time, unsigned, ticks of 1.5625 ns
25:16             tot     time over threshold
39:26                     reserved, ignored
47:40             row     pixel row
55:48             col     pixel column
57:56             chip    chip number
62:58                     reserved, ignored
63                last    last hit of its frame
================  ======  =====================================================

A frame runs from the first hit after a hit with ``last`` set, or after a core reset, up
to and including the next hit with ``last`` set. Inside a frame ``hit_ready`` stays high,
so a frame of any length is taken at one hit a clock. Only the first 256 hits of a frame
become points. Later hits are accepted and counted but dropped.

``hit_ready`` is low only between frames and around a core reset. Between frames it is
low while no frame buffer is free, or while ``CTRL.enable`` is low. After a frame of one
hit it is also low for two cycles, and after a frame of two hits in consecutive cycles for
one. When it rises again, the next frame is taken whole. A frame's first hit is taken no
earlier than the third rising edge after the previous frame's first hit.

The hit port has no skid buffer. The next value of ``hit_ready`` is formed from
``hit_valid`` and ``hit_data[63]`` through about two gate levels, so that no hit of the
next frame is taken after a last hit while the block is disabled or has no free buffer.

Track output
============

A track is transferred on a rising edge of ``clk`` at which ``trk_valid`` and
``trk_ready`` are both high. Once ``trk_valid`` is high, it and ``trk_data`` hold until
the transfer, except that a core reset withdraws them. Tracks leave in frame order, one
per frame. With ``trk_ready`` high, ``trk_valid`` rises at most 160 cycles after the
cycle in which the frame's last second-moment accumulation is registered. A frame of
``N`` points that finds the block empty leaves ``N + 212`` cycles after its last hit. In a
stream at one hit a clock with ``trk_ready`` high, frames of ``N`` hits leave one per 145
cycles for ``N ≤ 140``, one per ``(N + 150)/2`` cycles on average for ``N`` = 141 to 149,
and one per ``N`` cycles for ``N ≥ 150``. In the steady state of such a stream, a frame of
``N`` hits and ``P = min(N, 256)`` points leaves ``max(P, 145)`` to ``max(N + 5, 145)``
cycles after the frame before it.

Track word
----------

============  ============  ================================================================
Bits          Field         Content
============  ============  ================================================================
15:0          cx            centroid x, unsigned Q12.4 pitches
31:16         cy            centroid y
47:32         cz            centroid z
63:48         ux            direction x, signed Q1.15
79:64         uy            direction y
95:80         uz            direction z
104:96        hits          hits received in the frame, saturating at 511
105           first         set on the first track transferred after a core reset
111:106       exp           shared exponent ``E``
119:112       trace_mant    trace of the scatter matrix divided by 2\ :sup:`E`
127:120       lambda_mant   leading eigenvalue divided by 2\ :sup:`E`, saturating at 255
============  ============  ================================================================

The trace and the eigenvalue are in units of 1/256 pitch². They are
``trace_mant`` · 2\ :sup:`exp` and ``lambda_mant`` · 2\ :sup:`exp`, each truncated to
its 8-bit mantissa. A ``hits`` value above 256 shows that only the first 256 hits were used.

Bypass bus
==========

The bypass bus has no ready. A word presented on ``byp_in_data`` with ``byp_in_valid``
high in one cycle appears on ``byp_out_data`` with ``byp_out_valid`` high two cycles
later. The stages load only when their valid is set, so ``byp_out_data`` keeps the last
word while ``byp_out_valid`` is low. The stages have no reset and run through either
reset. ``byp_out_valid`` is known two clocks after ``byp_in_valid`` is known, so the
neighbour must drive ``byp_in_valid`` to a known level from power-up. The stages are part
of the scan chains and carry no traffic in the ``shift`` mode.

APB
===

The slave follows APB3. An access has a setup phase (``apb_sel`` high, ``apb_enable``
low) and an access phase (``apb_sel`` and ``apb_enable`` high) that lasts until
``apb_ready`` is high. ``apb_ready`` is high for one cycle, and ``apb_rdata`` and
``apb_slverr`` are valid in that cycle. The access phase lasts several cycles while the
request crosses to the core and the acknowledge returns. The count depends on the phase of
the two clocks and is not fixed. Counted from the setup phase to the cycle with
``apb_ready`` high, an access took 5 to 8 APB cycles to a register and 6 to 9 to a TABLE
entry in the unit testbench of the bridge and register file.

Register map
------------

Addresses are byte addresses, and ``apb_addr[1:0]`` is ignored. Reserved bits read as 0
and writes to them are ignored. All other addresses are unmapped.

=========  ========  =======  ======  ==========  ========  =============================================
Address    Register  Bits     Access  Reset       Field     Content
=========  ========  =======  ======  ==========  ========  =============================================
0x000      ID        31:0     RO      0x52540001  id        constant
0x004      CTRL      0        RW      0           enable    frames are accepted while set
0x008      STATUS    0        RO      0           running   ``CTRL.enable`` is set, or the current frame
                                                            is still being received; a wait for a free
                                                            buffer leaves it at 1
0x008      STATUS    1        RO      1           idle      no hit, point, frame or track in the block,
                                                            ``trk_valid`` low
0x008      STATUS    6:4      RO      4           free      free frame buffers, 0 to 4
0x00C      DRIFT     15:0     RW*     0           drift     drift velocity, unsigned Q4.12 pitches per
                                                            tick
0x010+4c   ORIGIN    15:0     RW*     0           origin_x  x origin of chip ``c`` (0 to 3), unsigned
                                                            Q12.4 pitches
0x010+4c   ORIGIN    31:16    RW*     0           origin_y  y origin of chip ``c``, unsigned Q12.4
                                                            pitches
0x020      ORIENT    2c+1:2c  RW*     0           orient    orientation of chip ``c``, 0 to 3
0x030      HITS      31:0     RO      0           count     hits accepted at the hit port, wrapping
0x034      DROPS     31:0     RO      0           count     hits dropped beyond 256 in a frame, wrapping
0x038      FRAMES    31:0     RO      0           count     hits with ``last`` accepted, wrapping
0x03C      TRACKS    31:0     RO      0           count     tracks transferred at the track port,
                                                            wrapping
0x100+4e   TABLE     19:0     RW*     undefined   offset    offset of entry ``e`` (0 to 63), signed
                                                            Q16.4 ticks
0x100+4e   TABLE     31:20    RW*     undefined   slope     slope of entry ``e``, signed Q8.4 ticks per
                                                            ToT LSB
=========  ========  =======  ======  ==========  ========  =============================================

The reset values are those after a core reset. STATUS shows the state of the block
rather than a stored value. It reads 0x42 after a core reset and 0x43 when the block is
enabled and idle. Entry ``e`` of the table serves the hits with
``tot[9:4] = e``. Its contents survive a core reset and are undefined at power-up, so all
64 entries must be written before the first frame.

Access rules
------------

``RW*`` registers are written only while ``CTRL.enable`` is 0 and ``STATUS.idle`` is 1.
At any other time a write completes with ``apb_slverr`` set and has no effect. Reads of
DRIFT, ORIGIN and ORIENT are always allowed. A TABLE read follows the write rule, because
the table has a single port, and is otherwise refused with ``apb_slverr`` and read data 0.

A write to a RO register is ignored and completes without error. An access to an
unmapped address completes with ``apb_slverr``. A write to it has no effect and a read
returns 0.

Clearing ``CTRL.enable`` takes effect at a frame boundary. The ingress accepts hits up to
and including the current frame's last hit, then holds ``hit_ready`` low and takes no hit
of the next frame. ``STATUS.running`` falls when the ingress stops. Setting
``CTRL.enable`` lets the next frame start.

A calibration change is made as follows:

#. Clear ``CTRL.enable``.
#. Poll STATUS until ``running`` is 0 and ``idle`` is 1. This needs the event builder to
   finish the current frame and ``trk_ready`` to take the remaining tracks.
#. Write TABLE, DRIFT, ORIGIN and ORIENT.
#. Set ``CTRL.enable``.

After a core reset the block is disabled and idle, so the same writes can follow at once.

Resets
======

Each reset is asserted low, may arrive at any time, and is sampled by two flip-flops on
its own clock. Both clocks must run during either reset. Each clock may run at its rated
period or slower, at any ratio to the other. Either clock may stop outside a reset; an
APB access waits while ``clk`` is stopped.

=============  ====================  =============================================  ==============================
Reset          Minimum length        Clears                                         Keeps
=============  ====================  =============================================  ==============================
``rst_n``      16 ``clk`` and        all frames, tracks and hits in the block,      table contents, APB bridge,
               4 ``apb_clk`` cycles  the counters, CTRL, DRIFT, ORIGIN, ORIENT      bypass stages
``apb_rst_n``  4 ``apb_clk`` and     APB bridge                                     everything in the core domain,
               4 ``clk`` cycles                                                     bypass stages
=============  ====================  =============================================  ==============================

No port accepts a transfer while the logic behind it is in reset.

Core reset
----------

``hit_ready`` and ``trk_valid`` are low from the second rising edge of ``clk`` after
``rst_n`` falls until at least the second rising edge after ``rst_n`` rises. A hit
accepted in the cycles before the internal reset asserts belongs to a frame that the
reset loses, and a track presented then is withdrawn without a transfer. After the
release ``hit_ready`` stays low until ``CTRL.enable`` is set, since CTRL clears to 0.

A core reset loses all frames in the block. The first track transferred after it has the
``first`` bit set, since its frame may have lost hits before the release. The bypass
stages go on carrying the neighbour's traffic.

While the APB side sees the core in reset, an access completes in two APB cycles, the
setup phase and one access cycle, with ``apb_slverr`` set and no effect. The APB side
sees the assertion and the release through a synchronizer, so each takes up to 3 ``clk``
cycles plus 3 ``apb_clk`` cycles to appear there. In practice accesses are still refused
for about 1 to 3 APB cycles after ``rst_n`` rises. An access whose setup phase begins
more than 3 ``clk`` cycles plus 4 ``apb_clk`` cycles after the rise is performed
normally.

APB reset
---------

``apb_ready`` is low while the bridge is in reset, so no access completes. After the
release the bridge starts no request until it has seen the core's acknowledge low. An
access presented meanwhile waits with ``apb_ready`` low and is then performed normally.
This includes an access whose setup phase fell inside the reset, because the bridge opens
a transfer in any cycle with ``apb_sel`` high while no access is open.
The core, its configuration and its frames are not affected, and hits and tracks keep
flowing.

A write cut off by ``apb_rst_n`` is performed completely or not at all. The register or
table entry then holds either its old or its new value. The address and data holding
registers of the bridge have no reset and load only at the start of a new access, so the
core does not capture a changing address or data word.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Write to TABLE, DRIFT, ORIGIN or ORIENT while ``CTRL.enable`` is 1
     - ``apb_slverr``, no effect.
   * - The same write while ``CTRL.enable`` is 0 and the block is not idle
     - ``apb_slverr``, no effect.
   * - TABLE read while hits stream or the block is not disabled and idle
     - ``apb_slverr``, read data 0, the hit stream is not disturbed.
   * - Read of DRIFT, ORIGIN or ORIENT at any time
     - The stored value, without error.
   * - CTRL write at any time
     - Performed. A clear takes effect at the next frame boundary.
   * - ``CTRL.enable`` cleared while the first hit of the next frame is presented
     - Order free. That frame is either taken whole, after which the ingress stops, or
       not taken at all.
   * - ``CTRL.enable`` cleared in mid-frame
     - The rest of the frame is accepted through its last hit, then ``hit_ready`` stays
       low. The frame's track is sent and the block becomes idle.
   * - ``CTRL.enable`` set again before the ingress has stopped
     - The ingress does not stop, and ``STATUS.running`` stays 1.
   * - Counter or STATUS read while events occur
     - Order free. An event in the cycle of the read is counted in this read or the next.
       No event is lost.
   * - ``trk_ready`` low
     - ``trk_valid`` and ``trk_data`` hold. The frames behind wait in the eigensolver,
       the moment unit and the buffers. Once all four buffers are held, ``hit_ready``
       goes low at the next frame boundary. The block takes up to eight frames beyond
       those transferred. No hit or track is lost. The latency bound applies only while
       ``trk_ready`` has been high.
   * - Frame of 257 to 511 hits
     - Accepted at one hit a clock. The first 256 hits are used, ``hits`` is the number
       received and DROPS grows by the rest.
   * - Frame of more than 511 hits
     - As above, with ``hits`` saturated at 511. DROPS counts each hit beyond 256.
   * - Frame of one hit
     - A track with the point as centroid, ``hits`` = 1 and a zero scatter matrix.
   * - Zero scatter matrix (all points of the frame equal)
     - ``ux``, ``uy``, ``uz``, ``exp``, ``trace_mant`` and ``lambda_mant`` are 0.
   * - Stream of frames shorter than 150 hits
     - In a stream at one hit a clock with ``trk_ready`` high, frames of ``N`` hits
       leave one per 145 cycles for ``N ≤ 140``, one per ``(N + 150)/2`` cycles on average
       for ``N`` = 141 to 149, and one per ``N`` cycles for ``N ≥ 150``. In the steady
       state, a frame of ``N`` hits and ``P = min(N, 256)`` points leaves ``max(P, 145)``
       to ``max(N + 5, 145)`` cycles after the frame before it.
       ``hit_ready`` goes low between frames and no hit is lost.
   * - APB access while ``rst_n`` is asserted
     - ``apb_slverr``, no effect. An access that opens before the APB side sees the reset,
       up to 3 ``clk`` plus 3 ``apb_clk`` cycles after ``rst_n`` falls, waits until it
       does.
   * - APB access in flight when ``rst_n`` asserts
     - Either response. A register write is cleared by the reset anyway. A table write
       answered with ``apb_slverr`` may or may not have been written, and the entry holds
       its old or its new value.
   * - APB access in the first cycle after ``rst_n`` rises
     - Order free. Refused with ``apb_slverr`` and no effect, or performed. An access
       that starts more than 3 ``clk`` plus 4 ``apb_clk`` cycles after the rise is
       performed.
   * - APB access while ``apb_rst_n`` is asserted
     - ``apb_ready`` stays low.
   * - APB access in the first cycle after ``apb_rst_n`` rises, or whose setup phase fell
       inside ``apb_rst_n``
     - Waits with ``apb_ready`` low, then performed.
   * - Access cut off by ``apb_rst_n``
     - A write is performed completely or not at all. A read has no effect.
   * - Core reset in mid-frame
     - The frame is lost. Hits that follow after the release and ``CTRL.enable`` form a
       new frame, whose track has ``first`` set.
   * - Core reset while ``trk_valid`` is high
     - The track is withdrawn without a transfer.
   * - Either reset while the bypass carries traffic
     - The bypass goes on, two cycles from input to output.

Scan and test
=============

The block has full scan with K = 8 chains. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``apb_clk``, so no chain mixes clock domains. The chains are stitched by
location after placement. The 1.1 layout's chain report gives 599 or 600 flip-flops in
each ``clk`` chain and 85 in chain 7 (4,282 in all); the layouts of the other releases
have their own reports. Each chain ends at its port through an AND with ``scan_en``, so ``scan_out`` is
low and quiet in the ``func`` mode.

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are high and both clocks run at
20 ns. ``scan_en`` selects the scan inputs of the flip-flops, enables all clock gates
and holds the SRAM access enables low. ``scan_mode`` connects ``rst_n`` and
``apb_rst_n`` straight to the asynchronous clears, bypassing the synchronizers, so both
resets must be held high while shifting. In functional operation both test inputs are
held low.

Minimum frame size (release 1.5 and 1.6 layouts)
================================================

The layout of release 1.5 (configuration ``redondela_tv_minhits``) adds a minimum
frame size to the 1.1 design, and the layout of release 1.6 (configuration
``redondela_tv_spare``) is that layout with spare cells, which change no port, register
or chain. Everything above holds for both, with the changes below. The ports, pins and
timing views are those of release 1.1.

=========  ========  =======  ======  ==========  ========  =============================================
Address    Register  Bits     Access  Reset       Field     Content
=========  ========  =======  ======  ==========  ========  =============================================
0x000      ID        31:0     RO      0x52540002  id        constant
0x024      MINHITS   8:0      RW*     0           min_hits  least ``hits`` of a frame that leaves a track
=========  ========  =======  ======  ==========  ========  =============================================

MINHITS follows the access rule of DRIFT: a write while ``CTRL.enable`` is set or the
block is busy is refused with ``apb_slverr`` and changes nothing, and a read is always
answered. Bits 31:9 read as 0. A core reset clears it; an APB reset leaves it.

A frame whose ``hits`` field (hits received, saturating at 511) is below ``min_hits``
leaves no track. The frame still passes through the frame buffers, the moment unit and
the eigensolver, and the egress takes its result in the cycle it is offered without
raising ``trk_valid``, so the frames that leave keep their order, latency and rate, and
a track already waiting at the port is never withdrawn. With ``min_hits`` at 0 or 1
every frame leaves a track, as in release 1.1.

FRAMES counts every frame and TRACKS the tracks transferred, so FRAMES less TRACKS is
the number of frames suppressed once the block is idle. The ``first`` flag is set on the
first track transferred after a core reset, whether or not frames before it were
suppressed.

The nine ``min_hits`` flip-flops stand in ``clk`` chain 1, between ``cfg_drift[15]``
and ``cfg_drift[2]``, so the chains hold these flip-flops:

=====  ====  ====  ====  ====  ====  ====  ====  ====
Chain  0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
1.1    599   600   599   600   599   600   600   85
1.5    599   609   599   600   599   600   600   85
=====  ====  ====  ====  ====  ====  ====  ====  ====

Sticky status flags (release 1.7 layout)
========================================

The layout of release 1.7 (configuration ``redondela_tv_flags``) adds two sticky flags
to STATUS on the release-1.6 layout. Everything in the two sections above holds, with
the changes below. The ports, pins and timing views are those of release 1.1.

=========  ========  =======  ======  ==========  ==========  ==========================================
Address    Register  Bits     Access  Reset       Field       Content
=========  ========  =======  ======  ==========  ==========  ==========================================
0x000      ID        31:0     RO      0x52540003  id          constant
0x008      STATUS    0        RO      0           running     as before
0x008      STATUS    1        RO      1           idle        as before
0x008      STATUS    2        W1C     0           dropped     a hit was dropped beyond 256 in a frame
0x008      STATUS    3        W1C     0           suppressed  the egress took a result that MINHITS
                                                              suppressed
0x008      STATUS    6:4      RO      4           free        as before
=========  ========  =======  ======  ==========  ==========  ==========================================

``dropped`` is set in the cycle after a hit is dropped beyond 256 in a frame, the event
that DROPS counts, so it is set in the same cycle as DROPS grows. ``suppressed`` is set
in the cycle after the egress takes a result whose frame has fewer than ``min_hits``
hits (the frames that FRAMES counts and TRACKS does not). A STATUS read whose request
reaches the core after that cycle sees the flag. With no dropped hit and ``min_hits`` at
0 or 1 both flags stay 0 and STATUS reads as in release 1.6: 0x42 after a core reset,
0x43 when the block is enabled and idle.

Each flag is write-one-to-clear: a STATUS write with bit 2 set clears ``dropped``, and
one with bit 3 set clears ``suppressed``. A 0 in either bit leaves that flag as it is,
and all other bits of the written word are ignored. A flag that is set by its event in
the cycle in which a write clears it stays set, so no event is lost. A STATUS write
changes nothing else: DROPS, FRAMES and the other counters, CTRL and the configuration
keep their values.

A STATUS write is accepted and completes without ``apb_slverr`` whenever the core is out
of reset, whatever CTRL and STATUS show: while ``CTRL.enable`` is set, while frames
stream and while the block is busy. While the APB side sees the core in reset it ends
with ``apb_slverr`` and no effect, like every access (Resets, Core reset above).

Both flags are cleared by the core reset and kept by the APB reset, like the counters:

=============  =================================================================
Reset          Effect on ``dropped`` and ``suppressed``
=============  =================================================================
``rst_n``      cleared to 0
``apb_rst_n``  kept
=============  =================================================================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - STATUS write while ``CTRL.enable`` is 1 or the block is busy
     - Performed without error; only the flags whose bits are written as 1 are cleared.
   * - STATUS write with bits 2 and 3 at 0
     - Completes without error and changes nothing.
   * - A flag's event in the cycle in which a write clears it
     - The flag stays set.
   * - STATUS read while drops or suppressed frames occur
     - Order free. An event in the cycle of the read shows in this read or the next. No
       event is lost.
   * - ``trk_ready`` low while suppressed frames are taken
     - ``suppressed`` is set; ``trk_valid`` and ``trk_data`` of the waiting track hold.

The flip-flops of the two flags are spare flip-flops of release 1.6 stitched into
``clk`` chains (Scan and test above); the chains' lengths in the 1.7 layout are:

=====  ====  ====  ====  ====  ====  ====  ====  ====
Chain  0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
1.5    599   609   599   600   599   600   600   85
1.7    599   609   600   601   599   600   600   85
=====  ====  ====  ====  ====  ====  ====  ====  ====

Pin edges
=========

=====  ====  ======  ================================================================
Edge   Pins  Layer   Ports
=====  ====  ======  ================================================================
west   169   Metal3  clocks, resets, scan, hit input, APB
east   130   Metal3  track output
south  97    Metal4  ``byp_in_valid``, ``byp_in_data``
north  97    Metal4  ``byp_out_valid``, ``byp_out_data``
=====  ====  ======  ================================================================

Each bypass output pin sits at the same x as its input pin. The order of the pins along
each edge is written by the flow and delivered as the edge pin order in the hand-off
views. No pin or shape of the block is on TopMetal2.
