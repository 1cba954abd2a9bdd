==========================
REDONDELA-TV specification
==========================

REDONDELA-TV reduces the pixel hits of one four-chip GridPix module to straight-line
track vectors. Each frame of up to 256 hits is corrected for time walk, converted to
points in pixel-pitch units and stored in one of four frame buffers. The block then forms
the frame's centroid and scatter matrix, finds the principal direction and leading
eigenvalue of that matrix by power iteration, and sends the result out as one 128-bit
track word together with the trace and the hit count.

The block is a hard macro on IHP SG13G2, implemented flat as the level ``redondela_tv``.
It runs on a core clock of 137.5 MHz (7.27 ns), or 150 MHz (6.667 ns) in its faster speed
grade (Speed grades), and an asynchronous APB clock of 50 MHz,
contains five single-port SRAMs, and carries the neighbouring block's 96-bit bypass bus
from its south edge to its north edge. It takes one hit per clock and presents each
track at most 160 cycles after the frame's last second-moment accumulation, so frames of
160 hits or more stream at full rate. The arithmetic is bit-exact against the reference
model. The ports, word layouts and registers are specified in *REDONDELA-TV interface*.

Data flow
=========

Hits enter on the west edge and tracks leave on the east edge. Each stage passes its
data on a valid strobe or a valid/ready pair, and a data register loads only when its
valid is set. From the ingress to the frame store there is no back-pressure, because a
frame is admitted only once a buffer has been reserved for it.

===========  ================================  ==========================================================
Unit         Module                            Function
===========  ================================  ==========================================================
ingress      ``hit_ingress``                   hit port register stage, field split, frame delimiting,
                                               hit count, drop beyond 256 hits, buffer reservation,
                                               enable boundary
time walk    ``time_walk``                     table read at ``tot[9:4]``, corrected arrival time, APB
                                               access to the table
conversion   ``hit_convert``                   chip orientation and origin, pixel centre in Q12.4,
                                               drift time to z
frame store  ``frame_store``                   rotation of four buffers, point writes, first-moment
                                               sums per buffer, reads for the moment pass
divider      ``centroid_div``                  one restoring radix-2 divider shared by x, y and z
moment       ``moment_unit``                   reread, centering, six multipliers and six 42-bit
                                               accumulators
eigensolver  ``eigen_solver``, ``eigen_lane``  block normalization, two interleaved power iterations,
                                               inverse square root, direction, Rayleigh quotient,
                                               trace and eigenvalue mantissas
egress       ``track_egress``                  track word packing, two-entry output buffer,
                                               first-track flag
bypass       ``bypass_pipe``                   two register stages on the 96-bit bypass bus, loaded by
                                               its valid
control      ``apb_bridge``, ``reg_file``      APB slave, request and acknowledge crossing, registers,
                                               event counters
===========  ================================  ==========================================================

Every kit cell that the RTL instantiates sits behind a wrapper: ``frame_ram`` and
``table_ram`` for the SRAMs, ``clock_gate`` for the integrated clock gate
(``sg13g2_slgcp_1``), ``sync_cell`` for two-flop synchronizers and ``reset_sync`` for the
reset synchronizers.

Number formats and rounding
===========================

All arithmetic is on integers and does not depend on the lane count. Three helpers are used throughout.
The rounding shift rounds to nearest with ties away from zero, the saturation is
symmetric, and a lane product rounds and then saturates to 24 bits.

.. math::

   \operatorname{rnd}(x, s) =
   \begin{cases}
     x & s = 0 \\
     \left\lfloor (x + 2^{s-1}) / 2^s \right\rfloor & s > 0,\ x \ge 0 \\
     -\left\lfloor (-x + 2^{s-1}) / 2^s \right\rfloor & s > 0,\ x < 0
   \end{cases}

   \operatorname{sat}_b(x) = \max\bigl(-(2^{b-1}-1),\ \min(2^{b-1}-1,\ x)\bigr)

   \operatorname{mul}(a, b, s) = \operatorname{sat}_{24}\bigl(\operatorname{rnd}(a b, s)\bigr)

``bitlen(x)`` is the number of significant bits of a non-negative integer, with
``bitlen(0) = 0``.

=====================  =================================  =====================================
Quantity               Format                             Range or note
=====================  =================================  =====================================
arrival time ``toa``   unsigned, ticks of 1.5625 ns       16 bits
table offset           signed Q16.4 ticks                 20 bits
table slope            signed Q8.4 ticks per ToT LSB      12 bits
corrected time ``t``   unsigned Q16.4 ticks               20 bits, clamped at 0 and full scale
drift velocity         unsigned Q4.12 pitches per tick    16 bits
chip origin            unsigned Q12.4 pitches             16 bits per axis
point x, y, z          unsigned Q12.4 pitches             16 bits per axis, saturating
first-moment sum       unsigned                           24 bits per axis
centroid               unsigned Q12.4                     16 bits per axis
centered coordinate    signed Q12.4                       17 bits
second moment          signed, units of 1/256 pitch²      42 bits
eigensolver operand    signed                             24 bits after block normalization
direction              signed Q1.15                       16 bits per axis
=====================  =================================  =====================================

Time walk
---------

The entry at index ``tot[9:4]`` gives the offset ``o`` and the slope ``k``. The low four
ToT bits select the point on the segment, and the result is clamped to 20 unsigned bits.

.. math::

   t = \min\bigl(\max(16\,\mathit{toa} - (o + k \cdot \mathit{tot}[3{:}0]),\ 0),\ 2^{20}-1\bigr)

Conversion
----------

Chip ``c`` has an orientation ``r`` and an origin ``(X_c, Y_c)``. The orientation maps
the column and row to the local pixel coordinates ``u`` and ``v``.

===========  =============  =============
Orientation  u              v
===========  =============  =============
0            ``col``        ``row``
1            ``255 - row``  ``col``
2            ``255 - col``  ``255 - row``
3            ``row``        ``255 - col``
===========  =============  =============

The point is the pixel centre in Q12.4, and z is the corrected time times the drift
velocity ``w``. Each coordinate saturates at 65,535.

.. math::

   x = \min(X_c + 16u + 8,\ 65535) \qquad
   y = \min(Y_c + 16v + 8,\ 65535) \qquad
   z = \min(\operatorname{rnd}(t \cdot w, 12),\ 65535)

Frames
------

A frame is the sequence of hits from the first hit after a ``last`` hit, or after a
core reset, up to and including the next hit with ``last`` set. The hit count ``H`` is the
number of hits received in the frame, saturating at 511. Only the first 256 hits become
points, so the point count is ``N = min(H, 256)``.

Centroid
--------

The frame store sums each axis as the points are written. At the frame's end the divider
forms each centroid coordinate, rounding half up. The result fits 16 bits, since it is a
mean of 16-bit values.

.. math::

   c_a = \left\lfloor \frac{2 S_a + N}{2 N} \right\rfloor, \qquad S_a = \sum_{i=1}^{N} p_{i,a}

The divider is restoring radix-2 with 16 quotient bits and takes 18 cycles per axis.

Second moments
--------------

The moment pass reads each point again and centers it, ``d_a = p_a - c_a`` in 17 signed
bits. The six sums are exact.

.. math::

   M_{ab} = \sum_{i=1}^{N} d_{i,a}\, d_{i,b}, \qquad ab \in \{xx, yy, zz, xy, xz, yz\}

A centered coordinate is below 2\ :sup:`16` in magnitude, so a product is below 2\ :sup:`32`
and a sum of 256 products below 2\ :sup:`40`. The 42-bit accumulators therefore cannot
overflow.

Eigensolver
-----------

**Block normalization.** One shift brings the largest diagonal moment to 23 bits, and
all six moments are scaled by it. Indices 0, 1 and 2 stand for x, y and z.

.. math::

   D = \max(M_{xx}, M_{yy}, M_{zz}), \qquad
   s = \begin{cases} \operatorname{bitlen}(D) - 23 & D > 0 \\ 0 & D = 0 \end{cases}

   a_{ij} = \begin{cases}
     \operatorname{sat}_{24}(\operatorname{rnd}(M_{ij}, s)) & s \ge 0 \\
     M_{ij} \cdot 2^{-s} & s < 0
   \end{cases}

For a small frame ``s`` is negative and the moments are shifted left, which is exact.
Since ``|M[i][j]|`` is at most ``sqrt(M[i][i] M[j][j]) ≤ D``, every element then stays
below 2\ :sup:`23` in magnitude. With moments below 2\ :sup:`40`, ``s`` runs from −22 to 17.

