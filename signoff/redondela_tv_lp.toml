include = ["signoff/redondela_tv_lp.limits.toml", "signoff/shared_settings.toml"]
design = "design.json"

[vars]
layout = "build/redondela_tv_lp/final/final"
netlist = "build/redondela_tv_lp/synth/synth.v"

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
keep = ["ports", "pins", "pin_order", "outline"]
reason = "redondela_tv_lp is a low-power implementation of the standard grade from the frozen RTL, with the unit clock gates on the ungated trunk, and a drop-in for the 1.1 layout: its ports, pin shapes, pin order and outline stay those of the release-1.1 layout, so that the chip can take either layout in the same place, while its cells, clock tree, wiring and the antenna figures of its pins are its own"
