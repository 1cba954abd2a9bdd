# Release 1.5, the minimum frame size as a functional ECO on the routed
# release-1.1 layout (IMPL=minhits).
ifeq ($(IMPL),minhits)

# the released sources with the ECO's patches, in the build folder
MINHITS_PATCHES = eco/minhits/rtl.patch eco/minhits/model.patch eco/minhits/cases.patch eco/minhits/bench.patch
MINHITS_APPLIED = $(MINHITS_SOURCE)/applied
MINHITS_COPIED = rtl tb model tests scripts tools design.json

$(MINHITS_APPLIED): $(MINHITS_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/cases/*)
	rm -rf $(MINHITS_SOURCE) && mkdir -p $(MINHITS_SOURCE)
	cp -r $(MINHITS_COPIED) $(MINHITS_SOURCE)/
	for patch in $(MINHITS_PATCHES); do patch -s -p1 -d $(MINHITS_SOURCE) < $$patch || exit 1; done
	cd $(MINHITS_SOURCE) && python3 tests/gen_cases.py --minhits tests/cases_minhits
	touch $@

.PHONY: minhits-sources
minhits-sources: $(MINHITS_APPLIED)
$(HASHES)/synth.sha: $(MINHITS_APPLIED)

# The start is the standard grade's 1.1 layout, which its own make builds or
# finds up to date, and its extraction.
MINHITS_START = build/$(DESIGN_NAME)/final
MINHITS_START_CHAINS = build/$(DESIGN_NAME)/reports/scan_chains.txt
MINHITS_ECO = $(BUILD)/eco
$(MINHITS_START)/final.def $(MINHITS_START)/final.odb $(MINHITS_START_CHAINS) &: FORCE
	$(OWN_VARIABLES_ONLY) env -u VERILOG_FILES $(MAKE) -f Makefile --no-print-directory IMPL= GRADE= BUILD=build/$(DESIGN_NAME) \
	  $(MINHITS_START)/final.def

MINHITS_START_SPEF = $(MINHITS_ECO)/extraction/start_slow.spef $(MINHITS_ECO)/extraction/start_fast.spef
$(eval $(call inputs,minhits_start_extraction,$(COMMON) scripts/extract.tcl,$(MINHITS_START)/final.def $(MEMORY_LIBS)))
$(MINHITS_START_SPEF) &: $(HASHES)/minhits_start_extraction.sha
	@mkdir -p $(MINHITS_ECO)/extraction $(LOGS)
	CHECK_DEF=$(MINHITS_START)/final.def EXTRACT_OUT=$(MINHITS_ECO)/extraction/start_CORNER.spef \
	  $(OPENROAD) -no_splash scripts/extract.tcl > $(LOGS)/10_start_extraction.log 2>&1

# the change itself: the new cells, wired and placed, the touched nets routed
export MINHITS_START_CELLS = $(MINHITS_ECO)/start_cells.txt
MINHITS_ECO_ENV = RECOVERY_DIR=$(MINHITS_ECO) MINHITS_START=$(MINHITS_START) \
  MINHITS_EXTRACTION=$(MINHITS_ECO)/extraction MINHITS_CHAINS=$(MINHITS_START_CHAINS) \
  MINHITS_CHAINS_OUT=$(REPORTS_DIR)/scan_chains.txt MINHITS_ADDED=$(MINHITS_ECO)/added.txt \
  MINHITS_REMOVED=$(MINHITS_ECO)/removed.txt
$(eval $(call inputs,minhits_functional,$(TIMED) eco/procs.tcl eco/minhits/functional_eco.tcl,$(MINHITS_START)/final.def \
  $(MINHITS_START_CHAINS) $(MINHITS_START_SPEF) $(MEMORY_LIBS)))
$(MINHITS_ECO)/10_functional.def: $(HASHES)/minhits_functional.sha
	@mkdir -p $(MINHITS_ECO) $(REPORTS_DIR) $(LOGS)
	$(MINHITS_ECO_ENV) $(LAYOUT) eco/minhits/functional_eco.tcl 2>&1 | tee $(LOGS)/10_functional.log

# repair rounds, each on a fresh extraction of the round before
define minhits_extraction
$(eval $(call inputs,minhits_$(1)_extraction,$(COMMON) scripts/extract.tcl,$(MINHITS_ECO)/$(1).def))
$(MINHITS_ECO)/$(1)_slow.spef $(MINHITS_ECO)/$(1)_fast.spef &: $(HASHES)/minhits_$(1)_extraction.sha
	CHECK_DEF=$(MINHITS_ECO)/$(1).def EXTRACT_OUT=$(MINHITS_ECO)/$(1)_CORNER.spef $$(OPENROAD) -no_splash scripts/extract.tcl \
	  > $(LOGS)/$(1)_extraction.log 2>&1
endef
define minhits_round
$(eval $(call inputs,minhits_$(2),$(TIMED) eco/procs.tcl eco/minhits/repair_round.tcl,$(MINHITS_ECO)/$(1).def \
  $(MINHITS_ECO)/$(1)_slow.spef $(MINHITS_ECO)/$(1)_fast.spef $(MEMORY_LIBS)))
$(MINHITS_ECO)/$(2).def: $(HASHES)/minhits_$(2).sha
	RECOVERY_DIR=$(MINHITS_ECO) ROUND_IN=$(1) ROUND_OUT=$(2) $$(LAYOUT) eco/minhits/repair_round.tcl 2>&1 \
	  | tee $(LOGS)/$(2).log
endef
$(eval $(call minhits_extraction,10_functional))
$(eval $(call minhits_round,10_functional,11_repair))
$(eval $(call minhits_extraction,11_repair))
$(eval $(call minhits_round,11_repair,12_repair))
$(eval $(call minhits_extraction,12_repair))
$(eval $(call minhits_round,12_repair,13_repair))

$(RELEASE_FINAL)/final.def: $(MINHITS_ECO)/13_repair.def
	@mkdir -p $(@D)
	cp $(MINHITS_ECO)/13_repair.odb $(RELEASE_FINAL)/final.odb
	cp $(MINHITS_ECO)/13_repair.v $(RELEASE_FINAL)/final.v
	cp $< $@

$(RELEASE_FINAL)/final.gds: $(RELEASE_FINAL)/final.def flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ 2>&1 | tee $(LOGS)/stream.log

# The own checks of the ECO layout: those of the standard grade, with the
# four-state reset on the patched RTL and its synthesis, the floorplan and
# scan check on the routed layout, the power targets against release 1.1
# and the design description.
MINHITS_CHECKS = check-clock-gating check-minhits-utilization check-clock-slew check-tm2 check-power check-scan \
  check-minhits-reset check-minhits-floorplan check-minhits-targets check-minhits-design check-minhits-extra check-minhits-units
.PHONY: check-minhits-utilization check-minhits-reset check-minhits-floorplan check-minhits-floorplan-fails check-minhits-targets check-minhits-targets-fails \
  check-minhits-design check-minhits-design-fails ci-minhits

# utilization of the ECO layout, and of its floorplan, which is release 1.1's
check-minhits-utilization: $(CHECK_LAYOUT) $(MEMORY_LIBS)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_LAYOUT) $(CHECK_SHELL) scripts/utilization.tcl 2>&1 | grep -v '^\[' | tee $(CHECKS_DIR)/utilization_layout.txt
	UTILIZATION_FLOORPLAN=1 CHECK_DEF=build/$(DESIGN_NAME)/layout/1_floorplan.def $(CHECK_SHELL) scripts/utilization.tcl 2>&1 \
	  | grep -v '^\[' | tee $(CHECKS_DIR)/utilization_floorplan.txt

check-minhits-reset: $(MINHITS_APPLIED)
	@mkdir -p $(CHECKS_DIR)
	scripts/reset_x.sh $(MINHITS_SOURCE) $(SYNTH)/synth.v | tee $(CHECKS_DIR)/reset_x.txt

# The floorplan and scan check reads a placed layout, so it judges a copy of
# the ECO layout without its fill cells and signal wires. The layers of the
# wires are sign-off's routing check's.
MINHITS_FLOORPLAN_DEF ?= $(RELEASE_FINAL)/final.def
check-minhits-floorplan: $(MINHITS_FLOORPLAN_DEF)
	@mkdir -p $(CHECKS_DIR)
	awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } cells && $$3 ~ /^sg13g2_fill_/ { next } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && ($$1 == "+" && $$2 == "ROUTED" || $$1 == "NEW") { if ($$0 ~ /;[ ]*$$/) print "      ;"; next } { print }' \
	  $< > $(CHECKS_DIR)/placed.def
	count=$$(awk '/^COMPONENTS / { cells = 1; next } /^END COMPONENTS/ { cells = 0 } cells && $$1 == "-" { n++ } END { print n }' \
	  $(CHECKS_DIR)/placed.def); sed -i "s/^COMPONENTS [0-9]* ;/COMPONENTS $$count ;/" $(CHECKS_DIR)/placed.def
	CHECK_DEF=$(CHECKS_DIR)/placed.def $(LAYOUT_SHELL) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[' \
	  | tee $(CHECKS_DIR)/check_floorplan.txt

# the same on a copy with frame buffer 1 turned round
check-minhits-floorplan-fails: $(RELEASE_FINAL)/final.def
	@mkdir -p $(FAULTS)
	sed '/u_frame_ram1.u_macro /s/ FS / N /' $< > $(FAULTS)/turned.def
	! $(MAKE) --no-print-directory IMPL=minhits check-minhits-floorplan MINHITS_FLOORPLAN_DEF=$(FAULTS)/turned.def \
	  CHECKS_DIR=$(FAULTS) > $(FAULTS)/check_floorplan.txt 2>&1
	grep 'FAIL u_frame_store.u_frame_ram1.u_macro is placed R0, not MX' $(FAULTS)/check_floorplan.txt

check-minhits-targets:
	@mkdir -p $(CHECKS_DIR)
	python3 eco/minhits/targets.py $(CHECKS_DIR)/power.txt $(CHECKS_DIR)/clock_gating_layout.txt signoff/pending \
	  | tee $(CHECKS_DIR)/minhits_targets.txt

# the power check's figures with 2% more full-load power
check-minhits-targets-fails:
	@mkdir -p $(FAULTS)
	sed -E 's/^(slow: full +standard cells +)[0-9.]+ mW/\132.356 mW/' $(CHECKS_DIR)/power.txt > $(FAULTS)/power_high.txt
	! python3 eco/minhits/targets.py $(FAULTS)/power_high.txt $(CHECKS_DIR)/clock_gating_layout.txt signoff/pending \
	  > $(FAULTS)/minhits_targets.txt 2>&1
	grep '^FAIL full_slow: full-load standard-cell power 32.356 mW, +2.00%' $(FAULTS)/minhits_targets.txt

# the committed design description against a fresh one, and a run list
# that leaves one released run out
check-minhits-design:
	@mkdir -p $(BUILD)
	python3 eco/minhits/design.py $(BUILD)/design_minhits.json
	cmp design_minhits.json $(BUILD)/design_minhits.json
	@echo "PASS design_minhits.json is design.json with the patched copies and the runs of eco/minhits/runs.txt"

check-minhits-design-fails:
	@mkdir -p $(BUILD)
	rm -rf $(BUILD)/design_fault && mkdir -p $(BUILD)/design_fault/eco/minhits $(BUILD)/design_fault/signoff
	cp design.json $(BUILD)/design_fault/
	cp $(SIGNOFF_CONFIG) $(BUILD)/design_fault/signoff/
	grep -v '^+test=config ' eco/minhits/runs.txt > $(BUILD)/design_fault/eco/minhits/runs.txt
	! (cd $(BUILD)/design_fault && python3 $(CURDIR)/eco/minhits/design.py out.json) > $(BUILD)/design_fault/out.txt 2>&1
	grep "^ERROR the run '+test=config +seed=3' of design.json is in neither" $(BUILD)/design_fault/out.txt

# the runs of the extra bench, which sign-off runs only inside its coverage
# and mutant checks, and a run that the bench does not know, which must fail
.PHONY: check-minhits-extra check-minhits-extra-fails
check-minhits-extra: $(MINHITS_APPLIED)
	@mkdir -p $(CHECKS_DIR)
	eco/minhits/bench_runs.sh $(BUILD)/bench_extra extra | tee $(CHECKS_DIR)/bench_extra.txt

check-minhits-extra-fails: $(MINHITS_APPLIED)
	@mkdir -p $(FAULTS)
	echo '+test=minhits_unknown +seed=1' > $(FAULTS)/unknown_run.txt
	! eco/minhits/bench_runs.sh $(BUILD)/bench_extra $(FAULTS)/unknown_run.txt > $(FAULTS)/bench_extra.txt 2>&1
	grep '^FAIL +test=minhits_unknown +seed=1:' $(FAULTS)/bench_extra.txt

# the ECO's new paths by group, setup at the slow corner and hold at the fast
# one, in both modes, on the layout that the reports read
.PHONY: report-minhits-paths
report-minhits-paths: $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_FAST) $(MEMORY_LIBS)
	@mkdir -p $(TIMING_DIR)
	for mode in func shift; do \
	  sdc=$$(test $$mode = func && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE)); \
	  for corner in slow fast; do \
	    echo "$$mode $$corner"; \
	    REPORT_SDC=$$sdc CHECK_CORNER=$$corner REPORT_SPEF=$(TIMING_DIR)/layout_$$corner.spef CHECK_DEF=$(REPORT_LAYOUT) \
	      $(REPORT_OPENROAD) eco/minhits/new_paths.tcl 2>&1 | grep -v '^\[' || exit 1; \
	  done; \
	done | tee $(TIMING_DIR)/minhits_paths.txt

# Resynthesis trials: why the units that the patch leaves alone do not come
# out of the released (flat) script as in release 1.1, and what keeps them.
# Each trial runs the released script unchanged, through the trial wrapper:
#   released        1.1's RTL, writing its choices; must give 1.1's netlist byte for byte
#   id              1.1's RTL with only the ID constant changed
#   id_like         the same, built as 1.1's choices tell
#   patched_like    the patched RTL, built as 1.1's choices tell
#   units_released  1.1's RTL in the units form, writing its border times
#   units_patched   the patched RTL in the units form
#   units_borders   the same, keeping 1.1's border times
# The netlists are reports and go no further.
RESYNTH = $(BUILD)/resynthesis
MINHITS_RELEASED_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESYNTH_TRIAL = $(SYNTHESIZE_TRIAL)
.PHONY: report-minhits-resynthesis
report-minhits-resynthesis: $(MINHITS_APPLIED) $(SYNTH)/synth.v $(MINHITS_START)/final.def
	rm -rf $(RESYNTH) && mkdir -p $(RESYNTH)/id_src $(REPORTS_DIR) $(LOGS)
	VERILOG_FILES="$(MINHITS_RELEASED_FILES)" TRIAL_CHOICES_OUT=$(RESYNTH)/choices_1.1.txt \
	  $(RESYNTH_TRIAL) $(RESYNTH)/released > $(LOGS)/resynthesis_released.log 2>&1
	cmp $(RESYNTH)/released/synth.v build/$(DESIGN_NAME)/synth/synth.v
	cp -r rtl $(RESYNTH)/id_src/
	sed -i "s/32'h5254_0001/32'h5254_0002/" $(RESYNTH)/id_src/rtl/reg_file.sv
	test "$$(diff rtl/reg_file.sv $(RESYNTH)/id_src/rtl/reg_file.sv | grep -c '^>')" = 1
	VERILOG_FILES="$(addprefix $(RESYNTH)/id_src/,$(MINHITS_RELEASED_FILES))" \
	  $(RESYNTH_TRIAL) $(RESYNTH)/id > $(LOGS)/resynthesis_id.log 2>&1
	VERILOG_FILES="$(addprefix $(RESYNTH)/id_src/,$(MINHITS_RELEASED_FILES))" TRIAL_CHOICES_IN=$(RESYNTH)/choices_1.1.txt \
	  $(RESYNTH_TRIAL) $(RESYNTH)/id_like > $(LOGS)/resynthesis_id_like.log 2>&1
	TRIAL_CHOICES_IN=$(RESYNTH)/choices_1.1.txt $(RESYNTH_TRIAL) $(RESYNTH)/patched_like > $(LOGS)/resynthesis_patched_like.log 2>&1
	VERILOG_FILES="$(MINHITS_RELEASED_FILES)" TRIAL_BORDERS_OUT=$(RESYNTH)/borders_1.1.txt \
	  TRIAL_NETLIST_OUT=$(RESYNTH)/units_released.v $(RESYNTH_TRIAL) $(RESYNTH)/units_released units \
	  > $(LOGS)/resynthesis_units_released.log 2>&1
	TRIAL_NETLIST_OUT=$(RESYNTH)/units_patched.v $(RESYNTH_TRIAL) $(RESYNTH)/units_patched units \
	  > $(LOGS)/resynthesis_units_patched.log 2>&1
	TRIAL_BORDERS_IN=$(RESYNTH)/borders_1.1.txt TRIAL_NETLIST_OUT=$(RESYNTH)/units_borders.v \
	  $(RESYNTH_TRIAL) $(RESYNTH)/units_borders units > $(LOGS)/resynthesis_units_borders.log 2>&1
	{ echo "released script through the trial wrapper: netlist byte for byte release 1.1's"; \
	  for trial in id_like patched_like; do grep -h 'FLOW-063' $(LOGS)/resynthesis_$$trial.log | sed "s/^/$$trial: /"; done; \
	  grep -h 'FLOW-113' $(LOGS)/resynthesis_units_borders.log | sed 's/^/units_borders: /'; echo; \
	  python3 eco/minhits/resynthesis.py --flat-reference build/$(DESIGN_NAME)/synth/synth.v \
	    --flat "ID constant only=$(RESYNTH)/id/synth.v" \
	    --flat "ID constant only, 1.1's choices=$(RESYNTH)/id_like/synth.v" \
	    --flat "patched RTL (files.synth)=$(SYNTH)/synth.v" \
	    --flat "patched RTL, 1.1's choices=$(RESYNTH)/patched_like/synth.v" \
	    --units-reference $(RESYNTH)/units_released.v \
	    --units "patched=$(RESYNTH)/units_patched.v" --units "patched, 1.1's borders=$(RESYNTH)/units_borders.v"; \
	} > $(REPORTS_DIR)/resynthesis.txt
	cat $(REPORTS_DIR)/resynthesis.txt

ci-minhits: check-minhits-design check-minhits-design-fails check-minhits-units check-minhits-units-fails $(SYNTH)/synth.v
	cd $(MINHITS_SOURCE) && python3 -m pytest -q model/test_model.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff_function
	$(MAKE) IMPL=minhits check-minhits-extra check-minhits-extra-fails

include eco/minhits/units.mk

endif