**Sign vectors.** Let ``k`` be the index of the largest diagonal element ``a[k][k]``,
with ties to the lowest index, and let ``p < q`` be the other two. With ``sg(v) = -1``
for negative ``v`` and ``+1`` otherwise, the signs ``sp`` and ``sq`` follow from the
couplings.

================================  =====================================  =====================================
Couplings to k                    sp                                     sq
================================  =====================================  =====================================
``a[p][k]`` and ``a[q][k]`` != 0  ``sg(a[p][k])``                        ``sg(a[q][k])``
only ``a[p][k]`` != 0             ``sg(a[p][k])``                        ``sg(a[p][q]) * sp``, +1 if ``a[p][q]``
                                                                         is 0
only ``a[q][k]`` != 0             ``sg(a[p][q]) * sq``, +1 if            ``sg(a[q][k])``
                                  ``a[p][q]`` is 0
both 0                            +1                                     ``sg(a[p][q])``
================================  =====================================  =====================================

Iteration A starts from ``sA`` with ``sA[k] = +1``, ``sA[p] = sp`` and ``sA[q] = sq``.
Iteration B starts from ``sB`` with ``sB[k] = 0``, ``sB[p] = sp`` and ``sB[q] = -sq``.

A single start vector can be orthogonal to the leading eigenvector. Four hits at a centre
plus ±(9, 1, 1) and ±(0, 8, −8) pitches give, in pitch² units, ``xx = 162``,
``yy = zz = 130``, ``xy = xz = 18`` and ``yz = -126``. The rule picks ``k = x`` and
``sA = (1, 1, 1)``, and ``a·sA = (198, 22, 22)`` is 22 times the eigenvector (9, 1, 1)
with eigenvalue 166. The leading eigenvector is (0, 1, −1)/√2 with eigenvalue 256, and
iteration A stays on the second one. Iteration B starts from ``a·sB = (0, 256, -256)``
and finds it.

Both start vectors miss the leading eigenvector ``e`` only in a degenerate case. Since
``e·(a s) = λ₁ (e·s)``, both start vectors are orthogonal to ``e`` when ``e·sA = 0`` and
``e·sB = 0``. The sum and difference of these conditions give
``sp·e[p] = sq·e[q] = -e[k]/2``, so ``e[k]`` is nonzero and ``e`` is a multiple of
``(2, -sp, -sq)`` on the indices ``(k, p, q)``. Row ``k`` of ``a e = λ₁ e`` then reads

.. math::

   2 \lambda_1 = 2 a_{kk} - (s_p a_{pk} + s_q a_{qk}).

The leading eigenvalue is at least as large as any diagonal element, so ``λ₁ ≥ a[k][k]`` and the
sum of the two couplings' contributions ``sp·a[p][k] + sq·a[q][k]`` is at most zero. The
sign rule makes each nonzero coupling to ``k`` contribute its magnitude, so the case
needs both couplings to ``k`` to be zero. Then ``λ₁ = a[k][k]``, the unit vector on ``k``
is an eigenvector of ``λ₁`` as well, and the eigenvalue is degenerate. Iteration A still
has the component ``a[k][k]`` on ``k`` and converges into that eigenspace.

**Iteration.** Each iteration forms its start vector exactly, as signed sums of matrix
elements without lane products, then runs eleven normalized products and a twelfth that
is not normalized.

.. code-block:: python

   def norm(w):
       top = max(abs(x) for x in w)
       if top == 0:
           return [0, 0, 0]
       shift = bitlen(top) - 23
       if shift < 0:
           return [x << -shift for x in w]
       return [sat(rnd(x, shift), 24) for x in w]

   def matvec(a, v):
       return [sum(mul(a[i][j], v[j], 23) for j in range(3)) for i in range(3)]

   v = norm([sum(a[i][j] * sign[j] for j in range(3)) for i in range(3)])
   for step in range(11):
       v = norm(matvec(a, v))
   w = matvec(a, v)

After ``norm`` the largest component of ``v`` has 23 significant bits, so ``v`` stays
within 24 signed bits.

**Inverse square root.** The squared norm and the scaled inner product are formed with
lane products.

.. math::

   n = \sum_i \operatorname{rnd}(v_i^2, 23), \qquad
   q = \sum_i \operatorname{mul}\bigl(v_i, \operatorname{rnd}(w_i, 2), 23\bigr)

``n`` lies in [2\ :sup:`21`, 3·2\ :sup:`23`). It is brought into [2\ :sup:`21`,
2\ :sup:`23`) as ``m`` (Q2.21), read in a 48-entry seed table and refined by two Newton
steps in Q1.22.

.. code-block:: python

   t = 0 if n < 1 << 23 else -2
   m = n if t == 0 else rnd(n, 2)
   y = SEED[m >> 17]
   for step in range(2):
       yy = mul(y, y, 22)
       hm = mul(m, yy, 22)
       y = mul(y, (3 << 21) - hm, 22)

The seed for index ``i`` (16 to 63) is the value at the middle of its segment, rounded
half up and limited to 2\ :sup:`22`.

.. math::

   \mathrm{SEED}[i] = \min\Bigl(2^{22},\ \operatorname{round}\bigl(2^{22} / \sqrt{(i + 0.5)/16}\bigr)\Bigr)

If ``n`` is zero, ``y`` and ``t`` are zero and the iteration gives a zero direction and a
zero quotient.

**Direction and Rayleigh quotient.** The unit direction is in Q1.15, and ``R`` is one
quarter of the Rayleigh quotient in units of ``a``. ``q`` sums three lane results and can
pass 2\ :sup:`23` (a matrix with ``λ₁`` just below 2\ :sup:`24` gives
``q = 12,582,906``), so it is rounded by two bits and saturated before its product.

.. math::

   U_i = \operatorname{sat}_{16}\bigl(\operatorname{rnd}(v_i\, y,\ 29 - t/2)\bigr), \qquad
   R = \operatorname{mul}\bigl(\operatorname{sat}_{24}(\operatorname{rnd}(q, 2)),\
       \operatorname{mul}(y, y, 22),\ 18 - t\bigr)

**Selection.** B wins only if its quotient exceeds A's by more than 2\ :sup:`-12` of
A's, and otherwise A wins.

.. math::

   R_B > R_A + \lfloor R_A / 2^{12} \rfloor

Once both iterations have converged, their quotients differ by rounding alone (at most
1.1·10\ :sup:`-5` relative in the model tests), and without the margin that noise could
choose the iteration whose direction is further off. The winner's ``U`` and ``R`` go to
the track. A zero scatter matrix gives ``U = 0`` and ``R = 0``.

**Accuracy.** For any frame, the direction error is at most 1.9·10\ :sup:`-4` rad with
``λ₂/λ₁ < 0.47``, rising to about 5·10\ :sup:`-4` rad just below 0.5. These bounds rest on
random searches of the solver over scatter matrices, whose worst errors are
1.6·10\ :sup:`-4` rad below 0.47 and 3.8·10\ :sup:`-4` rad just below 0.5 (run 43), and
are not proven. The model tests compare the solver with a double-precision eigensolver on
random clouds, tracks, compact frames and frames spread over the whole module, with block
shifts from −22 to 14. Their frames reach 1.2·10\ :sup:`-4` rad below 0.47 and
1.9·10\ :sup:`-4` rad from 0.47 to 0.5, and their worst eigenvalue error below 0.5 is
1.0·10\ :sup:`-5` relative.

Two weaknesses remain and are accepted. Twelve products leave a visible direction error
once ``λ₂/λ₁`` is well above 0.5, and the selection margin can keep an iteration A that
is still converging over an iteration B that has converged.

.. list-table::
   :header-rows: 1
   :widths: 46 14 22 18

   * - Case
     - λ₂/λ₁
     - Direction error
     - Model test
   * - First review's R3 case (a), centered points (±16, 0, 0) and ±(0, 14, 14)
     - 0.65
     - 4.2 mrad
     - expected failure
   * - First review's R3 case (b), xx = yy = xy = 15,360 and zz = 24,000
     - 0.78
     - 36.5 mrad
     - expected failure
   * - Four-point frames near the second review's S1 case, in which B leads A by less than
       the margin
     - just above 0.5
     - 5 to 21 mrad, in 72 of 4,000 such frames
     - one frame as an expected failure

The two R3 cases were 90 degrees off when the iteration started from the column of the
largest diagonal. With the sign vectors they converge, but not within twelve products. The
S1 case itself is solved by B.

