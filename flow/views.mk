# hand-off views, all rebuilt from the released layout
VIEWS = $(BUILD)/views
VIEW = $(VIEWS)/$(DESIGN_NAME)
VIEW_CHECKS = $(VIEWS)/checks
VIEW_WORK = $(VIEWS)/work
VIEW_CORNERS = slow fast typical
VIEW_MODES = func shift
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef)
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(mode)_$(corner).lib))

.PHONY: views check-views check-views-fails picture
views: $(VIEW).gds $(VIEW).v $(VIEW).lef $(VIEW_CHECKS)/lef.txt $(VIEW_SPEF) $(VIEW)_func.sdc $(VIEW)_shift.sdc \
	$(VIEW_LIBS) $(VIEW)_pins.txt $(PIN_ORDER_DOC)

$(VIEW).gds: $(RELEASE_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).v: $(RELEASE_FINAL)/final.def
	@mkdir -p $(@D)
	cp $(RELEASE_FINAL)/final.v $@

# parasitics
$(VIEW_SPEF) &: $(RELEASE_FINAL)/final.def scripts/extract.tcl
	@mkdir -p $(@D) $(LOGS)
	CHECK_DEF=$< EXTRACT_OUT=$(VIEW)_CORNER.spef $(OPENROAD) -no_splash scripts/extract.tcl > $(LOGS)/views_extract.log 2>&1
	@for spef in $(VIEW_SPEF); do test -s $$spef || { echo "ERROR no $$spef"; exit 2; }; done

# hand-off constraints, with the reference registers found on the layout
VIEW_SOURCE_SDC_func = $(SDC_FILE)
VIEW_SOURCE_SDC_shift = $(SHIFT_SDC_FILE)
define handoff_sdc
$(VIEW)_$(1).sdc: $(VIEW_SOURCE_SDC_$(1)) $(RELEASE_FINAL)/final.def $(VIEW_SPEF) flow/handoff_sdc.tcl $(MEMORY_LIBS)
	@mkdir -p $(LOGS)
	HANDOFF_MODE=$(1) HANDOFF_SDC=$(VIEW_SOURCE_SDC_$(1)) HANDOFF_SPEF=$(VIEW)_CORNER.spef CHECK_DEF=$(RELEASE_FINAL)/final.def \
	  HANDOFF_OUT=$$@ HANDOFF_REFERENCE=$(VIEW)_$(1)_reference.txt \
	  $$(OPENROAD) -no_splash flow/handoff_sdc.tcl > $(LOGS)/views_$(1)_sdc.log 2>&1
	cat $(VIEW)_$(1)_reference.txt
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_sdc,$(mode))))

# Liberty, one session for each mode and corner
$(VIEW_WORK)/%_no_drivers.sdc: $(VIEW)_%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

