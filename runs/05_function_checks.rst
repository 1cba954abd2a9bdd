Function checks of the sign-off command
=======================================

``signoff run signoff/redondela_tv.toml --only lock,design,bench,coverage,mutants``
first ran at commit 671abf6 with three lanes (3 min 51 s on 8 cores):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 230 s

The bench gave ``bench_hits_per_kcycle`` 1000. Coverage was 98.3% of lines
and 97.6% of branches. The uncovered branches are the negative saturation in
the eigensolver's lanes and block scaling, the ``scan_mode`` arm of the reset
synchronizers and paths that only the other lane count reaches.

At three lanes the mutants passed the bars with five survivors. At two lanes
(commit 3ce9902, the same check inside ``make ci`` on a clean clone, mutants
171 s) the survivor in ``keep_open`` was caught and four remain. They stand
as open items for better tests:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run catches it
   * - ``u_apb_bridge.busy`` stuck at 0 in the clock-gate enable
     - the gate opens on ``apb_sel``, which a master following the protocol holds through every access, so the bridge's state only moves later, never differently at the ports
   * - ``u_hit_ingress.frame_open`` never reset
     - a pulse recomputed every cycle; any reset of the minimum length clears it before it is used
   * - ``u_moment_unit.final_ok`` stuck at 1
     - the final read no longer waits for the eigensolver; the moments then wait in the moment unit instead, and only the RTL's latency assertion, which mutant runs leave out, sees the difference at the ports' timing
   * - ``u_eigen_solver.keep_open`` inverted
     - reachable only at two lanes; caught there
   * - ``u_moment_unit.mo_valid`` never reset
     - cleared by the pipeline's own reset within the minimum reset length

The three survivors without a port effect inside the specification (the two
lost resets act only within a reset shorter than the minimum, and the gate
enable only for a master that breaks the protocol) have no test that the
specification allows. The moment unit's ``final_ok`` changes only when the
last accumulation happens, which no port shows directly; a test of it needs
the cycle-exact acceptance pattern of short frames, which the specification
does not fix.