Track fields
------------

The trace and the leading eigenvalue share one exponent, set by the trace. The eigenvalue
mantissa saturates, since rounding can carry it past the trace.

.. math::

   T = M_{xx} + M_{yy} + M_{zz}, \qquad E = \max(0, \operatorname{bitlen}(T) - 8)

   \mathit{trace\_mant} = \lfloor T / 2^E \rfloor, \qquad
   \lambda = R \cdot 2^{s+2}, \qquad
   \mathit{lambda\_mant} = \min(255, \lfloor \lambda / 2^E \rfloor)

Each diagonal moment is below 2\ :sup:`40`, so ``T`` is below 2\ :sup:`42` and ``E``
fits its 6-bit field. Because ``D ≤ T ≤ 3D``, the exponent ``s + 2 - E`` lies between −20
and −13 for every nonzero matrix, so ``lambda_mant`` is ``R`` shifted right by 13 to 20
bits and saturated. The field positions are given in *REDONDELA-TV interface*, section
Track word.

Frame pipeline and throughput
=============================

The frame store opens its four buffers in turn. A frame's first hit is accepted only once
a buffer has been reserved for it, and the ingress otherwise holds ``hit_ready`` low at
the frame boundary. The ingress has no skid buffer. Since nothing behind it applies
back-pressure, the next value of ``hit_ready`` is formed from ``hit_valid`` and
``hit_data[63]`` through about two gate levels, and after a last hit no hit of the next
frame is taken while the block is disabled or has no free buffer. The free-buffer count
shows a reservation only two cycles after the frame's first hit, so a frame of one hit
costs two idle cycles at the hit port and a frame of two hits in consecutive cycles one.

A hit reaches the time walk (``ing_valid``) one cycle after it is taken, the conversion
(``tw_valid``) four cycles after and the frame store (``pt_valid``) six cycles after. The
buffer fills at one point a clock. The frame's last point closes it, and the divider
forms the three centroid coordinates in 3 × 18 = 54 cycles, taking frames in order. The
moment pass then reads the buffer at one point a clock, and the buffer is freed when the
pass has read its last point. The eigensolver takes the six moments into its registers.
A pass starts while the previous frame's sums are in the moment pipeline only if the
eigensolver is ready to take them. The egress holds two tracks, in the output register
and one more entry, and ``trk_ready`` drives the output register's load enable through
one gate level.

Moment pass rule
----------------

Let ``r`` be the number of cycles until the eigensolver can take new moments
(``eig_remaining``), and let ``D = 5`` be the moment pipeline depth (``MOMENT_DEPTH``, a
read latency of 3 plus centering and product), so that a pass whose first read is in cycle
``t₀`` and that never pauses registers its last accumulation in cycle ``t₀ + N + D``.

A pass starts as soon as the head frame's centroid is known, except while the previous
frame's sums are in the pipeline, from its final read to their transfer. It then starts
only in a cycle in which the eigensolver is ready to take them, because its first product
meets their transfer in that cycle. Only
its final read waits, until the eigensolver has taken the previous frame's sums and

.. math::

   r \le D + 1.

The last accumulation then lands in the cycle in which the eigensolver is free, and the
moments are taken without waiting. The track latency is therefore set by the eigensolver
alone. Because ``r`` falls by one a cycle, for a pass that never pauses the rule is the
same as starting no earlier than ``r ≤ N + D``. Holding the final read also covers a
previous pass whose sums the eigensolver has not yet taken, as happens while ``trk_ready``
is low. A pass that finished before the eigensolver would hold its moments in a queue,
which is how a stream of short frames missed the latency bound.

At two lanes the eigensolver takes one frame every 145 cycles (122 at three lanes).
When a frame's final read comes while the eigensolver is still busy, the next pass starts
only at the transfer of those sums, so its last accumulation follows up to ``N + 5``
cycles after theirs. With ``trk_ready`` high, consecutive tracks therefore leave at least
``max(N, 145)`` cycles apart, and at most ``max(N + 5, 145)`` when the later frame's
centroid was known by the time the eigensolver took the earlier frame's moments. In a
stream at one hit a clock, frames of 150 to 256 hits leave one per ``N`` cycles, and the
full-rate frame of 160 hits keeps 10 cycles of margin. Throughput and latency gives the
rates of longer frames, whose hits outnumber their points.

Buffer hold
-----------

A buffer is held from the frame's reservation to the final read of its pass. That is
``N`` cycles of filling, the 54 cycles of division with a few cycles of pipeline, and
``N`` cycles of reading, about ``2N + 56`` in all. At ``N = 160`` this is 376 cycles, or
2.35 frame times, so three buffers carry a full-rate stream. The fourth absorbs output
back-pressure and bursts of short frames.

Eigensolver cycle budget
------------------------

Each lane is a 24 × 24 Booth multiplier with an operand register and two further stages,
partial products to carry-save and then carry-propagate with rounding and saturation. A
product is therefore ready three cycles after issue. A power step has nine products and
is a recurrence, so only the lane count and the multiplier depth set its length. Products
1 to 11 of both iterations issue as one stream on all lanes, with B four cycles behind A
at two lanes (three at three lanes). The twelfth product, the squared norm, the inverse
square root, the direction and the Rayleigh quotient then run as a tail of 32 cycles on
one lane per iteration, A on lane 0 and B on lane 1.

Cycle 0 of the budget is the cycle in which the last accumulation is registered
(``mo_last_acc`` high) and the eigensolver takes the moments.

=======  =======  ===========================================================================
2 lanes  3 lanes  Step
=======  =======  ===========================================================================
9        9        load, trace exponent, block shift, scaling of two moments a cycle, sign
                  vectors, both start vectors and their normalization
11 × 9   11 × 7   products 1 to 11 of A and B
4        3        lag of B behind A
32       32       tail of B, with the selection and the eigenvalue mantissa
144      121      ``eg_valid`` high
1        1        egress to ``trk_valid``
145      122      ``trk_valid`` high
160      128      bound at the port
=======  =======  ===========================================================================

An RTL assertion checks the bound on every frame while ``trk_ready`` has been high. It
counts from the end of cycle 0 to the rise of ``trk_valid``. It sees 144 cycles at two
lanes on every frame of the ``short`` and ``workload`` runs, and 121 at three lanes in the
``short`` run.

Throughput and latency
----------------------

The hit port accepts one hit a clock within a frame. At two lanes a stream of frames of
150 hits or more runs at one hit a clock with no gap between frames. Shorter frames are
limited by the eigensolver: in a stream at one hit a clock with ``trk_ready`` high,
frames of ``N`` hits leave one per 145 cycles for ``N ≤ 140``, one per ``(N + 150)/2``
cycles on average for ``N`` = 141 to 149, and one per ``N`` cycles for ``N ≥ 150``. In the
steady state of such a stream, a frame of ``N`` hits and ``P = min(N, 256)`` points leaves
``max(P, 145)`` to ``max(N + 5, 145)`` cycles after the frame before it. While the
eigensolver limits the stream, the hit port holds ``hit_ready`` low between frames. Before
the steady state a frame can leave later, by the latency below: in a stream of frames of
10 and 256 hits in turn that finds the block empty, the second track follows the first by
502 cycles (run 44). The bench's ``workload`` run reports the accepted hits per thousand
cycles as the figure ``hits_per_kcycle``, which must be 1,000. With 160-hit frames it
measures 1,000.

The latency from a frame's last hit to its track, with ``trk_ready`` high and no queue,
adds up as follows at two lanes.

============================================================  ========================
Stage                                                         Cycles
============================================================  ========================
hit port to the frame store (ingress, time walk, conversion)  6
frame close to the final sums (division, moment pass)         61 + ``N``
final sums to ``trk_valid``                                   145 (122 at three lanes)
============================================================  ========================

For ``N = 160`` this is 372 cycles, or 2.7 µs. The ``core_reset`` run measures 215 cycles
for a lone frame of three hits.

Lane count
----------

The only sizing parameter is ``LANES`` on the top level, which passes it to
``eigen_solver``. It may be 2 or 3. A fourth lane issues nine products in three cycles as
three lanes do, so it would add cells and no cycle. ``LANES`` was to be set, after the
first synthesis, to the value whose cell count is nearest the planned 31,000 cells.

The first synthesis, with the units kept apart, clock gating on and the slow corner, gave
the counts below. The counts include the SRAM instances, four in the frame store and one in
the time walk. Only the eigensolver depends on ``LANES``.

