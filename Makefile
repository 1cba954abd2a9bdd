SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

# Implementations: the standard grade at 137.5 MHz, with the settings above,
# and the others, each with the few settings of its own in flow/impl_NAME.mk
# and a build folder of its own: the 150 MHz grade (150), the low-power
# implementation of the standard grade (lp) and the minimum frame size, a
# functional ECO on the 1.1 layout (minhits). IMPL=NAME runs one alone, and
# GRADE=150 stays a name for IMPL=150. Without either, a target serves the
# standard grade, and signoff, signoff-record and release serve every
# implementation.
GRADES = 150
IMPLS = $(GRADES) lp minhits spare flags
IMPL ?= $(GRADE)
# the settings that an implementation's file exports, which the standard
# grade neither takes from the environment nor passes on
IMPL_VARIABLES = CORE_PERIOD_NS ECO_BALANCE_MEMORY_CLOCKS MEMORY_CLOCK_WIRE_ALLOWANCE CLOCK_TRUNK CAPTURE_BALANCE \
  CAPTURE_TOLERANCE CAPTURE_MAX_BUFFERS CAPTURE_DELAY_BUFFER CAPTURE_BUFFER_DELAY CLOCK_CELLS_STAY \
  CAPTURE_MOVE_REACH ECO_SETUP_SLACK_MARGIN CLOCK_OUTLIER_LATE CLOCK_OUTLIER_WIRE CLOCK_OUTLIER_BUFFER \
  CAPTURE_PIN_TOLERANCE
ifneq ($(IMPL),)
IMPL_FILE = flow/impl_$(IMPL).mk
include $(IMPL_FILE)
else
IMPL_FILE =
export DESIGN_JSON = design.json
unexport $(IMPL_VARIABLES)
endif

# Another implementation's sub-make takes make's flags but none of the
# variables given on this command line, which make passes down both in
# MAKEFLAGS and in the environment, so that it builds into its own folder.
# A value with spaces comes in several words, of which only the first holds
# the name and an equals sign.
COMMAND_LINE_NAMES = $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring =,$(setting)),$(firstword \
  $(subst =, ,$(subst :=,=,$(setting))))))
OWN_VARIABLES_ONLY = env $(addprefix -u ,$(COMMAND_LINE_NAMES)) \
  MAKEFLAGS="$$(printf '%s' "$$MAKEFLAGS" | sed -E 's/(^| )-- .*$$//')"

# Under make -n, a recipe line that calls make still runs; the sign-off
# command on such a line is then only shown.
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo,)

BUILD ?= build/$(DESIGN_NAME)
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH = $(BUILD)/synth
MEMORY_LIB_DIR = $(BUILD)/lib
LAYOUT_DIR = $(BUILD)/layout
LOGS = $(BUILD)/logs
HASHES = $(BUILD)/hashes

.PHONY: synth synth-units floorplan scan pdn global-place trees place ci-flow equivalence early \
	check-floorplan check-floorplan-fails versions clean FORCE

synth: $(SYNTH)/synth.v
synth-units: $(SYNTH)/units/units.txt
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
global-place: $(LAYOUT_DIR)/4_global_place.odb
trees: $(LAYOUT_DIR)/4_trees.odb
place: $(LAYOUT_DIR)/5_detail_place.odb

