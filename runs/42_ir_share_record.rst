Record of all seven configurations with the static IR drop held to 0.5% per rail
=================================================================================

The specification's limits of all three grades now hold the static IR drop to
0.5% per rail, the block's share of the 3% limit, in place of 3%. Commit
1a59caf copies the three limits files unchanged; nothing else changed in it.
It was cloned beside the specification's lock folder, with ``build/`` a link
to an empty folder on a newly replaced machine, and one ``make
signoff-record`` ran from 09:25:45 UTC to 14:28:10 UTC, 302 minutes (exit 0).
It built every layout from the RTL: the standard grade (release 1.1) and its
power and area recovery (1.2), the 150 MHz grade (1.3), the low-power
implementation (1.4), the minimum frame size (1.5), the spare cells (1.6) and
the sticky status flags (1.7), each with its hand-off views. It signed off each
configuration with ``--record``, one whole sign-off at a time, each followed by
its own checks and reports. Nothing was run again by hand. This is the first
record of all seven configurations at one commit.

A CI trial (``.ci/run`` on a clean clone of 672f645 with an empty ``HOME``, at
``nice 10``) ran beside the record from 09:36 to 09:56 UTC and passed in 1,203
s. Thread counts are pinned, so it changed the record's times, not its
results.

Results
-------

=========================  ===  ====================================  ==================  ==============================
Configuration              Rel  Verdict                               Setup, hold (ns)    Static IR drop, worst rail
=========================  ===  ====================================  ==================  ==============================
``redondela_tv``           1.1  SIGNOFF PASS, 29 passed               +0.423, +0.115      0.0556% (0.667 mV), VSS
``redondela_tv_eco``       1.2  SIGNOFF OPEN, 29 passed, open: goals  +0.224, +0.117      0.0547% (0.656 mV), VSS
``redondela_tv_150``       1.3  SIGNOFF PASS, 30 passed               +0.080, +0.118      0.0411% (0.493 mV), VDD
``redondela_tv_lp``        1.4  SIGNOFF PASS, 30 passed               +0.282, +0.101      0.0496% (0.595 mV), VDD
``redondela_tv_minhits``   1.5  SIGNOFF PASS, 30 passed               +0.348, +0.115      0.0557% (0.668 mV), VSS
``redondela_tv_spare``     1.6  SIGNOFF PASS, 30 passed               +0.333, +0.118      0.0558% (0.670 mV), VSS
``redondela_tv_flags``     1.7  SIGNOFF PASS, 30 passed               +0.222, +0.118      0.0558% (0.670 mV), VSS
=========================  ===  ====================================  ==================  ==============================

Every configuration passes the static IR-drop check at 0.5% per rail, with
about nine times the figure in hand, and none is listed in ``signoff/pending``
for it. The drop is computed by the sign-off command's ``ir`` check, static,
with ideal supplies on the 81 VDD and 84 VSS TopMetal1 pin shapes. Release
1.2 stays open only on its two goals, as in every earlier record. The
sign-off reports were written at 09:52 (1.1), 10:13 (1.2), 11:03 (1.3), 11:49
(1.4), 12:33 (1.5), 13:20 (1.6) and 14:04 (1.7); the ``ir`` check took 295 to
441 s and ``drc`` 1,132 to 1,271 s of each.

Every figure that the record writes to ``runs/signoff.csv`` came out as the
earlier records wrote it, so the file is unchanged (records 37 and 40 for
1.1 to 1.7): setup and hold slacks, cells, areas, wire lengths and the rest.
The earlier layouts' DEFs were on the replaced machine and could not be
compared byte for byte. The own checks gave the figures that the README and
the release notes give, among them 1.3's full-load power of 34.494 mW and
idle power of 0.666 mW, 1.7's full-load power of 31.825 mW, idle power of
0.621 mW, clock gating of 99.32% and utilization of 56.95%, and 1.4's two
open targets in ``signoff/pending``: idle power 0.465 mW against 0.30, and
frame buffer 2's clock pin 0.202 ns from its registers against 0.15.

Release 1.7's sign-off, in short::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       12 of 12 items passed, 161 s
  PASS  slack        42 of 42 items passed, 184 s
  PASS  ir           2 of 2 items passed, 391 s
  PASS  lvs          11 of 11 items passed, 436 s
  PASS  drc          3 of 3 items passed, 1132 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS redondela_tv_flags: 30 passed; not applicable: rebuilt, levels, faults, record

and its ``ir`` items::

  drop/VDD  0.045333 % (at most 0.5), 0.544 mV at clkbuf_0__00331_ (273.36, 513.572)
  drop/VSS  0.055833 % (at most 0.5), 0.67 mV at load_slew12899 (561.565, 472.712)

The comment change of the register file
---------------------------------------

Commit 0be0b7c, after this record, changed two comment lines of
``rtl/reg_file.sv`` with the same line count. Synthesis of the standard
grade, of release 1.5's patched RTL and of release 1.7's patched RTL at that
commit (``make synth``, ``make IMPL=minhits synth``, ``make IMPL=flags
synth``) gave netlists byte for byte those of this record, and both RTL
patches apply to the new file without offset.

Not run
-------

* The release bars (``make release``). They were last run in run 41, at the
  3% bar; the ``ir`` check is the one check that the new limits change.
* A second record to show that the layouts repeat on this machine.