================  =========  =========
Unit              2 lanes    3 lanes
================  =========  =========
``apb_bridge``    318        318
``reg_file``      1,636      1,636
``time_walk``     1,016      1,016
``frame_store``   4,018      4,018
``hit_ingress``   218        218
``hit_convert``   2,225      2,225
``moment_unit``   9,481      9,481
``centroid_div``  526        526
``eigen_solver``  20,854     24,109
``track_egress``  1,033      1,033
``bypass_pipe``   240        240
top level         39         39
total             41,604     44,859
================  =========  =========

Both counts are well above the plan, and two lanes is the nearer, so ``LANES`` is 2, the
default of the top level. The planned size is corrected to about 41,600 cells. No
function was removed or added to move the count. At two lanes the latency bound and the
full-rate frame size are 160, the full-load and throughput runs use 160-hit frames, and
quarter load keeps 128-hit frames.

Clocks, resets and modes
========================

=====  ===========  =======================  =========  ============================================
Clock  Port         ``func``                 ``shift``  Domain
=====  ===========  =======================  =========  ============================================
core   ``clk``      7.27 ns (150 MHz grade:  20 ns      datapath units, register file, bypass stages
                    6.667 ns)
APB    ``apb_clk``  20 ns, asynchronous      20 ns      ``apb_bridge``
=====  ===========  =======================  =========  ============================================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in both modes. In ``func``
``scan_en`` and ``scan_mode`` are low. In ``shift`` both are high, and both clocks run
at 50 MHz.

Resets
------

Each domain has an active-low reset, ``rst_n`` for the core and ``apb_rst_n`` for the APB
bridge. A ``reset_sync`` samples the pin with two flip-flops, with no asynchronous path
from the pin, and drives the asynchronous clears of its domain. The internal reset
therefore asserts and releases on a clock edge, and port outputs and SRAM inputs change
only just after an edge, on timed paths. In ``scan_mode`` a multiplexer connects the pin
straight to the clears, so that test controls them.

A core reset alone clears all frames, the counters and the configuration registers
(``CTRL``, ``DRIFT``, ``ORIGIN``, ``ORIENT``). The first track after it carries the
first-track flag, since its frame may have lost hits before the release. The table SRAM
keeps its contents. The bypass stages have no reset and go on carrying the neighbour's
traffic. An APB reset alone clears only the bridge. The core, its frames and its
configuration are unaffected, and a write cut off by the APB reset is performed
completely or not at all.

The minimum reset lengths follow from what each reset must clear. Both clocks run during
either reset.

=============  ===================================  ================================================
Reset          Minimum length                       Reason
=============  ===================================  ================================================
``rst_n``      16 ``clk`` and 4 ``apb_clk`` cycles  The core synchronizer takes two edges. The APB
                                                    side must then see the core reset through its
                                                    two-flop synchronizer and end any access in
                                                    flight, so that its request is low before the
                                                    core leaves reset.
``apb_rst_n``  4 ``apb_clk`` and 4 ``clk`` cycles   The bridge synchronizer takes two edges, and the
                                                    core must see the request low and drop its
                                                    acknowledge.
=============  ===================================  ================================================

APB crossing
------------

The register file is in the core domain. The bridge carries each access to it by a
four-phase request and acknowledge handshake with two-flop synchronizers on each side.

The bridge opens a transfer in any cycle with ``apb_sel`` high while no access is open,
which is normally the setup phase. An access phase whose setup phase fell inside
``apb_rst_n`` is therefore still answered. On opening, the bridge loads holding registers
with the address, the write flag and the write data and raises its request on the same
edge. The holding registers for the address, write data and read data have no reset and
load only at a new access. The core performs a request when its synchronized request is
high and it has seen the request low since its last acknowledge. It captures the address
and data, performs the access, and raises its acknowledge with the read data and error
flag held stable. The bridge captures them, drops its request and completes the access.
It starts no new request until it has seen the acknowledge low, and after its reset it
starts none until its synchronized acknowledge is low. The acknowledge synchronizer on
the APB side has no reset, so that it follows the real acknowledge during the bridge's
reset.

These rules make an access cut off by ``apb_rst_n`` take effect completely or not at all.
The address and data that the core captures do not change under it, and a new request
cannot start while the core still acknowledges the old one. The core raises no
acknowledge for a table access whose request fell before the table answered, because the
bridge would take that late acknowledge as the answer to its next request. The minimum
length of ``rst_n`` lets the APB side refuse an access in flight and drop its request
before the core leaves reset.

The APB side also synchronizes a flop-driven copy of the core reset. While it is set, an
access completes without waiting for the core, with ``apb_slverr`` and no effect, and
this goes on after ``rst_n`` rises until the APB side sees the core out of reset. An
access in flight when ``rst_n`` asserts completes with either response, and a table write
answered with ``apb_slverr`` may or may not have been written. The access times are given
in *REDONDELA-TV interface*, section APB.

Configuration boundary
----------------------

The time-walk table, the drift velocity and the chip geometry are written only while
``CTRL.enable`` is low and the block is idle. At any other time such a write ends with
``apb_slverr`` and has no effect, so no frame mixes two calibrations and the table's
single port does not serve APB while hits stream. Table reads follow the same rule.

Clearing ``CTRL.enable`` takes effect at a frame boundary. The ingress accepts hits up to
and including the current frame's last hit, then holds ``hit_ready`` low and takes no hit
of the next frame. The block then drains and becomes idle. Setting ``CTRL.enable`` lets
the next frame start. Without the boundary, a frame cut in the middle would keep the
block busy until a core reset, and all calibration writes would fail.

Memories
========

=====================================  =====================================  ===============  =============================
Instance                               Macro                                  Size (µm)        Use and orientation
=====================================  =====================================  ===============  =============================
``u_frame_ram0`` to ``u_frame_ram3``   ``RM_IHPSG13_1P_256x64_c2_bm_bist``    784.48 × 118.78  frame buffers, pairs facing
                                                                                               each other (R0 over MX)
``u_table_ram``                        ``RM_IHPSG13_1P_64x64_c2_bm_bist``     784.48 × 64.36   time-walk table, R0, pins
                                                                                               toward the logic below
=====================================  =====================================  ===============  =============================

The sizes come from the kit's LEF. All signal pins lie on one long edge, on Metal2, and
the memories block Metal1 to Metal4. A point word holds x in bits 15:0, y in bits 31:16
and z in bits 47:32. A table word holds the 32-bit entry in bits 31:0. The unused data
bits are written as zero.

The bit-mask inputs (active high) are tied high, the BIST inputs low and ``A_DLY`` high.
``A_MEN`` is the access enable gated low by ``scan_en``, so no memory is accessed during
shift. ``A_REN`` and ``A_WEN`` are the access enable with the write flag low and high.
The SRAM contents survive a core reset and are undefined at power-up.

Read data is registered in a capture flip-flop next to each output pin, with no logic in
between, and is valid two cycles after the address is presented. The buffer-select
multiplexer comes after the capture registers. At the slow corner the kit's Liberty gives
a clock-to-output of 5.30 ns at the 64 fF limit, which is 5.57 ns with the 5% derating.
With the 0.35 ns setup of a scan flip-flop and the 0.22 ns setup uncertainty, the margin
for the wire and the clock skew is

.. math::

   7.27 - 5.57 - 0.35 - 0.22 = 1.13\ 	ext{ns}.

This leaves no room for a gate, which is why the capture registers sit under the output
pins and the SRAM clock pins are balanced with the register sinks.

Floorplan
=========

Outline
-------

The core is a rectangle 1.4 times as wide as it is high at 52% starting utilization,
with the SRAMs counted in the utilization. The floorplan computes it from the
synthesized netlist: the standard cells, one tie cell for every tied pin (the ties are
spread to their pins after synthesis) and the SRAMs make up 52% of the core. The
outline below is the one that the frozen RTL gives, and it is fixed from RTL freeze on.

==============================================  =================  ==================
Quantity                                        Planning estimate  Frozen RTL
==============================================  =================  ==================
cell count (synthesis, logic and buffers)       31,000             40,934
standard-cell area ``Ac``, ties included        0.53 mm²           0.591 mm²
SRAM area ``Am`` (4 × 93,181 + 50,489 µm²)      0.423 mm²          0.423 mm²
core area ``A = (Ac + Am) / 0.52``              1.833 mm²          1.951 mm²
height ``H = sqrt(A / 1.4)``, whole rows        1,144 µm           1,179.36 µm
width ``A / H``                                 1,602 µm           1,654.56 µm
die, with 10 µm margins on the cell grid        ..                 1,674.72 × 1,202.04 µm
==============================================  =================  ==================

