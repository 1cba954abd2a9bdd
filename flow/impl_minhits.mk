# Release 1.5: the minimum frame size (MINHITS) as a functional ECO on the
# routed release-1.1 layout. The RTL, model and testbench are the released
# ones with the patches of eco/minhits applied to copies in the build folder,
# and the layout is the 1.1 one with the ECO's cells added; no stage of the
# flow runs for it.
IMPL_NAME = redondela_tv_minhits
BUILD = build/$(IMPL_NAME)
export DESIGN_JSON = design_minhits.json
SIGNOFF_CONFIG = signoff/$(IMPL_NAME).toml
MINHITS_SOURCE = $(BUILD)/src
export VERILOG_FILES = $(addprefix $(MINHITS_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RELEASE_FINAL = $(BUILD)/eco_final
FINAL_TARGETS = $(SYNTH)/synth.v $(RELEASE_FINAL)/final.def $(RELEASE_FINAL)/final.gds

# The crossing from the register file to the egress is buffered every
# 350 um, and the ECO repairs setup to 0.15 ns, since the configuration's goal
# asks 0.10 at sign-off, which reads setup up to 20 ps worse than the router.
export MINHITS_MAX_WIRE = 350
export MINHITS_SETUP_MARGIN = 0.15
# leaves of the register file's gated tree farther than this from the DRIFT
# register, in um, take none of the new flip-flops
export MINHITS_LEAF_REACH = 100
