# Release 1.6: a pool of spare cells on the routed release-1.5 layout, the
# standard grade's mainline for metal-only changes. Its RTL, design
# description and netlist are release 1.5's, and no stage of the flow runs for
# it.
IMPL_NAME = redondela_tv_spare
BUILD = build/$(IMPL_NAME)
MINHITS_BUILD = build/redondela_tv_minhits
export DESIGN_JSON = design_minhits.json
SIGNOFF_CONFIG = signoff/$(IMPL_NAME).toml
export VERILOG_FILES = $(addprefix $(MINHITS_BUILD)/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SYNTH_COPY = $(MINHITS_BUILD)/synth/synth.v
RELEASE_FINAL = $(BUILD)/eco_final
FINAL_TARGETS = $(SYNTH)/synth.v $(RELEASE_FINAL)/final.def $(RELEASE_FINAL)/final.gds

# A group's flip-flops join a reset or scan-enable leaf of the tree that has
# room within the first reach, in um, or a leaf buffer added for spares within
# the second, and a new leaf buffer otherwise.
export SPARE_LEAF_REACH = 60
export SPARE_BUFFER_REACH = 200
export SPARE_TREE_BUFFER = sg13g2_buf_2
# the repair rounds' setup margin, as release 1.5's
export MINHITS_SETUP_MARGIN = 0.15
