Figures behind the corrected interface and specification
=========================================================

Run 43 measured, at commit 0be0b7c, the figures that the interface and the
specification now give for the frame rate of short frames, the frames taken
while ``trk_ready`` is low, the spacing of first hits, ``STATUS.running``
while every buffer is held, and the solver's direction error near
``λ₂/λ₁ = 0.5``. Nothing in the design, the constraints or the layout changed;
the register file's comment at its arming logic changed in two lines, with the
same line count, and the edited RTL was simulated here. Neither script is part
of the test suite or of CI; both are kept beside this record so that the figures
can be made again.

What was run
------------

* ``runs/43_documents/run.sh`` (41 s): the simulator on the RTL of the design
  description and the kit's memory and cell models, with the bench
  ``runs/43_documents/frame_rate_tb.sv``. The bench resets the block, writes
  every TABLE entry and DRIFT, sets ``CTRL.enable`` and then sends frames at one
  hit a clock, alternating between two sizes, for 80,000 cycles. Rates are read
  over the last 20,000 cycles. It also holds ``trk_ready`` low
  (``+stall``), and sends four frames of 1 to 3 hits with idle cycles between
  the hits (``+gap``).
* ``python3 runs/43_documents/accuracy.py`` (166 s): the model's solver against
  a double-precision eigensolver on the model tests' four sweeps (the same
  generators and seeds as ``test_random_accuracy``), on 80,000 random scatter
  matrices with ``λ₂/λ₁`` from 0.40 to 0.50 and 450,000 from 0.49 to 0.50, and
  on the five-hit frame that showed the old accuracy figure to be wrong.

Read, not simulated: the register file's arming logic (``armed`` is set on the
first edge after a core reset because the request synchronizer is cleared by
the same reset, so a request still high is performed again), and the bridge's
refusal (an access opened while ``core_alive`` is still high raises its
request, which the core in reset does not answer, and is refused once
``core_alive`` falls).

Frame rate
----------

With ``trk_ready`` high, steady state, intervals between tracks (the last two
printed) and the mean over the last 20,000 cycles:

==============  ===============  ===========  ====================
Frame sizes     Last intervals   Mean         Hits per 1,000 cycles
==============  ===============  ===========  ====================
1               145, 145         145.00       6
2               145, 145         145.00       13
140             145, 145         145.00       966
141             145, 146         145.50       970
144             145, 149         147.01       980
145             150, 145         147.50       983
149             150, 149         149.50       999
150             150, 150         150.00       1000
160             160, 160         160.00       1000
100 and 200     205, 145         175.00       855
10 and 256      145, 261         203.55       657
144 and 160     165, 145         155.00       981
==============  ===============  ===========  ====================

Frames of 141 to 149 hits leave one per ``(N + 150)/2`` cycles on average, and
a frame that follows an eigensolver-limited frame leaves ``N + 5`` cycles
after it (205, 261, 165). The mean of the 10-and-256 stream is taken over an
odd number of intervals.

With ``trk_ready`` low from the start, frames of 1, 2, 10, 160 and 256 hits:
8 frames taken, 0 tracks transferred, ``hit_ready`` low, STATUS 0x00000001
(``running`` 1, ``idle`` 0, ``free`` 0) in each case.

First hits of frames of 1, 2 and 3 hits whose hits are 1, 2 or 3 cycles apart,
in cycles after the previous frame's first hit: 3 for one-hit frames at every
spacing; 3, 3 and 4 for two-hit frames; 3, 5 and 7 for three-hit frames. No
first hit is taken before the third rising edge, and a two-hit frame whose hits
are two or more cycles apart costs no idle cycle.

Direction error
---------------

::

    five-hit frame: lambda2/lambda1 0.4893, direction error 2.86e-04 rad
    model tests' sweeps: below 0.47: 4948 frames, worst direction error 1.21e-04 rad
    model tests' sweeps: 0.47 to 0.5: 139 frames, worst direction error 1.92e-04 rad
    random scatter matrices, 4 x 20000: below 0.47: 55936 frames, worst direction error 1.62e-04 rad
    random scatter matrices, 4 x 20000: 0.47 to 0.5: 24058 frames, worst direction error 3.14e-04 rad
    random scatter matrices from 0.49 to 0.50, 3 x 150000: 0.47 to 0.5: 449612 frames, worst direction error 3.79e-04 rad

The specification gives 1.9·10\ :sup:`-4` rad below 0.47, which every frame
here meets (1.6·10\ :sup:`-4` at most), and about 5·10\ :sup:`-4` rad just
below 0.5, where this run's searches reached 3.8·10\ :sup:`-4` and the
five-hit frame 2.9·10\ :sup:`-4`. A random search gives no bound, so the
specification keeps the rounded figure above every error found; the direction
error just below 0.5 is not proven to stay under it. The specification also
gives the model tests' own figures for the two ranges (1.2·10\ :sup:`-4` and
1.9·10\ :sup:`-4` rad).

Not done
--------

* No case of the core-reset guard or of an access opening just after ``rst_n``
  falls was simulated; both statements rest on reading the RTL above. The
  design's bench already runs core resets with APB traffic (``core_reset``
  runs).
* The clock-ratio and stopped-clock rules were not simulated here.
