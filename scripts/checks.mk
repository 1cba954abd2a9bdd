# The project's own sign-off checks, beside the sign-off command. Each check
# has a -fails target that runs it on a bad input and expects its failure.
#
#   make -f Makefile -f scripts/checks.mk checks
#   make -f Makefile -f scripts/checks.mk check-faults

CHECKS_DIR = $(if $(IMPL),$(BUILD)/checks,build/checks)
FAULTS = $(CHECKS_DIR)/faults
export CHECKS_DIR

# The checks judge the released layout, which the power ECO writes, or the
# flow's last stage until it exists, and simulate a netlist written from that
# layout, clock tree included. They read the flow's results as they stand and
# never remake them, so that a check run starts no layout stage. Each run takes
# its own copy of the layout, so that a flow run beside it cannot change the
# layout between two checks.
# The parasitics of each corner are extracted from the copy unless
# CHECK_SPEF_SLOW, _TYPICAL and _FAST name others; set empty, they are
# estimated from the placement, as an unrouted layout needs.
LAYOUT_STAGES = $(LAYOUT_DIR)/5_detail_place.def $(LAYOUT_DIR)/6_cts.def $(LAYOUT_DIR)/7_global_route.def \
  $(LAYOUT_DIR)/8_detail_route.def $(LAYOUT_DIR)/9_eco.def $(FINAL)/final.def $(RELEASE_FINAL)/final.def
CHECK_SOURCE ?= $(lastword $(wildcard $(LAYOUT_STAGES)))
CHECK_LAYOUT = $(CHECKS_DIR)/layout.def
CHECK_NETLIST ?= $(CHECKS_DIR)/layout.v
# Parasitics named on make's command line are used as given. Values in the
# environment are not, because a calling make exports its own layout's, which
# a grade's sub-make or a check of another layout must not read.
ifneq ($(origin CHECK_SPEF_SLOW),command line)
CHECK_SPEF_SLOW = $(CHECKS_DIR)/layout_slow.spef
endif
ifneq ($(origin CHECK_SPEF_TYPICAL),command line)
CHECK_SPEF_TYPICAL = $(CHECKS_DIR)/layout_typical.spef
endif
ifneq ($(origin CHECK_SPEF_FAST),command line)
CHECK_SPEF_FAST = $(CHECKS_DIR)/layout_fast.spef
endif
CHECK_SCAN_REPORT ?= $(REPORTS_DIR)/scan_chains.txt
CHECK_GDS ?= $(RELEASE_FINAL)/final.gds
CHECK_SHELL = $(LAYOUT_SHELL) -no_splash
export CHECK_SPEF_SLOW CHECK_SPEF_TYPICAL CHECK_SPEF_FAST

.PHONY: checks check-faults check-clock-gating check-clock-gating-fails check-utilization \
	check-utilization-fails check-clock-slew check-clock-slew-fails check-tm2 check-tm2-fails \
	check-power check-power-fails check-scan check-scan-fails check-reset check-reset-layout \
	check-reset-fails

checks: check-clock-gating check-utilization check-clock-slew check-tm2 check-power check-scan check-reset
check-faults: check-clock-gating-fails check-utilization-fails check-clock-slew-fails check-tm2-fails \
	check-power-fails check-scan-fails check-reset-fails

$(CHECKS_DIR) $(FAULTS):
	mkdir -p $@

$(CHECK_LAYOUT): FORCE | $(CHECKS_DIR)
	@test -s "$(CHECK_SOURCE)" || { echo "ERROR no layout to check"; exit 2; }
	cp $(CHECK_SOURCE) $@

$(CHECKS_DIR)/layout.v: $(CHECK_LAYOUT) $(MEMORY_LIBS)
	CHECK_DEF=$(CHECK_LAYOUT) NETLIST_OUT=$@ $(CHECK_SHELL) scripts/write_netlist.tcl > $(CHECKS_DIR)/layout_netlist.log 2>&1

# parasitics of the layout at the three corners
$(CHECKS_DIR)/layout_slow.spef $(CHECKS_DIR)/layout_typical.spef $(CHECKS_DIR)/layout_fast.spef &: $(CHECK_LAYOUT) $(MEMORY_LIBS)
	CHECK_DEF=$(CHECK_LAYOUT) EXTRACT_OUT=$(CHECKS_DIR)/layout_CORNER.spef $(OPENROAD) -no_splash scripts/extract.tcl \
	  > $(CHECKS_DIR)/layout_extract.log 2>&1