define liberty_view
$(VIEW)_$(1)_$(2).lib: $(RELEASE_FINAL)/final.def $(VIEW)_$(2).spef $(VIEW_WORK)/$(1)_no_drivers.sdc flow/views.tcl $(MEMORY_LIBS)
	@mkdir -p $(LOGS)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(VIEW_WORK)/$(1)_no_drivers.sdc VIEW_SPEF=$(VIEW)_$(2).spef VIEW_LIB=$$@ \
	  FINAL_DIR=$(RELEASE_FINAL) $(LAYOUT) flow/views.tcl > $(LOGS)/views_$(1)_$(2).log 2>&1
	@test -s $$@ || { echo "ERROR no $$@, see $(LOGS)/views_$(1)_$(2).log"; exit 2; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# LEF abstract and its check
$(VIEW_WORK)/abstract.lef: $(RELEASE_FINAL)/final.def flow/views.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_LEF=$@ FINAL_DIR=$(RELEASE_FINAL) $(LAYOUT) flow/views.tcl > $(LOGS)/views_lef.log 2>&1

$(VIEW).lef: $(VIEW_WORK)/abstract.lef flow/lef_cover.py
	$(PYTHON_EXE) flow/lef_cover.py $< $(TECH_LEF) $@

$(VIEW_CHECKS)/lef.txt: $(VIEW).lef $(RELEASE_FINAL)/final.def flow/check_lef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/check_lef.py $< $(RELEASE_FINAL)/final.def $(TECH_LEF) | tee $@

# edge pin order, also as the committed doc/pin_order.rst; another implementation
# writes its copy into its own views, and its pin order must equal the
# standard grade's
PIN_ORDER_DOC = $(if $(IMPL),$(VIEWS)/pin_order.rst,doc/pin_order.rst)
$(VIEW)_pins.txt $(PIN_ORDER_DOC) &: $(RELEASE_FINAL)/final.def flow/pin_order.py
	@mkdir -p $(VIEWS)
	python3 flow/pin_order.py $< $(VIEW)_pins.txt $(PIN_ORDER_DOC)

# The hand-off SDCs against the source constraints, and each Liberty view
# against the routed block, for every mode and corner.
check-views: $(VIEW_CHECKS)/sdc.txt $(VIEW_CHECKS)/liberty.txt

# Another implementation is a drop-in for the standard grade: its abstract and pin
# order against the standard grade's, which make views builds first.
STANDARD_VIEW = build/$(DESIGN_NAME)/views/$(DESIGN_NAME)
ifneq ($(IMPL),)
check-views: $(VIEW_CHECKS)/standard.txt
$(VIEW_CHECKS)/standard.txt: $(VIEW).lef $(VIEW)_pins.txt flow/compare_lef.py FORCE
	@mkdir -p $(@D)
	@test -s $(STANDARD_VIEW).lef -a -s $(STANDARD_VIEW)_pins.txt || \
	  { echo "ERROR no standard-grade abstract at $(STANDARD_VIEW).lef: run make views first"; exit 2; }
	python3 flow/compare_lef.py $(STANDARD_VIEW).lef $(VIEW).lef | tee $@
	cmp $(STANDARD_VIEW)_pins.txt $(VIEW)_pins.txt
	echo "PASS pin order equals the standard grade's ($(words $(shell cat $(VIEW)_pins.txt)) words in $(VIEW)_pins.txt)" | tee -a $@
endif

define view_checks
$(VIEW_CHECKS)/slacks_source_$(1)_$(2).txt: $(VIEW_SOURCE_SDC_$(1)) $(RELEASE_FINAL)/final.def $(VIEW)_$(2).spef flow/port_slacks.tcl $(MEMORY_LIBS)
	@mkdir -p $$(@D)
	CHECK_DEF=$(RELEASE_FINAL)/final.def CHECK_CORNER=$(2) PORT_SPEF=$(VIEW)_$(2).spef PORT_SDC=$$< PORT_SLACKS=$$@ \
	  $$(OPENROAD) -no_splash flow/port_slacks.tcl > $$@.log 2>&1

# The hand-off SDC stands alone, so it is read without the grade's period in
# the environment.
$(VIEW_CHECKS)/slacks_handoff_$(1)_$(2).txt: $(VIEW)_$(1).sdc $(RELEASE_FINAL)/final.def $(VIEW)_$(2).spef flow/port_slacks.tcl $(MEMORY_LIBS)
	@mkdir -p $$(@D)
	env -u CORE_PERIOD_NS CHECK_DEF=$(RELEASE_FINAL)/final.def CHECK_CORNER=$(2) PORT_SPEF=$(VIEW)_$(2).spef PORT_SDC=$$< \
	  PORT_SLACKS=$$@ $$(OPENROAD) -no_splash flow/port_slacks.tcl > $$@.log 2>&1

$(VIEW_CHECKS)/liberty_block_$(1)_$(2).txt: $(VIEW_WORK)/$(1)_no_drivers.sdc $(RELEASE_FINAL)/final.def $(VIEW)_$(2).spef scripts/liberty_check.tcl $(MEMORY_LIBS)
	@mkdir -p $$(@D)
	LIBERTY_SIDE=block CHECK_DEF=$(RELEASE_FINAL)/final.def CHECK_CORNER=$(2) LIBERTY_SPEF=$(VIEW)_$(2).spef LIBERTY_MODE=$(1) \
	  LIBERTY_SDC=$$< LIBERTY_OUT=$$@ $$(OPENROAD) -no_splash scripts/liberty_check.tcl > $$@.log 2>&1

$(VIEW_CHECKS)/liberty_view_$(1)_$(2).txt: $(VIEW)_$(1)_$(2).lib $(VIEW_WORK)/$(1)_no_drivers.sdc scripts/liberty_check.tcl
	@mkdir -p $$(@D)
	LIBERTY_SIDE=view LIBERTY_VIEW=$$< CHECK_CORNER=$(2) LIBERTY_MODE=$(1) LIBERTY_SDC=$(VIEW_WORK)/$(1)_no_drivers.sdc \
	  LIBERTY_OUT=$$@ $(STA) scripts/liberty_check.tcl > $$@.log 2>&1
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_checks,$(mode),$(corner)))))

