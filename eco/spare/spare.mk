# Release 1.6, spare cells on the routed release-1.5 layout (IMPL=spare).
ifeq ($(IMPL),spare)

# The start is release 1.5's layout and netlist, which its own make builds
# or finds up to date, with its chain report and patched sources.
SPARE_START = $(MINHITS_BUILD)/eco_final
SPARE_START_CHAINS = $(MINHITS_BUILD)/reports/scan_chains.txt
$(SPARE_START)/final.def $(SPARE_START)/final.odb $(SPARE_START_CHAINS) $(SYNTH_COPY) &: FORCE
	$(OWN_VARIABLES_ONLY) env -u VERILOG_FILES $(MAKE) -f Makefile --no-print-directory IMPL=minhits GRADE= \
	  BUILD=$(MINHITS_BUILD) $(SPARE_START)/final.def $(SYNTH_COPY)

SPARE_ECO = $(BUILD)/eco
SPARE_START_SPEF = $(SPARE_ECO)/extraction/start_slow.spef $(SPARE_ECO)/extraction/start_fast.spef
$(eval $(call inputs,spare_start_extraction,$(COMMON) scripts/extract.tcl,$(SPARE_START)/final.def $(MEMORY_LIBS)))
$(SPARE_START_SPEF) &: $(HASHES)/spare_start_extraction.sha
	@mkdir -p $(SPARE_ECO)/extraction $(LOGS)
	CHECK_DEF=$(SPARE_START)/final.def EXTRACT_OUT=$(SPARE_ECO)/extraction/start_CORNER.spef \
	  $(OPENROAD) -no_splash scripts/extract.tcl > $(LOGS)/10_start_extraction.log 2>&1

# the pool's groups, planned on the start layout
SPARE_PLAN = $(SPARE_ECO)/plan.txt
$(eval $(call inputs,spare_plan,$(COMMON) eco/spare/plan.py eco/spare/layout_units.py,$(SPARE_START)/final.def))
$(SPARE_PLAN): $(HASHES)/spare_plan.sha
	@mkdir -p $(SPARE_ECO) $(LOGS)
	python3 eco/spare/plan.py $(SPARE_START)/final.def $@ 2>&1 | tee $(LOGS)/10_plan.log

# the stage: the groups placed and tied, their flip-flops on the trees, the
# new nets routed
SPARE_ECO_ENV = RECOVERY_DIR=$(SPARE_ECO) SPARE_START=$(SPARE_START) SPARE_EXTRACTION=$(SPARE_ECO)/extraction \
  SPARE_PLAN=$(SPARE_PLAN) SPARE_START_CELLS=$(SPARE_ECO)/start_cells.txt SPARE_ADDED=$(SPARE_ECO)/added.txt
$(eval $(call inputs,spare_cells,$(TIMED) eco/procs.tcl eco/spare/spare_cells.tcl,$(SPARE_START)/final.def \
  $(SPARE_START_SPEF) $(SPARE_PLAN) $(MEMORY_LIBS)))
$(SPARE_ECO)/10_spares.def: $(HASHES)/spare_cells.sha
	@mkdir -p $(SPARE_ECO) $(REPORTS_DIR) $(LOGS)
	$(SPARE_ECO_ENV) $(LAYOUT) eco/spare/spare_cells.tcl 2>&1 | tee $(LOGS)/10_spares.log

# Repair rounds as release 1.5's, each on a fresh extraction of the round
# before; a round with nothing to mend passes the layout on as it is.
define spare_extraction
$(eval $(call inputs,spare_$(1)_extraction,$(COMMON) scripts/extract.tcl,$(SPARE_ECO)/$(1).def))
$(SPARE_ECO)/$(1)_slow.spef $(SPARE_ECO)/$(1)_fast.spef &: $(HASHES)/spare_$(1)_extraction.sha
	CHECK_DEF=$(SPARE_ECO)/$(1).def EXTRACT_OUT=$(SPARE_ECO)/$(1)_CORNER.spef $$(OPENROAD) -no_splash scripts/extract.tcl \
	  > $(LOGS)/$(1)_extraction.log 2>&1