The core holds 312 rows of 3.78 µm. Synthesis later dropped 11 register bits that hold
a constant, so the frozen outline now starts at 51.83%, within a point of 52%. After the
clock tree, repair, tie sharing and the ECO the standard cells and SRAMs fill 55.6% of it
(final layout of release 1.0, sign-off figure).

SRAM column and channels
------------------------

The five SRAMs form one column against the north edge. From the north it holds frame
buffers 0 (R0) and 1 (MX) facing channel A, frame buffers 2 (R0) and 3 (MX) facing
channel B, and the table (R0) facing the logic below. Buffers 1 and 2, and buffer 3 and
the table, meet back to back. Each channel holds its two memories' capture registers,
write-data drivers and tie cells, which sit under the pins because each output pin
drives at most 64 fF. Write data enters a channel from its west end and read data leaves
from its east end. The rows keep 2.52 µm from each memory's edge, since the memories'
NWell on their pin edge against a row's NWell leaves too little PWell for rule NW.b1
with less.

The channel is sized from the signals on its two memories' pins. Each memory's read data
leaves its own capture flops (48 bits each, the buffer select follows the capture
registers), the write data is shared (48), and each memory has its own address (8) and
controls, so the floorplan counts 199 signals a channel. A write bit and its read bit
cannot share a track, because ``A_DIN[i]`` lies west of ``A_DOUT[i]`` for bits 0 to 31
and east of it for bits 32 to 63, and both memories of a pair put ``A_DOUT[i]`` at the
same x. Spread over Metal3 and Metal5 at 80% track use the signals need 52.2 µm, and the
capture registers, drivers and ties of the pair (658 cells) take five rows at 70% fill,
so each channel is 71.82 µm (19 rows) high. The column is then about 4 × 118.78 + 64.36 +
2 × 71.82 + clearances, about 690 µm, which leaves about 490 µm of full-width logic below
it. Global routing of the final layout found no overflow in the channels (run records,
first route).

The column is offset west so that the east logic region is about twice as wide as the
west one, about 580 µm against 290 µm in the final layout. The west region holds the ingress, APB bridge,
register file, time walk, conversion, first moments and the divider. The east region
holds the moment unit near the channel exits, the eigensolver below it and the egress at
the east edge. The centroid crosses from the divider to the moment unit once a frame and
has a register at each end.

Bypass corridor
---------------

The bypass bus runs south to north in a corridor along the west side of the column, on
the vertical layers Metal2 and Metal4. It crosses only the write buses, which run east on
Metal3 and Metal5. Its pins sit at the same x on the south and north edges, 0.96 µm apart
(two Metal4 tracks of 0.48 µm), so each edge's 97 pins span about 92 µm (197.28 to
289.44 µm in the final layout) and the corridor is that wide. The 97 routes need 49
tracks on each of the two layers, about 24 µm, so the corridor keeps about three
quarters of its vertical tracks for the west region. The first stage
is placed near the south edge and the second near the north edge.

Pins
----

=====  ====  ======  =====================================
Edge   Pins  Layer   Interfaces
=====  ====  ======  =====================================
west   169   Metal3  hit input, APB, clocks, resets, scan
east   130   Metal3  track output
south  97    Metal4  bypass input
north  97    Metal4  bypass output
=====  ====  ======  =====================================

Signals route on Metal1 to TopMetal1. Nothing is drawn on TopMetal2, which belongs to the
chip grid. The pin order along each edge is written by the flow and handed over as the
edge pin order in the hand-off views.

Spare cells
-----------

From release 1.6 the standard-grade layout carries a pool of spare cells, so that a small
functional change after the base layers are frozen can be made in metal alone. The pool
is added to the routed release-1.5 layout by a stage of its own, which leaves every
release-1.5 cell in its place and the abstract as release 1.1's.

The pool is sized from what the minimum frame size took in release 1.5: 9 scan
flip-flops with 9 multiplexers and about 34 gates beside the register file, about 45
gates at the egress input, and 79 repeaters on the 1.66 mm crossing between them. A
change of about half that size must find its cells near its logic in any region, so a
full group holds four flip-flops, four multiplexers, ten gates, two buffers and a delay
cell for hold.

Reach is set by delay. A one-gate fix turns one wire into two, out to a group and back,
and at the slow corner a drive-1 gate on 250 µm of wire costs 0.3 to 0.4 ns, with 0.1 to
0.2 ns more on the first driver's longer wire. Logic whose paths keep about 0.6 ns of
slack is therefore served within 250 µm. The moment unit and the eigensolver, whose
single-cycle accumulates and iteration loop have the least slack, are served within
125 µm by groups of drive-2 gates, where such a fix costs about 0.3 ns. A reach is the
Manhattan distance from a cell's centre to the middle of the group's cells.

==========  ==============================================================  =======  ========
Group       Cells                                                           Ties     Area µm²
==========  ==============================================================  =======  ========
full        4 ``sdfrbpq_1``, 4 ``mux2_1``, ``nand2_1``, ``nand2_2``,        6 low,   517.1
            ``nor2_1``, ``nor2_2``, ``a21o_1``, ``a21o_2``,                 1 high
            2 ``xnor2_1``, ``inv_1``, ``inv_2``, 2 ``buf_2``,
            ``dlygate4sd3_1``
critical    ``sdfrbpq_1``, ``mux2_2``, ``nand2_2``, ``nor2_2``,             2 low,   188.7
            ``a21o_2``, ``xnor2_1``, ``inv_2``, ``buf_2``,                  1 high
            ``dlygate4sd3_1``
channel     2 ``sdfrbpq_1``, 2 ``mux2_1``, ``nand2_1``, ``nor2_1``,         3 low,   250.4
            ``a21o_1``, ``inv_1``, ``buf_2``, ``dlygate4sd3_1``             1 high
repeater    2 ``buf_4``, 2 ``buf_8``                                        1 low    83.5
==========  ==============================================================  =======  ========

Every spare input is tied: the inputs of the inverters, buffers and delay cells to the
group's tie-high cell and all others, the flip-flops' data, scan-data and clock pins
included, to its tie-low cells. Each tie cell drives at most 8 pins, the Liberty's fanout
limit, so a group holds as many tie cells as its pins need rather than one of each
level. Outputs are left unconnected. A spare flip-flop's clock pin is tied low, so that
it never switches and is on no clock tree. Its reset and scan-enable pins join the core
reset and ``scan_en`` trees now, because a metal-only change cannot add a buffer to a
tree net that is full: a group's flip-flops go onto a net of the tree that has room and
a pin within 60 µm of the group, a leaf or a branch, or else onto a new ``buf_2`` at the
group, which also takes the groups within 200 µm up to 8 loads and hangs from the
nearest leaf with room. No new buffer hangs from a branch, so the trunks keep their
shape. Spare flip-flops are never clocked, so only the limits of slew, capacitance and
fanout bind these nets. Spare flip-flops are in no scan chain, and the clock-gating figure counts them
apart. Spare instances, their tie cells and tie nets are named
``spare_KINDNN_CELLDRIVE_INDEX`` (``spare_critical07_nand2_0``) and
``spare_KINDNN_tielo_INDEX``, and the buffers added to the trees
``tree_rst_n_spare_N`` and ``tree_scan_en_spare_N``.

Groups are placed on the released layout from its cells, whose units are traced from
the named registers. A set of groups with reach *r* covers the plane with diamonds of
area 2 *r*², so a staggered grid (rows *r* apart, groups 2 *r* apart in a row, every
other row shifted by *r*) is the densest that serves every point, one group per
125,000 µm² at 250 µm and per 31,250 µm² at 125 µm. The plan takes candidate places on a
grid of *r*/2 outside the memory column and its halo, and picks first the place that
serves most cells not yet served. Each place is taken to reach 5 µm less than its bound,
because a group spreads when it is legalized, and 25 µm less where the rows within
20 µm have room for fewer than three groups. The moment unit and the eigensolver (31,408
of the 43,222 logic cells outside the channels, most of the east region and the two lanes
below the column) take 59 groups. The west strip, 272 µm wide beside the column, has two
groups a row; its rows must be at most 2 × (250 − 272 / 4 − 5) = 354 µm apart, so four
rows cover its 1,179 µm. One more full group serves the rest.

