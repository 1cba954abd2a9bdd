# Release 1.7: sticky status flags made in the metal layers alone on the
# routed release-1.6 layout, the standard grade's mainline. The RTL, model and
# testbench are release 1.5's patched sources with the patches of eco/flags
# on top, and the patched RTL is synthesized again by the released script for
# equivalence; no stage of the flow runs for it.
IMPL_NAME = redondela_tv_flags
BUILD = build/$(IMPL_NAME)
MINHITS_BUILD = build/redondela_tv_minhits
SPARE_BUILD = build/redondela_tv_spare
export DESIGN_JSON = design_flags.json
SIGNOFF_CONFIG = signoff/$(IMPL_NAME).toml
FLAGS_SOURCE = $(BUILD)/src
export VERILOG_FILES = $(addprefix $(FLAGS_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RELEASE_FINAL = $(BUILD)/eco_final
FINAL_TARGETS = $(SYNTH)/synth.v $(RELEASE_FINAL)/final.def $(RELEASE_FINAL)/final.gds