endef
define spare_round
$(eval $(call inputs,spare_$(2),$(TIMED) eco/procs.tcl eco/minhits/repair_round.tcl,$(SPARE_ECO)/$(1).def \
  $(SPARE_ECO)/$(1)_slow.spef $(SPARE_ECO)/$(1)_fast.spef $(MEMORY_LIBS)))
$(SPARE_ECO)/$(2).def: $(HASHES)/spare_$(2).sha
	RECOVERY_DIR=$(SPARE_ECO) MINHITS_START_CELLS=$(SPARE_ECO)/start_cells.txt ROUND_IN=$(1) ROUND_OUT=$(2) \
	  $$(LAYOUT) eco/minhits/repair_round.tcl 2>&1 | tee $(LOGS)/$(2).log
endef
$(eval $(call spare_extraction,10_spares))
$(eval $(call spare_round,10_spares,11_repair))

$(RELEASE_FINAL)/final.def: $(SPARE_ECO)/11_repair.def
	@mkdir -p $(@D)
	cp $(SPARE_ECO)/11_repair.odb $(RELEASE_FINAL)/final.odb
	cp $(SPARE_ECO)/11_repair.v $(RELEASE_FINAL)/final.v
	cp $< $@

$(RELEASE_FINAL)/final.gds: $(RELEASE_FINAL)/final.def flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ 2>&1 | tee $(LOGS)/stream.log

# the scan chains are release 1.5's
$(REPORTS_DIR)/scan_chains.txt: $(SPARE_START_CHAINS)
	@mkdir -p $(@D)
	cp $< $@
check-scan check-scan-fails $(FAULTS)/chain_cut.v: $(REPORTS_DIR)/scan_chains.txt

# The own checks of the spare layout: those of the standard grade, with the
# four-state reset on release 1.5's RTL and netlist, the chains of release
# 1.5, the floorplan and scan check on the routed layout, and the targets
# against release 1.5.
SPARE_CHECKS = check-clock-gating check-spare-utilization check-clock-slew check-tm2 check-power check-scan \
  check-spare-reset check-spare-floorplan check-spare-targets check-spare-abstract report-spares report-spare-endpoints \
  report-spare-nets
.PHONY: check-spare-utilization check-spare-reset check-spare-floorplan check-spare-floorplan-fails \
  check-spare-targets check-spare-targets-fails

check-spare-utilization: $(CHECK_LAYOUT) $(MEMORY_LIBS)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_LAYOUT) $(CHECK_SHELL) scripts/utilization.tcl 2>&1 | grep -v '^\[' | tee $(CHECKS_DIR)/utilization_layout.txt
	UTILIZATION_FLOORPLAN=1 CHECK_DEF=build/$(DESIGN_NAME)/layout/1_floorplan.def $(CHECK_SHELL) scripts/utilization.tcl 2>&1 \
	  | grep -v '^\[' | tee $(CHECKS_DIR)/utilization_floorplan.txt

check-spare-reset: $(SPARE_START)/final.def
	@mkdir -p $(CHECKS_DIR)
	scripts/reset_x.sh $(MINHITS_BUILD)/src $(SYNTH)/synth.v | tee $(CHECKS_DIR)/reset_x.txt