VIEW_PAIRS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
$(VIEW_CHECKS)/sdc.txt: flow/check_handoff_sdc.py $(foreach pair,$(VIEW_PAIRS),$(VIEW_CHECKS)/slacks_source_$(pair).txt \
	$(VIEW_CHECKS)/slacks_handoff_$(pair).txt)
	python3 $< $(filter-out $<,$^) | tee $@

$(VIEW_CHECKS)/liberty.txt: scripts/liberty_check.py $(foreach pair,$(VIEW_PAIRS),$(VIEW_CHECKS)/liberty_block_$(pair).txt \
	$(VIEW_CHECKS)/liberty_view_$(pair).txt)
	python3 $< $(filter-out $<,$^) | tee $@

# Each check above on a damaged copy of its view, which it must refuse:
# the LEF without one bypass pin and with a TopMetal2 shape, the func SDC with
# the APB budgets taken from the clock pin, the slow func view with 60 ps
# more setup at hit_data[5], and the layout with one bypass output a pitch off.
VIEW_FAULTS = $(VIEW_CHECKS)/faults
check-views-fails: $(VIEW).lef $(VIEW)_func.sdc $(VIEW)_func_slow.lib $(VIEW_CHECKS)/slacks_source_func_slow.txt \
	$(VIEW_CHECKS)/liberty_block_func_slow.txt tests/faults/damage_view.py
	@mkdir -p $(VIEW_FAULTS)
	python3 tests/faults/damage_view.py lef $(VIEW).lef $(VIEW_FAULTS)/damaged.lef
	! $(PYTHON_EXE) flow/check_lef.py $(VIEW_FAULTS)/damaged.lef $(RELEASE_FINAL)/final.def $(TECH_LEF) > $(VIEW_FAULTS)/lef.txt 2>&1
	grep '^FAIL 492 signal pins, as the layout.s 493; missing byp_in_data\[5\]' $(VIEW_FAULTS)/lef.txt
	grep '^FAIL no shape on TopMetal2' $(VIEW_FAULTS)/lef.txt
	python3 tests/faults/damage_view.py sdc $(VIEW)_func.sdc $(VIEW_FAULTS)/damaged_func.sdc
	CHECK_DEF=$(RELEASE_FINAL)/final.def CHECK_CORNER=slow PORT_SPEF=$(VIEW)_slow.spef PORT_SDC=$(VIEW_FAULTS)/damaged_func.sdc \
	  PORT_SLACKS=$(VIEW_FAULTS)/slacks_damaged_func_slow.txt $(OPENROAD) -no_splash flow/port_slacks.tcl \
	  > $(VIEW_FAULTS)/slacks_damaged_func_slow.log 2>&1
	! python3 flow/check_handoff_sdc.py $(VIEW_CHECKS)/slacks_source_func_slow.txt $(VIEW_FAULTS)/slacks_damaged_func_slow.txt \
	  > $(VIEW_FAULTS)/sdc.txt 2>&1
	grep '^FAIL slow apb_sel: setup slack' $(VIEW_FAULTS)/sdc.txt
	python3 tests/faults/damage_view.py liberty $(VIEW)_func_slow.lib $(VIEW_FAULTS)/damaged_func_slow.lib
	LIBERTY_SIDE=view LIBERTY_VIEW=$(VIEW_FAULTS)/damaged_func_slow.lib CHECK_CORNER=slow LIBERTY_MODE=func \
	  LIBERTY_SDC=$(VIEW_WORK)/func_no_drivers.sdc LIBERTY_OUT=$(VIEW_FAULTS)/liberty_view_func_slow.txt \
	  $(STA) scripts/liberty_check.tcl > $(VIEW_FAULTS)/liberty_view_func_slow.log 2>&1
	! python3 scripts/liberty_check.py $(VIEW_CHECKS)/liberty_block_func_slow.txt $(VIEW_FAULTS)/liberty_view_func_slow.txt \
	  > $(VIEW_FAULTS)/liberty.txt 2>&1
	grep '^FAIL func slow hit_data\[5\] clk: setup or latest output' $(VIEW_FAULTS)/liberty.txt
	python3 tests/faults/damage_view.py def $(RELEASE_FINAL)/final.def $(VIEW_FAULTS)/damaged.def
	! python3 flow/pin_order.py $(VIEW_FAULTS)/damaged.def $(VIEW_FAULTS)/pins.txt $(VIEW_FAULTS)/pin_order.rst \
	  > $(VIEW_FAULTS)/pins.log 2>&1
	grep '^FAIL bypass line-up: byp_out_data\[17\] at x = ' $(VIEW_FAULTS)/pins.log
	$(if $(IMPL),! python3 flow/compare_lef.py $(STANDARD_VIEW).lef $(VIEW_FAULTS)/damaged.lef > $(VIEW_FAULTS)/standard.txt 2>&1)
	$(if $(IMPL),grep '^FAIL 494 pins against 495; missing byp_in_data\[5\]' $(VIEW_FAULTS)/standard.txt)
	$(if $(CORE_PERIOD_NS),$(MAKE) -f Makefile IMPL=$(IMPL) check-views-period-fails)

