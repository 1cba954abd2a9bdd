Release bars: SIGNOFF PASS
==========================

``make release`` ran ``signoff run --release`` on the layout of run 15
(commit 162bd73, the same clone and build folder) in 11 min 30 s on 8 cores.
A release runs every check, and nothing may stand open; there is no pending
file. It compared the recorded figures of run 15 as well.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  slack        42 of 42 items passed, 157 s
    PASS  gatesim      24 of 24 items passed, 286 s
    PASS  power        4 of 4 items passed, 312 s
    PASS  ir           2 of 2 items passed, 417 s
    PASS  lvs          11 of 11 items passed, 507 s
    PASS  drc          3 of 3 items passed, 507 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 570 s
            note: survivor 8 (all): rtl/apb_bridge.sv:70: u_apb_bridge.busy stuck at 0 in 'apb_sel | busy', in the logic of u_apb_bridge.gate_enable
            note: survivor 13 (all): rtl/hit_ingress.sv:58: u_hit_ingress.frame_open is never reset
            note: survivor 100 (control): rtl/moment_unit.sv:106: 'eig_remaining <= 8'(MOMENT_DEPTH + 1)' stuck at 1, in the logic of u_moment_unit.final_ok
            note: survivor 108 (control): rtl/moment_unit.sv:239: u_moment_unit.mo_valid is never reset
    PASS  rtl          7 of 7 items passed, 675 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS redondela_tv: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 16 checks passed as in run 15. The release bars count no extra
bench, so the final-read comparison of the moment unit (survivor 100), which
``final_read_tb`` catches in run 15, shows as a survivor here; the mutant bars
pass with it. The release's DRC leaves out the kit's extra rules and the
density check above 10,000 cells. Run 15 ran the extra rules on the same
layout and found nothing; density was not checked by either run.