# clock gating, on the synthesized netlist and on the layout
check-clock-gating: $(CHECK_LAYOUT) $(MEMORY_LIBS) | $(CHECKS_DIR)
	CHECK_NETLIST=$(SYNTH)/synth.v $(CHECK_SHELL) scripts/clock_gating.tcl 2>&1 | grep -v '^\[' | tee $(CHECKS_DIR)/clock_gating_synth.txt
	CHECK_DEF=$(CHECK_LAYOUT) $(CHECK_SHELL) scripts/clock_gating.tcl 2>&1 | grep -v '^\[' | tee $(CHECKS_DIR)/clock_gating_layout.txt

check-clock-gating-fails: $(MEMORY_LIBS) | $(CHECKS_DIR)
	! CHECK_TOP=gating_fault CHECK_NETLIST=tests/faults/clock_gating_free.v $(CHECK_SHELL) scripts/clock_gating.tcl \
	  > $(CHECKS_DIR)/clock_gating_fault.txt 2>&1
	grep '^FAIL clock gating: 30.00%' $(CHECKS_DIR)/clock_gating_fault.txt

# utilization: the floorplan at its starting figure, the layout reported
check-utilization: $(CHECK_LAYOUT) $(MEMORY_LIBS) | $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_LAYOUT) $(CHECK_SHELL) scripts/utilization.tcl 2>&1 | grep -v '^\[' | tee $(CHECKS_DIR)/utilization_layout.txt
	UTILIZATION_FLOORPLAN=1 CHECK_DEF=$(LAYOUT_DIR)/1_floorplan.def $(CHECK_SHELL) scripts/utilization.tcl 2>&1 \
	  | grep -v '^\[' | tee $(CHECKS_DIR)/utilization_floorplan.txt

# the floorplan with its lowest 60 rows taken away, so that the same cells
# fill a smaller core
$(FAULTS)/floorplan_rows_cut.def: FORCE | $(FAULTS)
	awk '$$1 == "ROW" && ++rows <= 60 { next } { print }' $(LAYOUT_DIR)/1_floorplan.def > $@

check-utilization-fails: $(FAULTS)/floorplan_rows_cut.def $(MEMORY_LIBS)
	! UTILIZATION_FLOORPLAN=1 CHECK_DEF=$< $(CHECK_SHELL) scripts/utilization.tcl > $(CHECKS_DIR)/utilization_fault.txt 2>&1
	grep '^FAIL floorplan utilization' $(CHECKS_DIR)/utilization_fault.txt

# slew on the clock tree at each corner and mode, where the constraints limit it
check-clock-slew: $(CHECK_LAYOUT) $(CHECK_SPEF_TYPICAL) $(MEMORY_LIBS) | $(CHECKS_DIR)
	CHECK_DEF=$(CHECK_LAYOUT) scripts/clock_slew.sh | tee $(CHECKS_DIR)/clock_slew.txt

# both modes' constraints with a clock-path limit of 50 ps, which no clock
# tree of the kit's cells meets
$(FAULTS)/%_clock_limit.sdc: constraints/%.sdc tests/faults/clock_path_limit.sdc | $(FAULTS)
	cat $^ > $@

check-clock-slew-fails: $(CHECK_LAYOUT) $(FAULTS)/func_clock_limit.sdc $(FAULTS)/shift_clock_limit.sdc $(CHECK_SPEF_TYPICAL) $(MEMORY_LIBS)
	! CHECK_DEF=$(CHECK_LAYOUT) \
	  SLEW_MODES="func=$(FAULTS)/func_clock_limit.sdc shift=$(FAULTS)/shift_clock_limit.sdc" \
	  CHECKS_DIR=$(FAULTS) scripts/clock_slew.sh > $(CHECKS_DIR)/clock_slew_fault.txt 2>&1
	grep '^FAIL clock-path slew over its limit' $(CHECKS_DIR)/clock_slew_fault.txt

# TopMetal2 wide-line spacing on the final layout, and on small drawn cases
check-tm2: | $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_GDS) | tee $(CHECKS_DIR)/tm2_spacing.txt