Each SRAM channel takes a group at each mouth, inside its fence, and at a quarter and
three quarters of its length, where its rows have room for twice the group within
50 µm. Channels A and B, at 16% and 18% cell fill, hold all four. The table strip, two
rows at 67% fill, has 215 to 406 µm² free at those places against 443, so it takes
none, and its cells are served by the nearest logic group (126 µm at most in run 36).
Repeater groups stand every 300 µm along the west-east channel south of the column and
along the bypass corridor.

==========================  ======  =====  ========
Kind                        Groups  Cells  Area µm²
==========================  ======  =====  ========
critical                    59      708    11,133
full                        9       252    4,654
channel                     8       112    2,003
repeater                    7       35     584
pool                        83      1,107  18,374
tree buffers                49      49     450
==========================  ======  =====  ========

The pool is 2.76% of release 1.1's standard-cell area of 666,607 µm², within the 1.0 to
3.0% that it may take, and the utilization may rise from release 1.5's 55.99% by the
pool's and its tree buffers' share of the core and no more (run 36). The spare report of
the release-1.6 layout gives each logic cell's distance to its nearest group, the channels
apart, the pool by type and region, and the local density around each group. The list of
groups that a metal-only change reads (place, cells and instance names, and the free
loads of each tie net) is written from the final layout with the hand-off views.

Power grid and clock tree
=========================

Metal1 rails follow the rows. TopMetal1 straps run north to south over the whole block
and are its VDD and VSS pins, so that the chip's TopMetal2 grid can drop onto them at any
x. Metal5 straps run east to west over the SRAMs only (2 µm wide at a 20 µm pitch), where
they cross the SRAMs' Metal4 supply pins, and TopMetal1 reaches them through the stack.
``VDDARRAY!`` is joined to VDD. The channels and the logic carry no Metal5 strap, so both
horizontal layers there serve signals. The TopMetal1 straps are 4 µm wide at a 60 µm
pitch. The static IR-drop limit of 3% per rail is shared between the chip grid and the
block, since their drops add. The block's share is 0.5% per rail, and sign-off holds every
configuration to it. The worst rail measured 0.041% (release 1.3) to 0.056% (releases
1.6 and 1.7), at most 0.67 mV of 1.2 V, in the sign-off record of commit 1a59caf (run 42).

The core clock tree is rooted near the centroid of its sinks and limited to a fanout of 8.
Clock gates sit at two levels. Each unit and the bypass stages have a unit gate, enabled
when the unit has work in this or the next cycle. The clock tree stage places the unit
gates at the clock root, but the clock builder then moves each gate to the middle of its
registers, so the ungated trunk reaches into the units. The low-power implementation
locks them on the trunk instead (Low-power clock network). Register groups have
gates that synthesis infers from load enables. Each gate takes ``scan_en`` as its test
enable. Every unit gate but the bypass's is also open while its reset is asserted. The
clears are asynchronous, so silicon does not need this. A simulation that starts with
the reset already low sees no falling clear, however, and runs the reset of the
flip-flops behind a gate only on edges of the gated clock. The SRAM clock pins are
balanced with the register sinks in the standard grade. In the 150 MHz grade each SRAM
clock pin is balanced with its own capture registers instead (Speed grades). The APB
clock drives only the bridge.

Low-power clock network
-----------------------

``redondela_tv_lp`` builds the frozen RTL at 137.5 MHz with the unit gates on the
ungated trunk, so that the idle block toggles only the trunk, the ungated control
registers and the synchronizers. The trunk runs from the ``clk`` pin on the west edge
through the west region, south of the SRAM column and east to a root between the moment
unit, the eigensolver and the egress. It is given to the flow as a line of points in µm:

=====  ===========  ==========================================================
Point  x, y         Reason
=====  ===========  ==========================================================
pin    12, 602      first site east of the ``clk`` pin
west   200, 460     west region, south of the frame-store registers
south  1180, 460    below the SRAM column, above the eigensolver lanes
root   1250, 480    between the moment unit, the eigensolver and the egress
=====  ===========  ==========================================================

Each unit gate stands on the trunk where its unit's branch leaves it, at the trunk's
point nearest to the middle of its registers, and is locked there before the
``scan_en`` tree is built, so that neither the tree builder nor any repair moves it.
Gates that meet at one point stand side by side in the row. The west units' gates
(ingress, time walk, conversion, frame store, divider, register file and bypass) so
stand in the west region, and those of the moment unit, the eigensolver and the egress
at the root. The ``scan_en`` tree groups their test enables as a region of its own.

==============  ==============  ===========================
Unit            Gate (µm)       Registers' middle (µm)
==============  ==============  ===========================
ingress         12.0, 601.0     30.3, 835.8
time walk       87.8, 544.3     215.5, 714.1
bypass          160.8, 487.6    247.0, 603.3
register file   200.2, 461.2    180.6, 215.6
divider         231.4, 461.2    231.5, 473.6
conversion      301.0, 461.2    300.8, 457.3
frame store     369.1, 461.2    369.2, 696.8
eigensolver     1197.6, 464.9   1229.3, 353.5
egress          1249.9, 480.1   1617.8, 432.3
moment unit     1258.1, 480.1   1244.6, 806.5
==============  ==============  ===========================

A gate on the trunk sees its clock earlier than the registers that launch its enable,
by up to its unit's insertion delay, and its enable crosses from the unit to the trunk.
The enable path keeps the period less that difference, the clock uncertainty and the
gate's setup. At the slow corner the gates get their clock 0.26 to 1.30 ns after the
pin against 1.80 ns at the registers on average, so the enable paths lose up to 1.5 ns,
and the frame store's enable, launched by the conversion's registers in the west region,
keeps the least slack, +0.683 ns (release record, run 29). Each position therefore stands where the power needs it,
and no enable needed the gate moved towards its source. The release note gives each
gate's arrival and enable slack.

The ungated flip-flops clock in every cycle, while their data wires switch only with
activity, so the trees stage also moves each of them to the trunk's nearest point. The
reset synchronizers then move to the middle of their clears as before.

The capture registers and the SRAM clock pins are balanced with the other flip-flops in
the clock tree stage, before any repair. The capture trees' clock cells are first
pulled into their channels until none moves, since a capture gate (drive 1) that drives
its first buffer across the memory column loses up to a nanosecond. No later step pulls
a clock cell into a fence. A capture gate whose registers, found through the tree's
buffers and inverters, lie earlier than the other flip-flops' mean by more than 50 ps
gets ``sg13g2_buf_2`` buffers in front of its clock pin, about 0.10 ns each, and one
that lies later moves up its own clock path. Each SRAM clock pin then follows the mean
of its capture registers in the same way.

On the routed layout the sign-off timer reads the same arrivals from the layout's
extraction and writes a plan that the ECO carries out: each capture gate gains or loses
balance buffers, an SRAM clock pin that lies more than 0.10 ns from its registers'
planned mean gains buffers or moves up its path onto a net whose driver stands within
250 µm, and a register clocked 0.2 ns or more after the others' mean has the weakest
buffer that drives over 300 µm of wire on its clock path sized to ``sg13g2_buf_8``.
The router's own estimates in the tree stage land within about 0.11 ns of the routed
arrivals, and the plan closes the rest.

Reset and scan-enable trees
===========================

``scan_en`` and the two synchronized resets are distributed by balanced buffer trees that
a layout stage builds after global placement, before any repair. The stage finds the
sinks by query: every input on ``scan_en`` (scan inputs' SE pins, clock-gate test
enables, the SRAM enable gates and the scan-out gates), and every input on a net that
reaches an asynchronous clear and comes from the reset synchronizer's output multiplexer.
The sinks are grouped by region, a fence where the cell lies in one and otherwise its
unit. Each group gets a subtree whose branches all have the same number of levels, and
the group roots are joined by a subtree of their own. Synthesis takes ``scan_en`` through
two inverters to four of the SRAM enable gates, and the net after them has a small tree of
its own (``scan_en_mem``).

The Liberty's fanout limit of 8 sets the width of every level, so a group of n sinks
needs L levels, the smallest L with 8^L ≥ n, and the group roots need as many more as
their number asks. The sinks of a level are split into equal parts across the longer
side of their box, and each buffer stands at the centre of its sinks.

===============  =====  =======  ==========================  ======
Tree             Sinks  Regions  Largest region              Levels
===============  =====  =======  ==========================  ======
``scan_en``      4,348  18       ``u_eigen_solver``, 1,564   6
``scan_en_mem``  4      3        ``channel_b``, 2            2
``rst_n``        450    14       ``u_reg_file``, 287         5
``apb_rst_n``    3      1        ``u_apb_bridge``, 3         2
===============  =====  =======  ==========================  ======

