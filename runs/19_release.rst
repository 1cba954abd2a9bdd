Release bars of release 1.1: SIGNOFF PASS
=========================================

``make release`` ran ``signoff run --release`` on the layout of run 18
(commit d935fcb, the same clone and build folder) in 11 minutes on 8 cores.
A release runs every check, and nothing may stand open; there is no pending
file. It compared the figures that run 18 recorded, and all 22 matched.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 18 s
            note: unread inputs that are listed: 22
    PASS  bench        16 of 16 items passed, 32 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  crossings    11 of 11 items passed, 65 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 78 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     3 of 3 items passed, 82 s
            note: 22 points in constant functions, or in code that constants switch off, are not counted
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  electrical   19 of 19 items passed, 118 s
            note: 320 listed macro pins are held to the SDC's limits in place of their own
    PASS  corners      12 of 12 items passed, 118 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        42 of 42 items passed, 119 s
    PASS  macros       11 of 11 items passed, 136 s
    PASS  constrained  19 of 19 items passed, 207 s
    PASS  clocks       16 of 16 items passed, 209 s
    PASS  exceptions   3 of 3 items passed, 210 s
    PASS  gatesim      24 of 24 items passed, 214 s
    PASS  sdc          21 of 21 items passed, 216 s
    PASS  power        4 of 4 items passed, 264 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 371 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 394 s
            note: static, with ideal supplies: VDD over its 81 pin shapes on TopMetal1; VSS over its 84 pin shapes on TopMetal1
    PASS  lvs          11 of 11 items passed, 434 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 480 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 494 s
            note: survivor 8 (all): rtl/apb_bridge.sv:70: u_apb_bridge.busy stuck at 0 in 'apb_sel | busy', in the logic of u_apb_bridge.gate_enable
            note: survivor 13 (all): rtl/hit_ingress.sv:58: u_hit_ingress.frame_open is never reset
            note: control: set aside by rule, without proof, and redrawn: 93. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 100 (control): rtl/moment_unit.sv:106: 'eig_remaining <= 8'(MOMENT_DEPTH + 1)' stuck at 1, in the logic of u_moment_unit.final_ok
            note: survivor 108 (control): rtl/moment_unit.sv:239: u_moment_unit.mo_valid is never reset
    PASS  rtl          7 of 7 items passed, 652 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 284 of 14523 compare points rest on 20000 random cycles (u_eigen_solver.best[0], u_eigen_solver.best[10], u_eigen_solver.best[11] and 281 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS redondela_tv: 30 passed; not applicable: frozen, rebuilt, levels, faults

Above 10,000 cells the release bars leave out the kit's extra DRC rules,
which run 18 ran clean on the same layout. The release bars count no extra
bench, so the moment unit's final-read mutant, which ``final_read_tb`` catches
in run 18, shows as survivor 100 here; both bars pass with it.
