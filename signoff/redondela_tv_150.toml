include = ["signoff/redondela_tv_150.limits.toml", "signoff/shared_settings.toml"]
design = "design_150.json"

[vars]
layout = "build/redondela_tv_150/final/final"
netlist = "build/redondela_tv_150/synth/synth.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# the grade's modes: the standard grade's constraints with the core period of
# 6.667 ns, from which the crossing, reset-wire and scan-port bounds follow
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "6.667" }

[frozen]
start = "build/redondela_tv/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 150 MHz grade is a new implementation of the frozen RTL at the faster clock and a drop-in for the standard grade: its ports, pin shapes, pin order and outline stay those of the release-1.1 layout, so that the chip can take either grade in the same place, while its cells, clock tree, wiring and the antenna figures of its pins are its own"
