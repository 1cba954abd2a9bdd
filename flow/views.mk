# Hand-off views of the final layout. The SPEF files are sign-off's own
# extraction, and each Liberty view is written in a session with its corner
# alone, from an SDC without driving cells.
VIEWS = $(BUILD)/views
VIEWS_SIGNOFF = $(BUILD)/views_signoff
VIEW = $(VIEWS)/$(DESIGN_NAME)
.PHONY: views picture
views: $(VIEW).gds $(VIEW).lef $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW).v $(VIEW)_slow.spef \
	$(VIEW)_fast.spef $(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEW)_pins.txt

$(VIEW).gds: $(FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).v: $(FINAL)/final.def
	@mkdir -p $(@D)
	cp $(FINAL)/final.v $@

$(VIEW)_func.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW)_shift.sdc: $(SHIFT_SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW)_pins.txt: $(FINAL)/final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py $< $@

$(VIEW)_slow.spef $(VIEW)_fast.spef &: $(FINAL)/final.def
	@mkdir -p $(@D)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 8 --out $(VIEWS_SIGNOFF) 2>&1 | tee $(LOGS)/views_parasitics.log
	cp $(VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(VIEW)_slow.spef
	cp $(VIEWS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(VIEW)_fast.spef

$(VIEWS)/func_no_drivers.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEW)_%.lib: $(FINAL)/final.def $(VIEW)_%.spef $(VIEWS)/func_no_drivers.sdc flow/views.tcl $(MEMORY_LIBS)
	VIEW_CORNER=$* FINAL_DIR=$(FINAL) VIEWS_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEW).lef: $(VIEW)_slow.lib

