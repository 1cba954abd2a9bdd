include = "signoff/redondela_tv.limits.toml"
design = "design.json"

[files]
synth = "build/redondela_tv/synth/synth.v"
def = "build/redondela_tv/final/final.def"
gds = "build/redondela_tv/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
