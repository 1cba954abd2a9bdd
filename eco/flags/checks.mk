# The own checks of the 1.7 layout: those of the standard grade, with the
# four-state reset on the patched RTL and its synthesis, the chains at their
# stated lengths, the floorplan and scan check on the routed layout, the
# targets against release 1.6, the abstract held to release 1.1's, and the
# spare report with the used cells marked.
FLAGS_CHECKS = check-clock-gating check-flags-utilization check-clock-slew check-tm2 check-power check-scan \
  check-flags-reset check-flags-floorplan check-flags-targets check-flags-abstract report-flags-spares report-flags-nets \
  report-flags-paths report-flags-causes \
  $(FLAGS_FUNCTION_CHECKS)
.PHONY: check-flags-utilization check-flags-reset check-flags-floorplan check-flags-floorplan-fails check-flags-targets \
  check-flags-targets-fails check-flags-abstract check-flags-abstract-fails report-flags-spares report-flags-spares-fails \
  report-flags-nets

check-flags-utilization: $(CHECK_LAYOUT) $(MEMORY_LIBS)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_LAYOUT) $(CHECK_SHELL) scripts/utilization.tcl 2>&1 | grep -v '^\[' | tee $(CHECKS_DIR)/utilization_layout.txt

check-flags-reset: $(FLAGS_APPLIED) $(SYNTH)/synth.v
	@mkdir -p $(CHECKS_DIR)
	scripts/reset_x.sh $(FLAGS_SOURCE) $(SYNTH)/synth.v | tee $(CHECKS_DIR)/reset_x.txt

