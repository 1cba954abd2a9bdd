include = ["signoff/redondela_tv.limits.toml", "signoff/shared_settings.toml"]
design = "design.json"

[vars]
layout = "build/redondela_tv/final/final"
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