# a grade's hand-off SDC that takes its period from the environment again,
# which read stand-alone gives the standard grade's period
.PHONY: check-views-period-fails
check-views-period-fails: $(VIEW)_func.sdc $(VIEW_CHECKS)/slacks_source_func_slow.txt
	@mkdir -p $(VIEW_FAULTS)
	python3 tests/faults/period_from_environment.py $(VIEW)_func.sdc $(VIEW_FAULTS)/period_func.sdc
	env -u CORE_PERIOD_NS CHECK_DEF=$(RELEASE_FINAL)/final.def CHECK_CORNER=slow PORT_SPEF=$(VIEW)_slow.spef \
	  PORT_SDC=$(VIEW_FAULTS)/period_func.sdc PORT_SLACKS=$(VIEW_FAULTS)/slacks_period_func_slow.txt \
	  $(OPENROAD) -no_splash flow/port_slacks.tcl > $(VIEW_FAULTS)/slacks_period_func_slow.log 2>&1
	! python3 flow/check_handoff_sdc.py $(VIEW_CHECKS)/slacks_source_func_slow.txt $(VIEW_FAULTS)/slacks_period_func_slow.txt \
	  > $(VIEW_FAULTS)/period.txt 2>&1
	grep -m1 '^FAIL slow ' $(VIEW_FAULTS)/period.txt