check-tm2-fails: | $(FAULTS)
	$(PYTHON_EXE) tests/faults/tm2_bars.py $(FAULTS)
	for case in tm2_close tm2_one_wide; do \
	  ! $(PYTHON_EXE) scripts/tm2_spacing.py $(FAULTS)/$$case.gds > $(FAULTS)/$$case.txt || exit 1; \
	  grep '^FAIL TM2.bR: 1 places' $(FAULTS)/$$case.txt; \
	done
	for case in tm2_apart tm2_short_run tm2_narrow; do \
	  $(PYTHON_EXE) scripts/tm2_spacing.py $(FAULTS)/$$case.gds | grep '^PASS' || exit 1; \
	done

# standard-cell power at idle and quarter load against full load, judged at
# the slow corner and reported at the other two
check-power: $(CHECK_LAYOUT) $(CHECK_NETLIST) $(CHECK_SPEF_SLOW) $(CHECK_SPEF_TYPICAL) $(CHECK_SPEF_FAST) $(MEMORY_LIBS) | $(CHECKS_DIR)
	POWER_NETLIST=$(CHECK_NETLIST) CHECK_DEF=$(CHECK_LAYOUT) scripts/power_ratio.sh \
	  | tee $(CHECKS_DIR)/power.txt

# the netlist with the clock gate of every unit held open, so that the idle
# design clocks the registers that those gates stop
$(FAULTS)/gates_open.v: $(CHECK_NETLIST) | $(FAULTS)
	sed -E '/^ *sg13g2_slgcp_1 .u_[a-z_]*[.]u_clock_gate[.]u_cell /,/;/ s/\.GATE\([^)]*\)/.GATE(1'"'"'b1)/' $< > $@

check-power-fails: $(CHECK_LAYOUT) $(FAULTS)/gates_open.v $(CHECK_SPEF_SLOW) $(CHECK_SPEF_TYPICAL) $(CHECK_SPEF_FAST) $(MEMORY_LIBS)
	! POWER_NETLIST=$(FAULTS)/gates_open.v CHECK_DEF=$(CHECK_LAYOUT) CHECKS_DIR=$(FAULTS) scripts/power_ratio.sh \
	  > $(CHECKS_DIR)/power_fault.txt 2>&1
	grep '^FAIL power ratio of full load at the slow corner' $(CHECKS_DIR)/power_fault.txt

# a shift through every chain of the layout's netlist
check-scan: $(CHECK_NETLIST) | $(CHECKS_DIR)
	SCAN_NETLIST=$(CHECK_NETLIST) SCAN_REPORT=$(CHECK_SCAN_REPORT) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh \
	  | tee $(CHECKS_DIR)/scan_shift.txt

# chain 3 started again at its flop 100, so that it is 100 flops short
$(FAULTS)/chain_cut.v: $(CHECK_NETLIST) | $(FAULTS)
	python3 tests/faults/cut_chain.py $< $(CHECK_SCAN_REPORT) 3 100 $@

check-scan-fails: $(FAULTS)/chain_cut.v
	! SCAN_NETLIST=$< SCAN_REPORT=$(CHECK_SCAN_REPORT) SCAN_CHAINS=$(SCAN_CHAINS) CHECKS_DIR=$(FAULTS) scripts/scan_shift.sh \
	  > $(CHECKS_DIR)/scan_shift_fault.txt 2>&1
	grep '^FAULT chain 3: .* flops, not' $(CHECKS_DIR)/scan_shift_fault.txt

# four-state reset of the RTL and the synthesized netlist
check-reset: | $(CHECKS_DIR)
	scripts/reset_x.sh rtl $(SYNTH)/synth.v | tee $(CHECKS_DIR)/reset_x.txt

# the same on the layout's netlist, whose stitched scan outputs are judged too
check-reset-layout: $(CHECK_NETLIST) | $(CHECKS_DIR)
	scripts/reset_x.sh $(CHECK_NETLIST) | tee $(CHECKS_DIR)/reset_x_layout.txt

# a copy of the RTL whose track valid has lost its reset
$(FAULTS)/reset_lost: tests/faults/reset_lost.patch $(VERILOG_FILES) | $(FAULTS)
	rm -rf $@ && mkdir -p $@ && cp -r rtl $@/
	patch -s -p1 -d $@ < $<

check-reset-fails: $(FAULTS)/reset_lost
	! CHECKS_DIR=$(FAULTS) scripts/reset_x.sh $< > $(CHECKS_DIR)/reset_x_fault.txt 2>&1
	grep '^reset_lost: unknown after reset: trk_valid' $(CHECKS_DIR)/reset_x_fault.txt
