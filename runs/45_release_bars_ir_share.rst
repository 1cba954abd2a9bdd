Release bars of all seven configurations at the 0.5% IR-drop share
==================================================================

The release bars (``make release``, which runs ``signoff run ... --release`` on
each configuration in turn, one whole sign-off at a time) ran on record 42's
layouts, with the specification's limits of commit 1a59caf, which hold the
static IR drop to 0.5% per rail. Run 41 had last run them, at the 3% limit.

What was run
------------

A new clone of commit 1a59caf, the record's commit, with its ``build`` link
pointing at record 42's kept build folder, ran ``make release`` from 15:29 to
17:02 UTC (93 minutes). Make's exit status was 2, from release 1.2's verdict
(below), as in run 41.

Make redid more than the bars, because two rules of that commit compared the
dates of the newly checked-out scripts with their outputs:

* For the standard, 150 MHz and low-power layouts, the routed layout's
  extraction ran again. Its SPEF carries the date on which it was written, so
  the ECO stage's input hash changed and the ECO ran again (about 15 s each).
  The low-power grade's capture plan was also made again.
* Every final GDS was merged again, and every hand-off view was written again.

No other layout stage ran: no synthesis, placement, routing, recovery, repair
round or spare, minimum-hits or flags ECO. Each bar's report lists the hash of
every DEF that it read, and every DEF hash equals the one in record 42's report
for the same configuration, so the layouts signed here are record 42's.

Only the GDS hashes differ, since the merge writes its date into the library
header. The layout figures of every report (slacks, cell area, wire lengths,
power, IR drop, routing) equal record 42's. Commit 4f47355 makes the
extraction and the capture plan depend on content hashes, like the other
layout stages.

Verdicts
--------

::

  SIGNOFF PASS redondela_tv: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL redondela_tv_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_150: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_lp: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_minhits: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_spare: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_flags: 31 passed; not applicable: rebuilt, levels, faults

Figures of each report (``report.json`` of each release folder). Setup is at
the slow corner in ``func``; hold is the worst of every mode and corner; IR
drop is the worse rail:

==============  ========  =======  ========  =======  ========  ========  ========  =======  ======
Configuration   setup ns  hold ns  cell µm²  lines    branches  mutants   control   IR drop  goals
==============  ========  =======  ========  =======  ========  ========  ========  =======  ======
1.1 (standard)  +0.423    +0.115   666,607   99.344%  98.434%   28 of 30  18 of 20  0.0556%  2 of 2
1.2 (eco)       +0.224    +0.117   657,261   99.344%  98.434%   28 of 30  18 of 20  0.0547%  4 of 6
1.3 (150)       +0.080    +0.118   668,469   99.344%  98.434%   28 of 30  18 of 20  0.0411%  2 of 2
1.4 (lp)        +0.282    +0.101   666,015   99.344%  98.434%   28 of 30  18 of 20  0.0496%  6 of 6
1.5 (minhits)   +0.348    +0.115   669,334   98.800%  98.259%   26 of 30  18 of 20  0.0557%  5 of 5
1.6 (spare)     +0.333    +0.118   688,158   98.800%  98.259%   26 of 30  18 of 20  0.0558%  5 of 5
1.7 (flags)     +0.222    +0.118   688,158   99.360%  98.656%   28 of 30  18 of 20  0.0558%  5 of 5
==============  ========  =======  ========  =======  ========  ========  ========  =======  ======

Every figure of the table except the IR column equals run 41's. The IR figures
equal record 42's and pass the 0.5% bar on every configuration; 1.7's rails
read "drop/VSS pass 0.055833 % (at most 0.5), 0.67 mV" and "drop/VDD pass
0.045333 % (at most 0.5), 0.544 mV".

Release 1.2's two failed goals are those that ``signoff/pending`` lists, cell
area and cell power. Mutants count the design's own bench alone at the bars.
In every configuration the survivors include ``u_apb_bridge.busy`` stuck at 0
in the bridge's gate enable and ``u_hit_ingress.frame_open`` never reset, and,
in control logic, ``eig_remaining`` stuck at 1 and ``u_moment_unit.mo_valid``
never reset. Releases 1.5 and 1.6, whose draw comes from 1.5's patched RTL,
also keep two case matches of the eigensolver's tail (``5'd28`` and
``5'd31``) alive. At the bars the sign-off command leaves out the kit's extra DRC
rules for a layout of over 10,000 cells, on every configuration ("the kit's
extra rules were not run: this is a release of over 10,000 cells"). Record
42's sign-offs ran them and passed.

The rule change over a kept build folder
----------------------------------------

After the bars, two new clones of commit f25fd34, which holds 4f47355's rule,
ran ``make eco`` one after the other, each over the same kept build folder:

* In the first clone, make ran the routed layout's extraction and the ECO
  stage once (47 s). The new hash file did not exist yet, so the rule saw its
  inputs as changed. The ECO wrote a DEF whose hash,
  ``e97f498f...c3fbd7``, equals record 42's ``final.def``.
* In the second clone, make ran no stage (6 s).

Not done
--------

* The bars ran on a kept build folder, not on layouts rebuilt from a clean
  checkout. Record 42 is the clean rebuild of these layouts.