Each buffer takes the smallest size whose load stays within the limit below, which keeps
its output transition at the slow corner under 0.3 ns with a 0.25 ns input. The load is
the sinks' pin capacitance and a star of wires from the buffer at 0.173 fF/µm. The star
overestimates a routed net, which suits trees that no later repair resizes.

=================  ================  ======================================
Buffer             Largest load      Delay at that load, slow corner
=================  ================  ======================================
``sg13g2_buf_1``   46 fF             0.37 ns
``sg13g2_buf_2``   91 fF             0.40 ns
``sg13g2_buf_4``   180 fF            0.44 ns
``sg13g2_buf_8``   364 fF            0.40 ns
``sg13g2_buf_16``  726 fF            0.40 ns
=================  ================  ======================================

A level thus costs at most about 0.44 ns at the slow corner, and less where the load is
below the limit. ``scan_en`` reaches its sinks within 6 × 0.44 = 2.6 ns, well inside the
12 ns that a 20 ns shift period leaves after the port's 8 ns budget. The core reset's
recovery path is the synchronizer's clock-to-output of about 0.75 ns, the multiplexer's
0.6 ns and at most 5 × 0.44 = 2.2 ns of tree, about 3.6 ns against the 6.77 ns that a
core period leaves after the uncertainty and the recovery time.

The multiplexer and both stages of each reset synchronizer are placed at the centre of
their clears, so that no branch starts with a long trunk, and the repairs buffer the
wire from the reset pin to the synchronizer. A clock gate's test enable is reached
at the middle of its registers, where the clock builder will move the gate, and a cell
whose loads all lie in one fence at the place where the clock tree stage will pull it into
that fence. The nets
are held from global placement on and the trees after they are built, because the
repairs would otherwise rebuild them as chains of the smallest buffers sized one net at
a time. The measured delays are given in *REDONDELA-TV integration*, Resets and Scan and
test.

Power targets
=============

Idle and quarter-load power are set by what still toggles. With no hits and the bypass
quiet, only the clock tree up to the unit gates, the ungated control registers and the
synchronizers switch. The operand registers of the multipliers hold their values while a
lane or accumulator has no valid input, so the multipliers do not toggle.

================================  ==================  ==================================================
Target                            Limit               Activity
================================  ==================  ==================================================
idle standard-cell power          ≤ 15% of full load  no hits, bypass quiet
quarter-load standard-cell power  ≤ 40% of full load  128-hit frames, one hit per four clocks on average
flops behind clock gates          ≥ 90%               netlist
full-load standard-cell power     reference           160-hit frames at one hit a clock
================================  ==================  ==================================================

Each figure is taken from the routed design with the bench's activity.

Power and area recovery
=======================

Release 1.2 is the routed 1.1 layout with an ECO that gives back the slack that the
repairs and synthesis left in the data and control logic. The stages up to the 1.1 ECO
rebuild the 1.1 database unchanged, and the recovery reads it and writes a layout of its
own. It resizes cells of the data and control logic, removes repair buffers, removes hold
buffers that the routed wires no longer need, and adds the slew and hold buffers that the
changed wires ask for. The clock network, the scan-enable and reset trees with the cells
that feed them, the ties, the registers, the scan-out gates and the port buffers keep
their cells, places and wires, and so do the ports, the pins and the outline.

A repair buffer is removed where the setup slack through it is at least 0.3 ns and its
driver then drives no more than the Liberty's fanout limit of 8, so that the limit, and
not timing, holds every buffer that stays. A hold buffer is removed where the hold slack
past it, less its own delay, still leaves the flow's hold margin of 0.1 ns and 0.02 ns
more. Downsizing then gives every path's slack above the setup guard to smaller cells.
Hold is repaired afterwards at the flow's margin of 0.1 ns.

The guard is set on the flow's timer, so it carries the difference between that timer and
sign-off's. On the 1.1 layout, with the same extraction, the two read:

=====================  ==========  =========  ==========
Slack, 1.1 layout      Flow        Sign-off   Difference
=====================  ==========  =========  ==========
setup, func, slow      0.4231 ns   0.4232 ns  −0.1 ps
setup, shift, slow     0.5224 ns   0.5046 ns  +17.8 ps
hold, fast             0.1043 ns   0.1146 ns  −10.3 ps
=====================  ==========  =========  ==========

The flow reads setup in shift mode 17.8 ps better than sign-off, so a guard of 0.10 ns at
sign-off needs 0.118 ns on the flow's timer. The recovery works to 0.12 ns, and the
timer's downsizing, which stops a few picoseconds under the margin that it is given and is
then taken back whole, is tried again at 0.13 and 0.14 ns. Hold needs no allowance, since
the flow reads it more pessimistically than sign-off.

The recovery times a changed net on the wire that it estimates and every other net on the
1.1 extraction. Routed again on the finished layout, some changed nets go round the
memories and other crowded places, so their wires come out far longer than estimated. The
nets on memory pins therefore keep their wires through the recovery, and three repair
rounds follow it. Each round extracts the layout afresh in a session of its own, buffers
a memory input that is over its slew limit beside the pin, repairs slew, capacitance,
setup to the guard and hold to the flow's margin, and routes the changed nets again. A
round with nothing to repair passes the layout on unchanged.

================================  =================================================
Target of release 1.2             Against release 1.1, slow corner unless named
================================  =================================================
full-load standard-cell power     at least 5% lower, at most 30.13 mW
quarter-load standard-cell power  no higher, at most 11.04 mW
idle standard-cell power          no higher, at most 0.609 mW
standard-cell area                at least 2% lower, at most 653,300 µm²
setup slack, func and shift       at least 0.10 ns as sign-off reads it
every other target                as for release 1.1
================================  =================================================

The power figures come from the same bench runs, windows, corner and method as those of
release 1.1, with the activity simulated on the recovered netlist.

Minimum frame size
==================

Release 1.5 adds the register MINHITS (*REDONDELA-TV interface*, Minimum frame size) as
a functional ECO on the routed 1.1 layout, released as the configuration
``redondela_tv_minhits``. The RTL, the model, the case generator and the testbench change
by the patches of ``eco/minhits``, which make applies to copies in the build folder. The
patched RTL is synthesized again by the same script to give the netlist that equivalence
compares the ECO layout with.

The register file decodes word 0x009 and holds ``min_hits`` in nine flip-flops behind its
unit clock gate, written under the rule of DRIFT. The egress compares the ``hits`` field
of each result with ``min_hits`` at its input and masks ``eg_valid`` for a frame below it,
so the output register, the skid entry and the egress clock gate load only kept results.
``eg_ready`` is unchanged, so a suppressed result is taken in the cycle it is offered and
``trk_ready`` still only selects a flip-flop's next value. The comparison sits in front
of the egress's ``take`` tree, which adds its delay to the path from the eigensolver's
result registers to the 254 word flip-flops.

The 9-bit value crosses about 1.3 mm from the register file to the egress on ordinary
timed paths, with repeaters every 350 um. It changes only while the block is idle and
disabled, but no exception is set on it, so it is timed as any other path.

The top level's latency checker drops the entry of a suppressed frame without judging its
age. It counts the kept tracks taken by the egress and not yet transferred, because their
entries stand in front of the suppressed frame's.

The ECO keeps every cell of the 1.1 layout in its place and the clock tree's cells and
sinks, and routes only the nets that it touches. Each new flip-flop joins a leaf of the
register file's gated tree with room under the fanout limit of 8 within 100 um of the
DRIFT register, and one leaf buffer like its neighbours takes those that find none. The
flip-flops join the core reset tree and the scan-enable tree at leaves with room, and the
``clk`` chain whose neighbouring pair is nearest the DRIFT register.

================================  =================================================
Target of release 1.5             Against release 1.1, slow corner unless named
================================  =================================================
setup slack, func and shift       at least 0.10 ns as sign-off reads it
standard-cell area                at most 0.5% higher, 669,940 µm²
full-load standard-cell power     within 1% of 31.72 mW, ``min_hits`` at 0
idle standard-cell power          within 2% of 0.609 mW
placement and clock tree          every 1.1 cell in its place, the new sinks and the
                                  leaf buffer excepted by name
LEF abstract and pin order        equal to 1.1's
every other target                as for release 1.1
================================  =================================================

The setup target is the standard grade's margin. The ECO repairs setup to 0.15 ns on the
flow's timer, since sign-off reads shift-mode setup up to 20 ps worse (Power and area
recovery). The area target allows about 2,000 µm² of planned content with room for the
crossing's repeaters and hold buffers.