# The floorplan and scan check reads a placed layout, so it judges a copy of
# the layout without its fill cells and signal wires.
FLAGS_FLOORPLAN_DEF ?= $(RELEASE_FINAL)/final.def
check-flags-floorplan: $(FLAGS_FLOORPLAN_DEF)
	@mkdir -p $(CHECKS_DIR)
	awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } cells && $$3 ~ /^sg13g2_fill_/ { next } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && ($$1 == "+" && $$2 == "ROUTED" || $$1 == "NEW") { if ($$0 ~ /;[ ]*$$/) print "      ;"; next } { print }' \
	  $< > $(CHECKS_DIR)/placed.def
	count=$$(awk '/^COMPONENTS / { cells = 1; next } /^END COMPONENTS/ { cells = 0 } cells && $$1 == "-" { n++ } END { print n }' \
	  $(CHECKS_DIR)/placed.def); sed -i "s/^COMPONENTS [0-9]* ;/COMPONENTS $$count ;/" $(CHECKS_DIR)/placed.def
	CHECK_DEF=$(CHECKS_DIR)/placed.def $(LAYOUT_SHELL) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[' \
	  | tee $(CHECKS_DIR)/check_floorplan.txt

# the same with the flag dropped's clock pin tied low again, which leaves it
# in chain 3 but off every clock
check-flags-floorplan-fails: $(RELEASE_FINAL)/final.def
	@mkdir -p $(FAULTS)
	awk '/^    - clknet_leaf_14__00323_ / { sub(/ \( spare_full03_flop1_1 CLK \)/, "") } \
	  /^    - spare_full03_lo_0 / { sub(/ \+ USE SIGNAL/, " ( spare_full03_flop1_1 CLK ) + USE SIGNAL") } { print }' $< \
	  > $(FAULTS)/clock_tied.def
	! cmp -s $< $(FAULTS)/clock_tied.def
	! $(MAKE) --no-print-directory IMPL=flags check-flags-floorplan FLAGS_FLOORPLAN_DEF=$(FAULTS)/clock_tied.def \
	  CHECKS_DIR=$(FAULTS) > $(FAULTS)/check_floorplan.txt 2>&1
	grep '^FAIL chain 3 holds spare_full03_flop1_1, clocked from nothing' $(FAULTS)/check_floorplan.txt

check-flags-targets:
	@mkdir -p $(CHECKS_DIR)
	python3 eco/flags/targets.py $(CHECKS_DIR)/power.txt $(CHECKS_DIR)/clock_gating_layout.txt \
	  $(CHECKS_DIR)/utilization_layout.txt $(REPORTS_DIR)/scan_chains.txt signoff/pending | tee $(CHECKS_DIR)/flags_targets.txt

# the power check's figures with 1% more full-load power
check-flags-targets-fails:
	@mkdir -p $(FAULTS)
	sed -E 's/^(slow: full +standard cells +)[0-9.]+ mW/\132.120 mW/' $(CHECKS_DIR)/power.txt > $(FAULTS)/power_high.txt
	! python3 eco/flags/targets.py $(FAULTS)/power_high.txt $(CHECKS_DIR)/clock_gating_layout.txt \
	  $(CHECKS_DIR)/utilization_layout.txt $(REPORTS_DIR)/scan_chains.txt signoff/pending > $(FAULTS)/flags_targets.txt 2>&1
	grep '^FAIL full_slow: full-load standard-cell power 32.120 mW, +1.00%' $(FAULTS)/flags_targets.txt

# The abstract and pin order byte for byte release 1.1's, written from the
# 1.1 layout by the same view script; the failing case holds them to release
# 1.2's, whose antenna figures differ on three pins.
ABSTRACT_1_1 = build/$(DESIGN_NAME)/views_1.1/$(DESIGN_NAME)
FLAGS_ABSTRACT_REFERENCE ?= $(ABSTRACT_1_1)
$(ABSTRACT_1_1).lef $(ABSTRACT_1_1)_pins.txt &: FORCE
	$(OWN_VARIABLES_ONLY) env -u VERILOG_FILES $(MAKE) -f Makefile --no-print-directory IMPL= GRADE= BUILD=build/$(DESIGN_NAME) \
	  RELEASE_FINAL=build/$(DESIGN_NAME)/final VIEWS=build/$(DESIGN_NAME)/views_1.1 $(ABSTRACT_1_1).lef $(ABSTRACT_1_1)_pins.txt

check-flags-abstract: $(VIEW).lef $(VIEW)_pins.txt $(if $(filter $(ABSTRACT_1_1),$(FLAGS_ABSTRACT_REFERENCE)),$(ABSTRACT_1_1).lef)
	@mkdir -p $(CHECKS_DIR)
	{ cmp $(FLAGS_ABSTRACT_REFERENCE).lef $(VIEW).lef && cmp $(FLAGS_ABSTRACT_REFERENCE)_pins.txt $(VIEW)_pins.txt \
	  && echo "PASS abstract and pin order byte for byte those of $(FLAGS_ABSTRACT_REFERENCE)" \
	  || { echo "FAIL abstract or pin order differs from $(FLAGS_ABSTRACT_REFERENCE)"; exit 1; }; } \
	  | tee $(CHECKS_DIR)/abstract.txt

check-flags-abstract-fails: $(VIEW).lef
	@mkdir -p $(FAULTS)
	! $(MAKE) --no-print-directory IMPL=flags check-flags-abstract FLAGS_ABSTRACT_REFERENCE=$(STANDARD_VIEW) \
	  CHECKS_DIR=$(FAULTS) > $(FAULTS)/abstract.txt 2>&1
	grep '^FAIL abstract or pin order differs from $(STANDARD_VIEW)' $(FAULTS)/abstract.txt

# The groups list and spare report of the 1.7 layout, with the cells that the
# change took marked, for the next change; they must fail once a used cell's
# group is taken out.
FLAGS_GROUPS = $(VIEWS)/$(IMPL_NAME)_groups.txt
report-flags-spares: $(RELEASE_FINAL)/final.def
	@mkdir -p $(VIEWS) $(REPORTS_DIR)
	python3 eco/spare/spare_report.py $< $(FLAGS_GROUPS) $(REPORTS_DIR)/spares.txt
	test $$(grep -c ' used$$' $(FLAGS_GROUPS)) = $$(grep -c '^spare_' $(FLAGS_ECO)/mapping.txt) || \
	  { echo "FAIL the groups list marks $$(grep -c ' used$$' $(FLAGS_GROUPS)) cells used, the mapping names \
	  $$(grep -c '^spare_' $(FLAGS_ECO)/mapping.txt)"; exit 1; }
	@echo "PASS the groups list marks the $$(grep -c ' used$$' $(FLAGS_GROUPS)) cells of the mapping used"

report-flags-spares-fails: $(RELEASE_FINAL)/final.def
	$(MAKE) --no-print-directory IMPL=spare report-spares-fails SPARE_REPORT_DEF=$(abspath $<) \
	  SPARE_FAULT_GROUP=spare_critical51 REPORTS_DIR=$(abspath $(REPORTS_DIR))

# the nets whose wiring differs from release 1.6's, by cause
report-flags-nets: $(FLAGS_START)/final.def $(RELEASE_FINAL)/final.def
	@mkdir -p $(REPORTS_DIR)
	python3 eco/spare/rerouted.py $^ | tee $(REPORTS_DIR)/rerouted.txt

# The change's new paths by group, setup at the slow corner and hold at the
# fast one, in both modes. The layout copy and its parasitics have their rules
# in scripts/reports.mk, which is read after this file, so a sub-make brings
# them up to date.
.PHONY: report-flags-paths
report-flags-paths: $(FLAGS_REGISTERS) $(MEMORY_LIBS)
	$(MAKE) -f Makefile --no-print-directory IMPL=flags $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_FAST)
	for mode in func shift; do \
	  sdc=$$(test $$mode = func && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE)); \
	  for corner in slow fast; do \
	    echo "$$mode $$corner"; \
	    FLAGS_REGISTERS=$(FLAGS_REGISTERS) REPORT_SDC=$$sdc CHECK_CORNER=$$corner REPORT_SPEF=$(TIMING_DIR)/layout_$$corner.spef \
	      CHECK_DEF=$(REPORT_LAYOUT) $(REPORT_OPENROAD) eco/flags/new_paths.tcl 2>&1 | grep -v '^\[' || exit 1; \
	  done; \
	done | tee $(TIMING_DIR)/flags_paths.txt

# the change on the layout: the used spare cells and the new wiring
.PHONY: picture-flags
picture-flags: doc/flags.png
doc/flags.png: $(RELEASE_FINAL)/final.def $(FLAGS_START)/final.def $(FLAGS_GROUPS) eco/flags/change_picture.py eco/flags/wiring.py
	@mkdir -p $(LOGS)
	$(KLAYOUT) -r eco/flags/change_picture.py -rd start_def=$(FLAGS_START)/final.def -rd def_file=$< \
	  -rd groups=$(FLAGS_GROUPS) -rd out_file=$@ 2>&1 | tee $(LOGS)/picture_flags.log

# each start net that the change touched, with its cause
.PHONY: report-flags-causes
report-flags-causes: $(FLAGS_ECO)/20_spliced.def
	@mkdir -p $(REPORTS_DIR)
	python3 eco/flags/net_causes.py $(FLAGS_ECO)/edits.txt $(FLAGS_ECO)/cut_report.txt $(FLAGS_ECO)/splice_report.txt \
	  | tee $(REPORTS_DIR)/net_causes.txt
