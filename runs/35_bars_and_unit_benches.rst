Release bars of 1.3 and 1.4, unit benches of release 1.5
========================================================

Release bars
------------

In the clone of run 32 (commit 765f47d), whose build folder still held
record 32's layouts, ``make IMPL=150 release`` (10:20 to 10:30 UTC on the
day after run 33) and then ``make IMPL=lp release`` (10:30 to 10:40) ran the
release bars of the 150 MHz grade and of the low-power implementation. Make
rebuilt nothing; each log begins with the sign-off command. Both ended::

  SIGNOFF PASS redondela_tv_150: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS redondela_tv_lp: 31 passed; not applicable: rebuilt, levels, faults

==========================  ===========================  ===========================
Release bar                 1.3 (``redondela_tv_150``)   1.4 (``redondela_tv_lp``)
==========================  ===========================  ===========================
setup slack, slow           +0.080 ns                    +0.282 ns
hold slack                  +0.118 ns                    +0.101 ns
line coverage               99.344% (1,060 of 1,067)     99.344% (1,060 of 1,067)
branch coverage             98.434% (503 of 511)         98.434% (503 of 511)
mutants, all                28 of 30 (bar 85%)           28 of 30 (bar 85%)
mutants, control logic      18 of 20 (bar 70%)           18 of 20 (bar 70%)
goals                       2 of 2                       6 of 6
==========================  ===========================  ===========================

The survivors are those of the earlier releases (``u_apb_bridge.busy`` stuck
at 0 in the bridge's gate enable, ``u_hit_ingress.frame_open`` never reset).
The extra rules of the kit's DRC and the density check were not run at the
release, for a layout of over 10,000 cells; record 32 ran the extra rules and
passed. (Correction, run 38: the density check is not known to have run in
record 32; runs 37 and 38 note "density was not checked" on the same kind of
layout, without metal fill.)
With these, every configuration has had its release bars on record 32's
layouts: 1.1, 1.3, 1.4 and 1.5 SIGNOFF PASS, 1.2 SIGNOFF FAIL on its listed
goals (run 33).

Unit benches of release 1.5
---------------------------

The unit benches of the register file and the egress now come in patched
form for the minimum frame size (``eco/minhits/units.patch``, written from the
interface description). ``make IMPL=minhits check-minhits-units
check-minhits-units-fails`` at commit a630dc8, in the working folder, took
9.4 s. Each bench ran with seeds 1 to 3 in the four-state simulator and in a
two-state build, twelve runs, all ending in their pass line::

  pass  .../apb_reg_file/sim_seed1.log  2045 accesses checked, 16 of them MINHITS against fixed values, 0 errors
  pass  .../egress/sim_seed1.log  20021 words sent, 5363 suppressed, 14650 transfers, 14650 checks, 5 first flags, 112 directed checks, 0 errors

The failing cases run the patched benches on copies of the patched units with
one fault each, since the released units lack the new ports. Each failed with
the expected line::

  egress, comparison removed:  cycle 12702: a suppressed frame of 0 hits left as a track, min_hits 1
  egress, >= made >:           cycle 133: a frame of 0 hits left no track, min_hits 0
  register file, MINHITS write not guarded:  write 024 = 00000002: slverr 0 rdata 00000000, expected slverr 1

The released unit benches, unpatched, pass on the released RTL in both
simulators. Limits of the patched benches: the egress sees only the 9-bit
``hits`` field, so saturation at 511 is tested at the top level alone; the
bench's occupancy rules for ``trk_valid`` and ``eg_ready`` follow the
egress's two places (port and skid entry); the suppressed-take strobe is
checked against the RTL's own description, which the interface does not
state; busy is the bench's idle input, and a write cut off by a reset is not
tried for MINHITS; only seeds 1 to 3 run.