# The floorplan and scan check reads a placed layout, so it judges a copy of
# the spare layout without its fill cells and signal wires.
SPARE_FLOORPLAN_DEF ?= $(RELEASE_FINAL)/final.def
check-spare-floorplan: $(SPARE_FLOORPLAN_DEF)
	@mkdir -p $(CHECKS_DIR)
	awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } cells && $$3 ~ /^sg13g2_fill_/ { next } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && ($$1 == "+" && $$2 == "ROUTED" || $$1 == "NEW") { if ($$0 ~ /;[ ]*$$/) print "      ;"; next } { print }' \
	  $< > $(CHECKS_DIR)/placed.def
	count=$$(awk '/^COMPONENTS / { cells = 1; next } /^END COMPONENTS/ { cells = 0 } cells && $$1 == "-" { n++ } END { print n }' \
	  $(CHECKS_DIR)/placed.def); sed -i "s/^COMPONENTS [0-9]* ;/COMPONENTS $$count ;/" $(CHECKS_DIR)/placed.def
	CHECK_DEF=$(CHECKS_DIR)/placed.def $(LAYOUT_SHELL) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[' \
	  | tee $(CHECKS_DIR)/check_floorplan.txt

check-spare-floorplan-fails: $(RELEASE_FINAL)/final.def
	@mkdir -p $(FAULTS)
	sed '/u_frame_ram1.u_macro /s/ FS / N /' $< > $(FAULTS)/turned.def
	! $(MAKE) --no-print-directory IMPL=spare check-spare-floorplan SPARE_FLOORPLAN_DEF=$(FAULTS)/turned.def \
	  CHECKS_DIR=$(FAULTS) > $(FAULTS)/check_floorplan.txt 2>&1
	grep 'FAIL u_frame_store.u_frame_ram1.u_macro is placed R0, not MX' $(FAULTS)/check_floorplan.txt

# the same on a copy with a spare flip-flop stitched into the head of chain 0
.PHONY: check-spare-chain-fails
check-spare-chain-fails: $(RELEASE_FINAL)/final.def
	@mkdir -p $(FAULTS)/placed $(FAULTS)/chain
	$(MAKE) --no-print-directory IMPL=spare check-spare-floorplan CHECKS_DIR=$(FAULTS)/placed > $(FAULTS)/placed/log.txt 2>&1
	python3 tests/faults/spare_in_chain.py $(FAULTS)/placed/placed.def spare_full01_flop1_0 $(FAULTS)/spare_in_chain.def
	! $(MAKE) --no-print-directory IMPL=spare check-spare-floorplan SPARE_FLOORPLAN_DEF=$(FAULTS)/spare_in_chain.def \
	  CHECKS_DIR=$(FAULTS)/chain > $(FAULTS)/chain/log.txt 2>&1
	grep '^FAIL chain 0 holds spare_full01_flop1_0, clocked from nothing' $(FAULTS)/chain/check_floorplan.txt
	grep '^FAIL 4292 of 4291 scan flops are on a chain' $(FAULTS)/chain/check_floorplan.txt

check-spare-targets: $(RELEASE_FINAL)/final.def
	@mkdir -p $(CHECKS_DIR)
	python3 eco/spare/targets.py $(CHECKS_DIR)/power.txt $(CHECKS_DIR)/clock_gating_layout.txt \
	  $(CHECKS_DIR)/utilization_layout.txt $< signoff/pending | tee $(CHECKS_DIR)/spare_targets.txt

# the power check's figures with 1% more full-load power
check-spare-targets-fails: $(RELEASE_FINAL)/final.def
	@mkdir -p $(FAULTS)
	sed -E 's/^(slow: full +standard cells +)[0-9.]+ mW/\132.103 mW/' $(CHECKS_DIR)/power.txt > $(FAULTS)/power_high.txt
	! python3 eco/spare/targets.py $(FAULTS)/power_high.txt $(CHECKS_DIR)/clock_gating_layout.txt \
	  $(CHECKS_DIR)/utilization_layout.txt $< signoff/pending > $(FAULTS)/spare_targets.txt 2>&1
	grep '^FAIL full_slow: full-load standard-cell power 32.103 mW, +1.00%' $(FAULTS)/spare_targets.txt

# The abstract and pin order byte for byte release 1.1's, written from the
# 1.1 layout by the same view script; the failing case holds them to release
# 1.2's, whose antenna figures differ on three pins.
ABSTRACT_1_1 = build/$(DESIGN_NAME)/views_1.1/$(DESIGN_NAME)
SPARE_ABSTRACT_REFERENCE ?= $(ABSTRACT_1_1)
.PHONY: check-spare-abstract check-spare-abstract-fails
$(ABSTRACT_1_1).lef $(ABSTRACT_1_1)_pins.txt &: FORCE
	$(OWN_VARIABLES_ONLY) env -u VERILOG_FILES $(MAKE) -f Makefile --no-print-directory IMPL= GRADE= BUILD=build/$(DESIGN_NAME) \
	  RELEASE_FINAL=build/$(DESIGN_NAME)/final VIEWS=build/$(DESIGN_NAME)/views_1.1 $(ABSTRACT_1_1).lef $(ABSTRACT_1_1)_pins.txt

check-spare-abstract: $(VIEW).lef $(VIEW)_pins.txt $(if $(filter $(ABSTRACT_1_1),$(SPARE_ABSTRACT_REFERENCE)),$(ABSTRACT_1_1).lef)
	@mkdir -p $(CHECKS_DIR)
	{ cmp $(SPARE_ABSTRACT_REFERENCE).lef $(VIEW).lef && cmp $(SPARE_ABSTRACT_REFERENCE)_pins.txt $(VIEW)_pins.txt \
	  && echo "PASS abstract and pin order byte for byte those of $(SPARE_ABSTRACT_REFERENCE)" \
	  || { echo "FAIL abstract or pin order differs from $(SPARE_ABSTRACT_REFERENCE)"; exit 1; }; } \
	  | tee $(CHECKS_DIR)/abstract.txt

check-spare-abstract-fails: $(VIEW).lef
	@mkdir -p $(FAULTS)
	! $(MAKE) --no-print-directory IMPL=spare check-spare-abstract SPARE_ABSTRACT_REFERENCE=$(STANDARD_VIEW) \
	  CHECKS_DIR=$(FAULTS) > $(FAULTS)/abstract.txt 2>&1
	grep '^FAIL abstract or pin order differs from $(STANDARD_VIEW)' $(FAULTS)/abstract.txt

# the nets whose wiring differs from release 1.5's, by cause
.PHONY: report-spare-nets
report-spare-nets: $(SPARE_START)/final.def $(RELEASE_FINAL)/final.def
	@mkdir -p $(REPORTS_DIR)
	python3 eco/spare/rerouted.py $^ | tee $(REPORTS_DIR)/rerouted.txt

# In CI, which builds no layout: the configuration, and the plan, report and
# targets scripts on inputs that are not there, which each must refuse.
.PHONY: ci-spare
ci-spare:
	@mkdir -p $(BUILD)
	signoff validate $(SIGNOFF_CONFIG)
	for command in "plan $(BUILD)/missing.def $(BUILD)/plan.txt" \
	  "spare_report $(BUILD)/missing.def $(BUILD)/groups.txt $(BUILD)/spares.txt"; do \
	  set -- $$command; status=0; python3 eco/spare/$$1.py $$2 $$3 $${4:-} > $(BUILD)/ci_$$1.txt 2>&1 || status=$$?; \
	  test $$status = 2 || { echo "FAIL $$1 on a missing layout ended with status $$status, not 2"; exit 1; }; \
	  grep -q 'no DEF' $(BUILD)/ci_$$1.txt || { echo "FAIL $$1 did not name the missing layout"; exit 1; }; \
	done
	status=0; python3 eco/spare/targets.py $(BUILD)/power.txt $(BUILD)/gating.txt $(BUILD)/utilization.txt \
	  $(BUILD)/missing.def signoff/pending > $(BUILD)/ci_targets.txt 2>&1 || status=$$?; \
	  test $$status = 2 || { echo "FAIL targets on missing inputs ended with status $$status, not 2"; exit 1; }
	grep -q '^ERROR cannot read $(BUILD)/power.txt' $(BUILD)/ci_targets.txt
	@echo "PASS the spare scripts refuse missing inputs"

-include eco/spare/report.mk

endif