# A stage is redone when the content of its inputs changes: each stage depends
# on a file of their hashes, which is rewritten only when a hash differs.
define inputs
$(HASHES)/$(1).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@echo '$(VERILOG_FILES)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The memories' Liberty gives their read outputs a capacitance limit of
# 6.4e-14, a value in farads where picofarads are read, which no load meets
# and which has repair buffer every read bit. The flow reads copies with the
# intended 64 fF.
MEMORY_LIBS = $(foreach m,$(SRAMS),$(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(MEMORY_LIB_DIR)/$(m)_$(c).lib))
$(MEMORY_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

COMMON = flow/config.mk tools/tools.mk $(IMPL_FILE)
$(eval $(call inputs,synth,$(COMMON) tools/synth.tcl $(SDC_FILE) $(VERILOG_FILES),$(MEMORY_LIBS)))
$(eval $(call inputs,floorplan,$(COMMON) flow/floorplan.tcl $(PIN_ORDER_FILE) $(SDC_FILE),$(SYNTH)/synth.v $(MEMORY_LIBS)))
$(eval $(call inputs,scan,$(COMMON) flow/scan_swap.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call inputs,pdn,$(COMMON) flow/pdn.tcl,$(LAYOUT_DIR)/2_scan.odb))
$(eval $(call inputs,global_place,$(COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/ties.tcl flow/fences.tcl flow/distribution.tcl $(SDC_FILE),$(LAYOUT_DIR)/3_pdn.odb $(MEMORY_LIBS)))
$(eval $(call inputs,trees,$(COMMON) flow/trees.tcl flow/fences.tcl flow/clock_gates.tcl flow/distribution.tcl $(SDC_FILE),$(LAYOUT_DIR)/4_global_place.odb $(MEMORY_LIBS)))
$(eval $(call inputs,detail_place,$(COMMON) flow/detail_place.tcl flow/fences.tcl $(SDC_FILE),$(LAYOUT_DIR)/4_trees.odb $(MEMORY_LIBS)))

# An implementation that takes another's netlist as it is names it in
# SYNTH_COPY.
ifeq ($(SYNTH_COPY),)
$(SYNTH)/synth.v: $(HASHES)/synth.sha
	@mkdir -p $(LOGS) $(SYNTH)
	$(SYNTHESIZE) $(SYNTH) 2>&1 | tee $(LOGS)/synth.log
else
$(SYNTH)/synth.v: $(SYNTH_COPY)
	@mkdir -p $(SYNTH)
	rm -rf $(SYNTH)/hints && cp -r $(dir $(SYNTH_COPY))hints $(SYNTH)/hints
	cp $< $@
endif

$(SYNTH)/units/units.txt: $(HASHES)/synth.sha
	@mkdir -p $(LOGS) $(SYNTH)/units
	$(SYNTHESIZE) $(SYNTH)/units units > $(LOGS)/synth_units.log 2>&1

# layout stages read and write under these names
export RESULTS_DIR = $(LAYOUT_DIR)
export REPORTS_DIR = $(BUILD)/reports
export SYNTH_NETLIST = $(SYNTH)/synth.v

$(LAYOUT_DIR)/1_floorplan.odb: $(HASHES)/floorplan.sha
	@mkdir -p $(LOGS) $(LAYOUT_DIR) $(REPORTS_DIR)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(LAYOUT_DIR)/2_scan.odb: $(HASHES)/scan.sha
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_scan.log

$(LAYOUT_DIR)/3_pdn.odb: $(HASHES)/pdn.sha
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(LAYOUT_DIR)/4_global_place.odb: $(HASHES)/global_place.sha
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_global_place.log

$(LAYOUT_DIR)/4_trees.odb: $(HASHES)/trees.sha
	$(LAYOUT) flow/trees.tcl 2>&1 | tee $(LOGS)/4_trees.log

$(LAYOUT_DIR)/5_detail_place.odb: $(HASHES)/detail_place.sha
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(LOGS)/5_detail_place.log

# clock tree and routing
.PHONY: cts global-route
cts: $(LAYOUT_DIR)/6_cts.odb
global-route: $(LAYOUT_DIR)/7_global_route.odb

TIMED = $(COMMON) flow/scenes.tcl flow/fences.tcl flow/channels.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
$(eval $(call inputs,cts,$(TIMED) flow/cts.tcl flow/ties.tcl flow/clock_gates.tcl flow/capture_clocks.tcl,$(LAYOUT_DIR)/5_detail_place.odb $(MEMORY_LIBS)))
$(eval $(call inputs,global_route,$(TIMED) flow/global_route.tcl,$(LAYOUT_DIR)/6_cts.odb $(MEMORY_LIBS)))

$(LAYOUT_DIR)/6_cts.odb: $(HASHES)/cts.sha
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

$(LAYOUT_DIR)/7_global_route.odb: $(HASHES)/global_route.sha
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(LOGS)/7_global_route.log

.PHONY: detail-route
detail-route: $(LAYOUT_DIR)/8_detail_route.odb
$(eval $(call inputs,detail_route,$(TIMED) flow/detail_route.tcl,$(LAYOUT_DIR)/7_global_route.odb $(MEMORY_LIBS)))

$(LAYOUT_DIR)/8_detail_route.odb: $(HASHES)/detail_route.sha
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(LOGS)/8_detail_route.log

# The ECO repairs the routed layout on the layout's own extraction, one file a
# corner, which equals sign-off's.
.PHONY: eco final
eco: $(LAYOUT_DIR)/9_eco.odb
export ECO_SPEF_DIR = $(BUILD)/eco_extraction
ECO_SPEF = $(ECO_SPEF_DIR)/layout_slow.spef $(ECO_SPEF_DIR)/layout_fast.spef
$(eval $(call inputs,eco_extraction,$(COMMON) scripts/extract.tcl,$(LAYOUT_DIR)/8_detail_route.odb $(MEMORY_LIBS)))
$(ECO_SPEF) &: $(HASHES)/eco_extraction.sha
	@mkdir -p $(ECO_SPEF_DIR) $(LOGS)
	CHECK_DEF=$(LAYOUT_DIR)/8_detail_route.def EXTRACT_OUT=$(ECO_SPEF_DIR)/layout_CORNER.spef \
	  $(OPENROAD) -no_splash scripts/extract.tcl 2>&1 | tee $(LOGS)/9_eco_extraction.log
# The low-power implementation's ECO trims the capture clocks as a plan asks
# that the sign-off timer writes from the same extraction.
CAPTURE_PLAN = $(ECO_SPEF_DIR)/capture_plan.txt
$(eval $(call inputs,capture_plan,$(COMMON) flow/capture_plan.tcl flow/capture_clocks.tcl flow/clock_gates.tcl $(SDC_FILE),$(ECO_SPEF)))
$(CAPTURE_PLAN): $(HASHES)/capture_plan.sha
	CHECK_DEF=$(LAYOUT_DIR)/8_detail_route.def CHECK_CORNER=slow PLAN_SPEF=$(ECO_SPEF_DIR)/layout_slow.spef \
	  CAPTURE_PLAN=$@ $(OPENROAD) -no_splash flow/capture_plan.tcl 2>&1 | tee $(LOGS)/9_capture_plan.log
export CAPTURE_PLAN
$(eval $(call inputs,eco,$(TIMED) flow/eco.tcl flow/capture_clocks.tcl,$(LAYOUT_DIR)/8_detail_route.odb $(ECO_SPEF) \
  $(MEMORY_LIBS) $(if $(CAPTURE_BALANCE),$(CAPTURE_PLAN))))

$(LAYOUT_DIR)/9_eco.odb: $(HASHES)/eco.sha
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log

# the last layout under the names that sign-off reads, and its GDS with the
# kit's cells and memories
FINAL = $(BUILD)/final
KLAYOUT = klayout -zz
FINAL_TARGETS ?= $(FINAL)/final.def $(FINAL)/final.gds
final: $(FINAL_TARGETS)

$(FINAL)/final.def: $(LAYOUT_DIR)/9_eco.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/9_eco.odb $(FINAL)/final.odb
	cp $(LAYOUT_DIR)/9_eco.v $(FINAL)/final.v
	cp $(LAYOUT_DIR)/9_eco.def $@

$(FINAL)/final.gds: $(FINAL)/final.def flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ 2>&1 | tee $(LOGS)/stream.log

# Release 1.2: power and area recovery on the routed 1.1 layout, which the
# stages above rebuild unchanged. The recovery reads the 1.1 layout and its
# extraction and writes a layout of its own.
include eco/config.mk
RECOVERY_FINAL = $(RECOVERY_DIR)/final
RECOVERY_SPEF = $(RECOVERY_SPEF_DIR)/start_slow.spef $(RECOVERY_SPEF_DIR)/start_fast.spef
.PHONY: power-eco
power-eco: $(if $(IMPL),standard-grade-only,$(RECOVERY_FINAL)/final.def $(RECOVERY_FINAL)/final.gds)

# the recovery and its frozen check belong to the standard grade
.PHONY: standard-grade-only
standard-grade-only:
	@echo "ERROR $(MAKECMDGOALS): the power recovery and its frozen check serve the standard grade only"; exit 2

$(eval $(call inputs,power_eco_extraction,$(COMMON) scripts/extract.tcl,$(FINAL)/final.def $(MEMORY_LIBS)))
$(RECOVERY_SPEF) &: $(HASHES)/power_eco_extraction.sha
	@mkdir -p $(RECOVERY_SPEF_DIR) $(LOGS)
	CHECK_DEF=$(FINAL)/final.def EXTRACT_OUT=$(RECOVERY_SPEF_DIR)/start_CORNER.spef \
	  $(OPENROAD) -no_splash scripts/extract.tcl 2>&1 | tee $(LOGS)/10_power_eco_extraction.log

$(eval $(call inputs,power_eco,$(TIMED) eco/config.mk eco/procs.tcl eco/power_eco.tcl,$(FINAL)/final.def $(RECOVERY_SPEF) $(MEMORY_LIBS)))
$(RECOVERY_DIR)/10_recovery.def: $(HASHES)/power_eco.sha
	@mkdir -p $(@D)
	$(LAYOUT) eco/power_eco.tcl 2>&1 | tee $(LOGS)/10_recovery.log

# Each repair round reads a fresh extraction of the round before and mends
# what the rerouted wires broke; a round with nothing to mend passes the
# layout on as it is.
define extraction
$(eval $(call inputs,$(1)_extraction,$(COMMON) scripts/extract.tcl,$(RECOVERY_DIR)/$(1).def))
$(RECOVERY_DIR)/$(1)_slow.spef $(RECOVERY_DIR)/$(1)_fast.spef &: $(HASHES)/$(1)_extraction.sha
	CHECK_DEF=$(RECOVERY_DIR)/$(1).def EXTRACT_OUT=$(RECOVERY_DIR)/$(1)_CORNER.spef $$(OPENROAD) -no_splash scripts/extract.tcl \
	  > $(LOGS)/$(1)_extraction.log 2>&1
endef
define repair_round
$(eval $(call inputs,$(2),$(TIMED) eco/config.mk eco/procs.tcl eco/repair_round.tcl,$(RECOVERY_DIR)/$(1).def \
  $(RECOVERY_DIR)/$(1)_slow.spef $(RECOVERY_DIR)/$(1)_fast.spef $(MEMORY_LIBS)))
$(RECOVERY_DIR)/$(2).def: $(HASHES)/$(2).sha
	ROUND_IN=$(1) ROUND_OUT=$(2) $$(LAYOUT) eco/repair_round.tcl 2>&1 | tee $(LOGS)/$(2).log
endef
$(eval $(call extraction,10_recovery))
$(eval $(call repair_round,10_recovery,11_repair))
$(eval $(call extraction,11_repair))
$(eval $(call repair_round,11_repair,12_repair))
$(eval $(call extraction,12_repair))
$(eval $(call repair_round,12_repair,13_repair))

$(RECOVERY_FINAL)/final.def: $(RECOVERY_DIR)/13_repair.def
	@mkdir -p $(@D)
	cp $(RECOVERY_DIR)/13_repair.odb $(RECOVERY_FINAL)/final.odb
	cp $(RECOVERY_DIR)/13_repair.v $(RECOVERY_FINAL)/final.v
	cp $< $@

$(RECOVERY_FINAL)/final.gds: $(RECOVERY_FINAL)/final.def flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ 2>&1 | tee $(LOGS)/power_eco_stream.log

# the released layout: the hand-off views, the pictures, the own checks and
# reports are made from it
RELEASE_FINAL ?= $(RECOVERY_FINAL)
include scripts/frozen.mk
include scripts/power_classes.mk

include flow/views.mk
include scripts/clock_picture.mk
include scripts/lp_targets.mk

# pictures of the final layout for the README: the routed layers, and the
# placed cells coloured by unit
# (another implementation's routed layers as doc/layout_IMPL.png)
.PHONY: picture picture-placed
PICTURE = $(if $(IMPL),doc/layout_$(IMPL).png,doc/layout.png)
picture: $(PICTURE)
$(PICTURE): $(RELEASE_FINAL)/final.gds flow/picture.py
	$(KLAYOUT) -r flow/picture.py -rd gds_file=$< -rd png_file=$@ 2>&1 | tee $(LOGS)/picture.log

PLACED_PICTURE = $(if $(IMPL),doc/placed_$(IMPL).png,doc/placed.png)
picture-placed: $(PLACED_PICTURE)
$(PLACED_PICTURE): $(RELEASE_FINAL)/final.def scripts/layout_picture.py
	$(KLAYOUT) -r scripts/layout_picture.py -rd def_file=$< -rd out_file=$@ 2>&1 | tee $(LOGS)/picture_placed.log

# the stages that CI runs, which stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal memory placement or an
# unconnected supply
ci-flow: $(LAYOUT_DIR)/4_trees.odb
	$(LAYOUT_LOG_CHECK) $(LOGS)/1_floorplan.log $(LOGS)/4_global_place.log $(LOGS)/4_trees.log

# the placed design against the floorplan and scan settings, and a damaged
# copy that must fail, with its second frame buffer turned round
$(LAYOUT_DIR)/5_detail_place.def: $(LAYOUT_DIR)/5_detail_place.odb

check-floorplan: $(LAYOUT_DIR)/5_detail_place.def
	CHECK_DEF=$< $(LAYOUT_SHELL) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[' | tee $(REPORTS_DIR)/check_floorplan.txt

check-floorplan-fails: $(LAYOUT_DIR)/5_detail_place.def
	sed '/u_frame_ram1.u_macro /s/ FS / N /' $< > $(BUILD)/damaged.def
	! CHECK_DEF=$(BUILD)/damaged.def $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(REPORTS_DIR)/check_floorplan_damaged.txt 2>&1
	grep 'FAIL .*u_frame_ram1.* is placed R0, not MX' $(REPORTS_DIR)/check_floorplan_damaged.txt

# tied pins by what they feed, and the tie cells that serve them; the layout
# is read as it stands and never remade
.PHONY: report-ties
TIE_REPORT_DEF ?= $(RELEASE_FINAL)/final.def
report-ties: $(MEMORY_LIBS)
	@mkdir -p $(REPORTS_DIR)
	CHECK_DEF=$(TIE_REPORT_DEF) $(LAYOUT_SHELL) -no_splash scripts/tie_report.tcl 2>&1 | grep -v '^\[' | tee $(REPORTS_DIR)/ties.txt

# sign-off's early checks of constraints and placement
early: $(LAYOUT_DIR)/5_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff_early

versions:
	@$(TOOL_VERSIONS)

# equivalence of a netlist with the RTL, in functional mode: by default the
# released layout's, and any stage's with EQ_NETLIST
EQ_NETLIST ?= $(RELEASE_FINAL)/final.v
$(RELEASE_FINAL)/final.v: $(RELEASE_FINAL)/final.def
$(LAYOUT_DIR)/4_global_place.v: $(LAYOUT_DIR)/4_global_place.odb
$(LAYOUT_DIR)/5_detail_place.v: $(LAYOUT_DIR)/5_detail_place.odb

equivalence: $(EQ_NETLIST) $(SYNTH)/synth.v
	@mkdir -p $(LOGS)
	$(EQUIVALENCE) $(BUILD)/equivalence $(SYNTH)/synth.v $(EQ_NETLIST) $(SYNTH)/hints 2>&1 | tee $(LOGS)/equivalence.log

clean:
	rm -rf $(BUILD)

# continuous integration: the bench and its mutants, the model's tests, the flow
# through placement with its log check, equivalence, the early sign-off checks
# and the floorplan check with its failing copy
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
.PHONY: ci model-test function-check
model-test:
	python3 -m pytest -q model/test_model.py

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_function

ci: model-test function-check
	$(MAKE) check-moment-pass check-moment-pass-fails
	$(MAKE) ci-flow
	$(MAKE) place
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/5_detail_place.v
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_detail_place.def --out $(BUILD)/signoff_early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) check-grade-design check-grade-design-fails
	$(MAKE) check-make-isolation check-make-isolation-fails
	for impl in $(IMPLS); do $(OWN_VARIABLES_ONLY) $(MAKE) IMPL=$$impl ci-impl || exit 1; done

# another implementation in CI: its flow through placement with the log check,
# the early sign-off checks of its configuration and equivalence; for the
# minimum frame size, the patched sources, their synthesis, the model's tests
# and the patched bench
.PHONY: ci-impl
ifeq ($(IMPL),minhits)
ci-impl: ci-minhits
else ifeq ($(IMPL),spare)
ci-impl: ci-spare
else ifeq ($(IMPL),flags)
ci-impl: ci-flags
else
ci-impl: ci-flow
	$(MAKE) IMPL=$(IMPL) place
	$(MAKE) IMPL=$(IMPL) equivalence EQ_NETLIST=$(LAYOUT_DIR)/5_detail_place.v
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_detail_place.def --out $(BUILD)/signoff_early
endif

# Each grade's design description is design.json with its core period, as
# scripts/grade_design.py writes it; the committed copy must equal a fresh one,
# and a copy with another period must not.
.PHONY: check-grade-design check-grade-design-fails
check-grade-design:
	@mkdir -p $(BUILD)
	for grade in $(GRADES); do \
	  period=$$($(OWN_VARIABLES_ONLY) $(MAKE) -s --no-print-directory IMPL=$$grade print-CORE_PERIOD_NS); \
	  json=$${GRADE_JSON_CHECKED:-$$($(OWN_VARIABLES_ONLY) $(MAKE) -s --no-print-directory IMPL=$$grade print-DESIGN_JSON)}; \
	  python3 scripts/grade_design.py $$period $(BUILD)/grade_$$grade.json || exit 2; \
	  cmp $$json $(BUILD)/grade_$$grade.json || { echo "FAIL $$json is not design.json at $$period ns"; exit 1; }; \
	  echo "PASS $$json is design.json with clk at $$period ns"; \
	done

check-grade-design-fails:
	@mkdir -p $(BUILD)
	python3 scripts/grade_design.py 6.6 $(BUILD)/grade_wrong.json
	! GRADE_JSON_CHECKED=$(BUILD)/grade_wrong.json $(MAKE) -s --no-print-directory check-grade-design \
	  > $(BUILD)/grade_wrong.txt 2>&1
	grep '^FAIL $(BUILD)/grade_wrong.json is not design.json at 6.667 ns' $(BUILD)/grade_wrong.txt

print-%:
	@echo $($*)

# make -n signoff, with a stand-in for the sign-off command that leaves a
# mark, and a build folder and a value with spaces on the command line:
# nothing may run the command,
# the standard grade must take the folder and every other implementation its
# own
ISOLATION = $(BUILD)/isolation
.PHONY: check-make-isolation check-make-isolation-fails
check-make-isolation:
	rm -rf $(ISOLATION) && mkdir -p $(ISOLATION)/bin
	printf '#!/bin/sh\ntouch %s\n' $(abspath $(ISOLATION))/ran > $(ISOLATION)/bin/signoff
	chmod +x $(ISOLATION)/bin/signoff
	PATH=$(abspath $(ISOLATION))/bin:$$PATH $(OWN_VARIABLES_ONLY) $(MAKE) -n --no-print-directory signoff \
	  BUILD=$(ISOLATION)/standard ISOLATION_WORDS="a value of four words" $(ISOLATION_BREAK) > $(ISOLATION)/dry_run.txt 2>&1 \
	  && echo 0 > $(ISOLATION)/status || echo $$? > $(ISOLATION)/status
	@if test -e $(ISOLATION)/ran; then echo "FAIL make -n signoff ran the sign-off command"; exit 1; fi
	@test "$$(cat $(ISOLATION)/status)" = 0 || \
	  { echo "FAIL make -n signoff ended with status $$(cat $(ISOLATION)/status)"; exit 1; }
	@grep -q -- '--out $(ISOLATION)/standard/signoff_full' $(ISOLATION)/dry_run.txt || \
	  { echo "FAIL the standard grade did not take the build folder of the command line"; exit 1; }
	@for impl in $(IMPLS); do \
	  grep -q -- "signoff run signoff/redondela_tv_$$impl.toml .*--out build/redondela_tv_$$impl/signoff_full" \
	    $(ISOLATION)/dry_run.txt || { echo "FAIL $$impl does not sign off in build/redondela_tv_$$impl"; exit 1; }; \
	done
	@echo "PASS make -n signoff ran no sign-off, and $(IMPLS) kept their own folders"

# the same with the sub-makes given the command line again and the sign-off
# command run under make -n
check-make-isolation-fails:
	! $(MAKE) --no-print-directory check-make-isolation ISOLATION_BREAK="OWN_VARIABLES_ONLY= DRY_RUN=" \
	  > $(BUILD)/isolation_fails.txt 2>&1
	grep '^FAIL make -n signoff ran the sign-off command' $(BUILD)/isolation_fails.txt
	$(MAKE) --no-print-directory check-make-isolation ISOLATION_BREAK="OWN_VARIABLES_ONLY=" \
	  > $(BUILD)/isolation_leak.txt 2>&1 || true
	grep '^FAIL 150 does not sign off in build/redondela_tv_150' $(BUILD)/isolation_leak.txt

# sign-off: every stage from a clean checkout to the GDS and the hand-off views,
# both ECOs included, then the sign-off command on the 1.1 layout and on the
# recovered one, and the project's own checks and reports on the recovered
# one, each of which must pass; signoff-record also writes runs/signoff.csv
include scripts/checks.mk
include eco/minhits/minhits.mk
include eco/spare/spare.mk
include eco/flags/flags.mk
include scripts/reports.mk
include tests/unit/unit.mk

.PHONY: signoff signoff-record release
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_eco.toml
REPORTS = report-power-classes report-ties report-paths report-clocks report-trees report-clock-network
ifeq ($(IMPL),)
# the standard grade: the 1.1 layout and its recovery, then every other
# implementation
OWN_CHECKS = checks check-reset-layout check-views check-frozen $(REPORTS)
signoff signoff-record: final views
	@date -u +"start %FT%TZ" | tee $(BUILD)/signoff_time.txt
	status=0; \
	$(DRY_RUN) signoff run $(SIGNOFF_CONFIG) -j 8 $(if $(filter signoff-record,$@),--record) --out $(BUILD)/signoff_full || status=1; \
	$(DRY_RUN) signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(if $(filter signoff-record,$@),--record) --out $(BUILD)/signoff_eco || status=1; \
	$(MAKE) -f Makefile $(OWN_CHECKS) || status=1; \
	for impl in $(IMPLS); do $(OWN_VARIABLES_ONLY) $(MAKE) -f Makefile IMPL=$$impl RECORD_CHAIN= $@ || status=1; done; \
	$(if $(DRY_RUN),,date -u +"end %FT%TZ" | tee -a $(BUILD)/signoff_time.txt;) \
	exit $$status

# the 1.1 layout alone, signed off and recorded with its own checks, as the
# start of release 1.7's record
.PHONY: signoff-record-1.1
signoff-record-1.1: final views
	status=0; \
	$(DRY_RUN) signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff_full || status=1; \
	$(MAKE) -f Makefile checks check-reset-layout check-views $(REPORTS) || status=1; \
	exit $$status

# The standard grade's 1.1 layout against every faster grade's: the path
# classes and clock report of the 1.1 layout and its power, utilization and
# power classes, beside those that signoff made for each grade, read from the
# sign-off reports and the own checks into doc/grade_comparison.rst.
STANDARD_TIMING = $(BUILD)/timing_1.1
STANDARD_CHECKS = $(BUILD)/checks_1.1
.PHONY: compare-grades
IMPL_LABEL_150 = 1.3, 150 MHz
IMPL_LABEL_lp = 1.4 lp, 137.5 MHz
IMPL_LABEL_minhits = 1.5 MINHITS ECO, 137.5 MHz
compare-grades:
	$(MAKE) -f Makefile report-paths report-clocks report-clock-network REPORT_SOURCE=$(FINAL)/final.def \
	  TIMING_DIR=$(STANDARD_TIMING)
	$(MAKE) -f Makefile check-utilization check-power report-power-classes CHECK_SOURCE=$(FINAL)/final.def \
	  CHECKS_DIR=$(STANDARD_CHECKS)
	python3 scripts/grade_table.py \
	  --column "1.1, 137.5 MHz" $(BUILD)/signoff_full/report.json $(STANDARD_TIMING) $(STANDARD_CHECKS) \
	  $(foreach impl,$(IMPLS),--column "$(IMPL_LABEL_$(impl))" build/redondela_tv_$(impl)/signoff_full/report.json \
	    build/redondela_tv_$(impl)/timing build/redondela_tv_$(impl)/checks) > $(BUILD)/grade_comparison.rst
	mv $(BUILD)/grade_comparison.rst doc/grade_comparison.rst

# the release bars on every layout: every check, nothing open
release: final views
	status=0; \
	$(DRY_RUN) signoff run $(SIGNOFF_CONFIG) -j 8 --release --out $(BUILD)/signoff_release || status=1; \
	$(DRY_RUN) signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --release --out $(BUILD)/signoff_eco_release || status=1; \
	for impl in $(IMPLS); do $(OWN_VARIABLES_ONLY) $(MAKE) -f Makefile IMPL=$$impl RECORD_CHAIN= $@ || status=1; done; \
	exit $$status
else
# another implementation alone: its own layout, which no recovery follows, so
# that the frozen check against release 1.1 does not apply; the low-power
# implementation's own targets follow its reports
OWN_CHECKS = $(if $(filter minhits,$(IMPL)),$(MINHITS_CHECKS),$(if $(filter spare,$(IMPL)),$(SPARE_CHECKS),$(if \
  $(filter flags,$(IMPL)),$(FLAGS_CHECKS),checks))) \
  check-reset-layout check-views $(REPORTS) \
  $(if $(filter lp,$(IMPL)),check-lp-targets)
# Every other implementation is held to the 1.1 layout, which is the
# sign-off's frozen start of the 150 MHz and low-power grades, and to the
# standard grade's abstract (check-views): make brings both up to date first,
# in the standard grade's folder.
.PHONY: standard-reference
standard-reference:
	$(OWN_VARIABLES_ONLY) env $(addprefix -u ,$(IMPL_VARIABLES)) -u BUILD -u GRADE -u VERILOG_FILES -u EQ_RENAME \
	  $(MAKE) -f Makefile --no-print-directory IMPL= GRADE= BUILD=build/$(DESIGN_NAME) final views
# The record of release 1.7 also signs off and records the layouts that it
# is built on, releases 1.1, 1.5 and 1.6, each with its own checks.
RECORD_CHAIN = $(if $(filter flags,$(IMPL)),standard minhits spare)
signoff signoff-record: final views standard-reference
	status=0; \
	$(if $(filter signoff-record,$@),for impl in $(RECORD_CHAIN); do \
	  if test $$impl = standard; then $(OWN_VARIABLES_ONLY) env -u VERILOG_FILES -u EQ_RENAME $(MAKE) -f Makefile IMPL= GRADE= \
	    signoff-record-1.1 || status=1; \
	  else $(OWN_VARIABLES_ONLY) env -u VERILOG_FILES -u EQ_RENAME $(MAKE) -f Makefile IMPL=$$impl signoff-record || status=1; fi; \
	done;) \
	$(DRY_RUN) signoff run $(SIGNOFF_CONFIG) -j 8 $(if $(filter signoff-record,$@),--record) --out $(BUILD)/signoff_full || status=1; \
	$(MAKE) -f Makefile IMPL=$(IMPL) $(OWN_CHECKS) || status=1; \
	exit $$status

release: final views standard-reference
	signoff run $(SIGNOFF_CONFIG) -j 8 --release --out $(BUILD)/signoff_release
endif
