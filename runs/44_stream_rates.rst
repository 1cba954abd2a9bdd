Stream rates of frames over 256 hits, and the first tracks of a stream
======================================================================

Run 44 measured, at commit 1f26a0f, how fast tracks leave in streams that hold
frames of more than 256 hits, and how far apart the first tracks of a stream
leave, to check the interface and specification sentences that give the
stream rates. Nothing in the design, the constraints or the layout changed.
The script is not part of the test suite or of CI; it is kept here so that the
figures can be made again.

What was run
------------

``runs/44_documents/run.sh`` (27 s): the simulator on the RTL of the design
description and the kit's memory and cell models, with run 43's frame-rate
bench derived by ``sed`` into ``build/run44`` with one change, a ``+show``
plusarg that prints every track interval from the first (run 43 prints them
from cycle 79,000 only). The script checks that the derived bench differs from
run 43's in exactly three lines. The bench resets the block, writes every
TABLE entry and DRIFT, sets ``CTRL.enable`` and sends frames at one hit a
clock, alternating between two sizes, for 80,000 cycles with ``trk_ready``
high. ``runs/44_documents/intervals.py`` summarizes each log: the intervals of
tracks 2 to 4, every interval after cycle 60,000 by the size of the later
frame, whether each lies within ``max(P, 145)`` to ``max(N + 5, 145)``
cycles, ``N`` being the frame's hits and ``P = min(N, 256)`` its points, and
how many intervals from the third track on lie outside those bounds. It
exits 1 on a log without a full track list and summary, or on an interval
outside the bounds.

Its two failing cases were run by hand on edited copies of the 10-and-300
log: the log cut at 20,000 bytes exits 1 ("no complete track list or
summary"), and one 261-cycle interval after cycle 60,000 changed to 250 prints
"OUTSIDE" and "1 of 390 intervals outside" and exits 1.

Results
-------

::

    257 and 257 hits: tracks 2 to 4 at 257, 257, 257; steady: 257-hit frames 257 after the one before (bounds 256 to 262: within); from track 3, 0 of 307 intervals outside; 1000 hits per 1,000 cycles, mean 257.00
    300 and 300 hits: tracks 2 to 4 at 300, 300, 300; steady: 300-hit frames 300 after the one before (bounds 256 to 305: within); from track 3, 0 of 263 intervals outside; 1000 hits per 1,000 cycles, mean 300.00
    511 and 511 hits: tracks 2 to 4 at 511, 511, 511; steady: 511-hit frames 511 after the one before (bounds 256 to 516: within); from track 3, 0 of 153 intervals outside; 1000 hits per 1,000 cycles, mean 511.00
    10 and 300 hits: tracks 2 to 4 at 546, 145, 261; steady: 10-hit frames 145 after the one before (bounds 145 to 145: within); 300-hit frames 261 after the one before (bounds 256 to 305: within); from track 3, 0 of 390 intervals outside; 765 hits per 1,000 cycles, mean 203.55
    200 and 300 hits: tracks 2 to 4 at 356, 200, 300; steady: 200-hit frames 200 after the one before (bounds 200 to 205: within); 300-hit frames 300 after the one before (bounds 256 to 305: within); from track 3, 0 of 316 intervals outside; 1000 hits per 1,000 cycles, mean 250.00
    256 and 300 hits: tracks 2 to 4 at 300, 256, 300; steady: 256-hit frames 256 after the one before (bounds 256 to 261: within); 300-hit frames 300 after the one before (bounds 256 to 305: within); from track 3, 0 of 284 intervals outside; 1000 hits per 1,000 cycles, mean 278.29
    1 and 511 hits: tracks 2 to 4 at 768, 145, 369; steady: 1-hit frames 145 after the one before (bounds 145 to 145: within); 511-hit frames 369 after the one before (bounds 256 to 516: within); from track 3, 0 of 307 intervals outside; 996 hits per 1,000 cycles, mean 255.65
    10 and 256 hits: tracks 2 to 4 at 502, 145, 261; steady: 10-hit frames 145 after the one before (bounds 145 to 145: within); 256-hit frames 261 after the one before (bounds 256 to 261: within); from track 3, 0 of 390 intervals outside; 657 hits per 1,000 cycles, mean 203.55

What it shows
-------------

* A stream of frames of ``N`` hits leaves one track per ``N`` cycles for
  ``N`` = 257, 300 and 511, not one per 256: every hit takes a cycle at the
  port. The stream rates are therefore stated in hits.
* Stated in hits alone, the lower bound ``max(N, 145)`` would be false in a
  mixed stream: the 300-hit frames of the 10-and-300 stream leave 261 cycles
  after the 10-hit frame before them, since the eigensolver then limits the
  stream and the pass reads 256 points. The lower bound is therefore stated in
  points, ``max(P, 145)``, and the upper bound in hits. Every steady-state
  interval of the eight streams lies within the bounds.
* In four of the mixed streams the second track lies outside the bounds: it
  follows the first by 502, 546, 356 and 768 cycles in the 10 and 256, 10 and
  300, 200 and 300, and 1 and 511 streams, as the lone-frame latency of
  ``P + 212`` cycles after the last hit gives. The bounds are therefore stated
  for the steady state. From the third track on, every interval of the eight
  streams lies within them.

Not done
--------

* The bounds are measured on these eight two-size streams and run 43's
  twelve, and argued from the moment pass rule; they are not proven for every
  mix of frame sizes, and how many tracks a stream takes to reach the steady
  state was not derived.
* The three-lane eigensolver was not run.