Sticky status flags
===================

Release 1.7 adds two sticky flags to STATUS (*REDONDELA-TV interface*, Sticky status
flags) in the metal layers alone, on the routed release-1.6 layout, and is released as
the configuration ``redondela_tv_flags``. The RTL, the model and the testbench change by
the patches of ``eco/flags`` on top of release 1.5's, and the patched RTL is synthesized
again by the same script to give the netlist that equivalence compares the layout with.
The patched RTL describes the two registers as the layout builds them, so that each
used spare flip-flop is one RTL register under another name.

``dropped`` stands beside the register file on a leaf of its unit clock gate, whose
enable already opens on every counted event and every request, so the gate opens in
every cycle in which the flag can change. ``suppressed`` stands in a spare group at the
egress on an ungated leaf, and is set there from the suppressed-take term
(``eg_valid``, the MINHITS comparison and ``held_valid``, the same three signals as
``eg_suppressed``). No clock-gate enable grows: a gate inferred from register enables has
no hold path behind it, so a wider enable would load its registers with wrong values.
The one ungated flip-flop costs a few microwatts at idle. The write-one-to-clear strobe
for ``suppressed`` is formed in the register file from the synchronized access
(``perform``), the STATUS decode, the write bit and ``req_wdata[3]``, and crosses east
through the ``buf_4`` of four repeater groups of the west-east channel, and the flag
crosses west through the other four. Both are quiet but for a STATUS access and are
timed as ordinary single-cycle paths, with no exception.

The change is mapped by hand onto the pool of release 1.6 (Floorplan, Spare cells) from
its groups list: each new gate is a spare of the same or a richer function in the
nearest group, read and wired by name in ``eco/flags/map.tcl``, and no cell is added,
removed, moved or resized, fill included. A ``mux2`` with one input tied low serves as
an AND of the other two. Where a start net runs on Metal5, a buffered or inverted copy
of it on the lower layers is tapped instead, so that the edit stays below the held
masks. The ID bit is set by tying the input of release 1.5's gate that cleared it, so
ID reads 0x52540003.

Every wire of release 1.6 is held but the edits. A start net that loses a pin is cut on
Metal1 to Metal4 back to its first junction, another pin or a shape on a held mask,
which stays as a dead end, and a pin whose only access ran over the cut pin is joined
again. A start net that gains a pin keeps its wiring and gets a branch. The change is
routed in a scratch session in which every other net is special wiring and the router's
top layer is Metal4, and the new wiring is spliced into the 1.6 DEF. Via4, Metal5,
TopVia1 and TopMetal1 are therefore unchanged besides the base layers, and only Metal1
to Metal4 and Via1 to Via3 are new masks.

The two flip-flops join the ``clk`` chains nearest them by taking the scan input of a
neighbour, ``dropped`` in chain 3 and ``suppressed`` in chain 2, and their reset and
scan-enable pins are on the trees since release 1.6.

================================  =================================================
Target of release 1.7             Against release 1.6, slow corner unless named
================================  =================================================
setup slack, func and shift       at least 0.10 ns as sign-off reads it
standard-cell area                release 1.6's, 688,158 µm², no cell added
masks                             base layers, Via4, Metal5, TopVia1 and TopMetal1
                                  unchanged
full-load standard-cell power     within 0.5% of 31.80 mW, ``min_hits`` at 0
idle standard-cell power          within 2% of 0.613 mW
clock gating                      at least 90% of the function's flip-flops, the
                                  used spare flip-flops among them
scan chains                       release 1.6's lengths plus the used flip-flops
LEF abstract and pin order        byte for byte 1.1's
every other target                as for release 1.1
================================  =================================================

Speed grades
============

The block comes in two speed grades of the same RTL, outline, pins, pin order and
memories. Their LEF abstracts differ only in the antenna figures of the pins, which
follow each layout's port buffers and pin wires, so that the chip can take either grade
in the same place:

==================================  ===============  ==============================================
Grade                               ``clk``, func    Sign-off configuration and build folder
==================================  ===============  ==============================================
standard (``redondela_tv``)         7.27 ns          ``redondela_tv``, ``build/redondela_tv``
150 MHz (``redondela_tv_150``)      6.667 ns         ``redondela_tv_150``, ``build/redondela_tv_150``
==================================  ===============  ==============================================

Both grades read one set of constraints, in which the core period is the only parameter.
The crossing bounds between ``clk`` and ``apb_clk`` (one core period), the reset wire
bound (half a core period) and the scan-port budgets in ``func`` (40% of the core period)
follow it. The other port budgets stay in nanoseconds, as the limits give them. The
shift mode runs both clocks at 20 ns in both grades. The bench takes the grade's period.

The 150 MHz grade is a separate implementation by the same flow: synthesis, placement,
the tree and every repair see the faster clock. It differs from the standard grade in
one step. Each memory's read data goes straight into capture registers behind a gate of
their own, and the tree builder clocks those registers up to 0.5 ns before the memory,
which the read path loses, because the memory's clock-to-output (5.47 ns at the slow
corner) does not scale with the period. The ECO on the routed layout therefore moves
each memory clock pin that lies later than the mean of its capture registers up its own
clock path, onto the tree net whose driver switches nearest that mean, less 30 ps for
the new wire. The memory's inputs, whose paths keep over a nanosecond, are then captured
earlier, and their hold eases. The capture registers keep their place in the tree, so
the flip-flop skew of the clock stays at about 1 ns; moving them down to the memories
instead put 224 registers later than the scan flops that shift into them, and the hold
cells for those links overfilled the memory channels.

The 150 MHz grade has no power recovery. Its targets are those of the standard grade at
its own period: setup of at least 0 at every corner in ``func``, every other timing,
electrical, layout and power target as for the standard grade, and idle and quarter-load
power against its own full load.

Verification
============

The reference model defines the arithmetic and produces the expected track words. Its
tests compare the direction and eigenvalue with a double-precision eigensolver, including
the matrices of the start-vector cases in *REDONDELA-TV design review*, and check the
fixed-point helpers, the lane operand ranges and the word layouts. Three of them are
expected failures, the known weaknesses listed under Eigensolver.

The self-checking testbench drives the block from the specification and compares each
track word with the model. The RTL assertions, the latency bound among them, judge from
the first core reset on.

===================  ======================================================================
Run                  Content
===================  ======================================================================
``workload``         40 frames of 160 hits with ``hit_valid`` and ``trk_ready`` high,
                     ``hits_per_kcycle``, full-load activity
``quarter``          16 frames of 128 hits at one hit per four clocks on average
``idle``             3,000 cycles enabled with no hits and the bypass quiet
``random``           frames of 1 to 300 hits and of 255, 256, 257, 300 and 520 hits,
                     scattered, piled on one pixel and along tracks, with reserved bits
                     set, random gaps, random ``trk_ready``, bypass traffic and register
                     accesses in the background, with two seeds
``short``            12 frames each of 1, 10 and 64 hits with ``trk_ready`` high, then the
                     start-vector frames of the design review, frames won by iteration B,
                     frames in which a zero coupling sets the sign vectors, and a frame at
                     the clamps of the time walk and the conversion
``config``           writes of the table, drift velocity and geometry while streaming and
                     while idle, read-only and unmapped addresses, disabling in mid-frame,
                     output back-pressure, a second configuration while idle
``core_reset``       core reset after hit 60 of a frame with the rest held at the port, the
                     first-track flag and the bypass stream through it, then ``rst_n`` in
                     every cycle from a lone frame's last hit to its track
``reset_phases``     each reset alone and both together, at their minimum lengths, at
                     random phases, on the first hit of a frame, with the track port held,
                     and around a refused table write, from a random start state, with an
                     access in the first cycle after each reset, two seeds
``table_reset``      ``rst_n`` in each core cycle of a table write and ``apb_rst_n`` in each
                     core cycle of an ORIGIN write, old or new value accepted
``apb_reset_write``  ``apb_rst_n`` swept over eight phases of ``apb_clk`` against ``clk``
                     and six cycles of writes to ORIGIN, DRIFT and TABLE, old or new value
                     accepted
===================  ======================================================================

Besides the sign-off command, the project's own scripts run a scan shift simulation
through every chain, a four-state simulation in which no control output is unknown after
reset, and the measurements of the clock-gating fraction, utilization, clock slew and
the power ratios. A check in CI holds the placed design to the floorplan and scan targets.
