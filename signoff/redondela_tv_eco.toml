include = ["signoff/redondela_tv.limits.toml", "signoff/shared_settings.toml"]
design = "design.json"

[vars]
layout = "build/redondela_tv/power_eco/final/final"
netlist = "build/redondela_tv/synth/synth.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# the standard grade's modes, whose constraints take the core period of
# 7.27 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "build/redondela_tv/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the power and area recovery of release 1.2 resizes the data and control logic and removes or adds buffers in it on the routed release-1.1 layout; the ports, pins and their order, the outline, the clock tree and the logic's function and register names stay as released, so that the chip keeps the 1.1 abstract and the scan and equivalence results carry over"

# Targets of the recovery that sign-off measures. Sign-off reads power at the
# typical corner on its own run of the workload, and release 1.1 had 30.84 mW
# of standard cells there (36.91 mW less 6.07 mW of memories); the targets at
# the slow corner, full load, quarter load and idle, are the project's own
# power check.
[[goal]]
figure = "cell_area_um2"
max = 653300

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 29.30
