Power at the slow corner
========================

The specification states the idle and quarter-load limits at the slow corner
(1.08 V, 125 C), and run 9 measured at the typical corner only. The power
check now simulates the bench's ``workload``, ``quarter`` and ``idle`` runs
once on the layout's netlist and computes standard-cell power at the slow,
typical and fast corners, each in a session with its own Liberty and its own
extraction of the layout. The slow corner is judged. This run is ``make
check-power`` (4 min 12 s) on the run-10 layout of commit d180b2d.

::

    corner   load       dynamic   leakage     cells      SRAM   share
    slow     full        31.153    0.0366    31.190     9.970  100.0%
    slow     quarter     10.801    0.0368    10.838     0.644   34.7%
    slow     idle         0.501    0.0370     0.538     0.006    1.7%
    typical  full        38.093    0.0084    38.101    11.975  100.0%
    typical  quarter     13.205    0.0084    13.214     0.717   34.7%
    typical  idle         0.610    0.0084     0.618     0.001    1.6%
    fast     full        46.466    0.0190    46.485    15.552  100.0%
    fast     quarter     16.081    0.0190    16.100     1.058   34.6%
    fast     idle         0.728    0.0189     0.747     0.002    1.6%
    PASS power ratio of full load at the slow corner: idle 1.7% (at most 15.0%), quarter load 34.7% (at most 40.0%)

Powers are in mW. The slow corner gives the lowest power, since its supply is
10% below the typical one and dynamic power dominates. Leakage grows with
temperature as expected, from 8 uW at typical to 37 uW at slow, but stays
near 0.1% of full load, so the idle share moves from 1.6% to 1.7% only. The
typical figures equal run 9's, which shows that the new extraction keeps the
nominal parasitics.

At idle, 0.371 mW of the 0.538 mW is the clock trunk from the clock ports to
the units' clock gates, which runs whenever the clock does. Every unit behind
its gate draws under 0.03 mW. With every unit's clock gate held open, the
check fails as it should (idle 69.5%, quarter load 73.0%), and the per-unit
breakdown names the eigensolver (9.38 mW at idle) and the moment unit
(3.95 mW) as the causes.

Extraction
----------

The own extraction now extracts once with the kit's rules and the technology
LEF's via resistances, and writes the slow and fast corners with the
capacitance scaled by 1.12 and 0.88 and the resistance nominal. Before, it
scaled the resistance too, by 1.11 and 0.89. Its three files equal sign-off's
line for line but for the date, so the views and the own checks no longer need
the sign-off command's extraction.

Not counted: glitches (the netlist is simulated without delays), and the
SRAMs, whose figures come from the kit's Liberty and are estimates. The units
of the breakdown are inferred for the cells that synthesis named by number,
from the nearest named register that they feed.
