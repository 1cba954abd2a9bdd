Where the power of release 1.1 goes
===================================

``make report-power-classes`` was run on the check folder of run 18, that is on
the release-1.1 layout, its extraction and the activity that the power check
simulated on its netlist (commit 12c4c2e's script, the same bench runs,
windows and slow corner as the power check). The classes add up to the power
check's figures, 31.722, 11.041 and 0.609 mW, to the microwatt at every load
and corner.

Standard-cell power at the slow corner, in mW:

=================================  =====  =======  =======  =====  =====
Class                              Cells  Full     Quarter  Idle   Share
=================================  =====  =======  =======  =====  =====
clock buffers                      701    5.792    2.319    0.442  18.3%
clock gates                        56     0.069    0.042    0.016  0.2%
register clock pins                       12.370   4.314    0.115  39.0%
registers, other pins              4,282  4.650    1.430    0.014  14.7%
combinational logic                33,557 6.519    1.985    0.018  20.5%
repair buffers                     4,589  2.166    0.900    0.003  6.8%
port buffers and scan-out gates    475    0.035    0.010    0.000  0.1%
hold buffers                       823    0.121    0.040    0.001  0.4%
reset and scan-enable trees        771    0.001    0.001    0.001  0.0%
ties                               1,383  0.000    0.000    0.000  0.0%
all                                46,637 31.722   11.041   0.609  100%
=================================  =====  =======  =======  =====  =====

Leakage is 0.037 mW in all. The register clock pins are the registers' internal
power in a second analysis in which every other register pin keeps its duty and
does not toggle. At the typical and fast corners they are 40% of full load as
well. By unit, as the power check gives it, the eigensolver takes 12.74 mW,
the moment unit 7.37 mW and the frame store 4.58 mW at full load.

Cells by drive strength:

===================  ======  ===  ===  ===  ===  ============
Class                _1      _2   _4   _8   _16  Area, µm²
===================  ======  ===  ===  ===  ===  ============
clock buffers        10      471  48   144  28   9,709
combinational        32,562  949  42   4         319,933
repair buffers       3,878   509  141  49   12   32,893
hold buffers         806     15   2              6,982
registers            4,011   271                 272,416
trees                34      586  112  28   11   8,370
port buffers         465     9         1         4,540
ties                 1,383 (no size)             10,037
===================  ======  ===  ===  ===  ===  ============

Of the cells that the recovery may change, 1,733 are above the smallest size of
their function. The worst setup slack at the slow corner is 0.42 ns, so every
one of them has at least 0.3 ns through it, and guards of 0.1, 0.2 and 0.3 ns
all free the same 6,425 µm². Those cells draw 1.183 mW at full load, which is
what they draw now, not what downsizing would save.

============================  ======  ===========  ==========
Slack through the cell        Cells   Area saved   Full load
============================  ======  ===========  ==========
0.3 to 0.5 ns                 7       32.6 µm²     0.006 mW
0.5 to 1 ns                   237     841.9 µm²    0.153 mW
1 to 2 ns                     1,260   4,067.9 µm²  0.710 mW
over 2 ns                     214     1,378.9 µm²  0.314 mW
untimed                       15      103.4 µm²    0.000 mW
============================  ======  ===========  ==========

What can be recovered
---------------------

The clock network (buffers, gates and register clock pins) takes 18.23 mW, 57%
of full load, and the registers' other pins 4.65 mW more. The recovery may
touch neither: the clock tree is frozen, and so are the registers, whose clock
pins are its sinks. The logic, repair, hold and port buffers that it may change
draw 8.84 mW, 28% of full load. The 5% target asks for 1.59 mW, 18% of what
those classes draw. Downsizing cannot give it, since the cells that could be
smaller draw 1.18 mW before any change. Removing repair buffers saves their
own power and their input pins' switching, at most 2.17 mW if every one went,
while the fanout limit of 8 holds most of them. The breakdown therefore
predicts a saving of a few tenths of a milliwatt, about 1% of full load, and
no way to 5% without the clock tree or the registers.

The area target asks for 13,300 µm². Downsizing frees at most 6,425 µm²,
and the repair and hold buffers hold 39,875 µm². Removing about a fifth of the
repair buffers' area on top of all the downsizing would reach it, if no hold or
slew buffer came back.

Plan: remove the repair buffers that slack and the fanout limit allow, remove
the hold buffers that the routed wires no longer need, downsize to the setup
guard, and repair what that breaks. Run 21 records the attempts.
