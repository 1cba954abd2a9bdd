# Worst paths by class, clock insertion and the reset and scan-enable trees
# of the final layout. Like the checks, they read the layout as it stands and
# never remake a flow stage.
#
#   make -f Makefile -f scripts/reports.mk report-paths report-clocks report-trees report-clock-network
#   make -f Makefile -f scripts/reports.mk report-paths-fails report-clocks-fails report-resets-fails \
#     report-trees-fails report-clock-network-fails

TIMING_DIR ?= $(BUILD)/timing
REPORT_SOURCE ?= $(RELEASE_FINAL)/final.def
REPORT_LAYOUT = $(TIMING_DIR)/layout.def
REPORT_SPEF_SLOW ?= $(TIMING_DIR)/layout_slow.spef
REPORT_SPEF_TYPICAL ?= $(TIMING_DIR)/layout_typical.spef
REPORT_SPEF_FAST ?= $(TIMING_DIR)/layout_fast.spef
REPORT_THREADS ?= 4
REPORT_OPENROAD = $(OPENROAD) -no_splash -threads $(REPORT_THREADS)

.PHONY: report-paths report-clocks report-trees report-clock-network

$(TIMING_DIR) $(TIMING_DIR)/paths $(TIMING_DIR)/clocks $(TIMING_DIR)/trees $(TIMING_DIR)/clock_network:
	mkdir -p $@

# The copy keeps the time stamp of its source, so that the extraction below
# runs again only for a new layout.
$(REPORT_LAYOUT): FORCE | $(TIMING_DIR)
	@test -s "$(REPORT_SOURCE)" || { echo "ERROR no layout at '$(REPORT_SOURCE)'"; exit 2; }
	@cmp -s $(REPORT_SOURCE) $@ || cp -p $(REPORT_SOURCE) $@

$(TIMING_DIR)/layout_slow.spef $(TIMING_DIR)/layout_typical.spef $(TIMING_DIR)/layout_fast.spef &: $(REPORT_LAYOUT) $(MEMORY_LIBS)
	CHECK_DEF=$(REPORT_LAYOUT) EXTRACT_OUT=$(TIMING_DIR)/layout_CORNER.spef $(REPORT_OPENROAD) scripts/extract.tcl \
	  > $(TIMING_DIR)/layout_extract.log 2>&1

# mode, constraints, corner, parasitics
define worst_paths
	REPORT_MODE=$(1) REPORT_SDC=$(2) CHECK_CORNER=$(3) REPORT_SPEF=$(4) CHECK_DEF=$(REPORT_LAYOUT) \
	  REPORT_OUT=$(TIMING_DIR)/paths $(REPORT_OPENROAD) scripts/worst_paths.tcl 2>&1 \
	  | tee $(TIMING_DIR)/paths/$(1)_$(3).log | grep -v '^\['
endef

report-paths: $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_FAST) $(MEMORY_LIBS) | $(TIMING_DIR)/paths
	rm -f $(TIMING_DIR)/paths/*
	$(call worst_paths,func,$(SDC_FILE),slow,$(REPORT_SPEF_SLOW))
	$(call worst_paths,func,$(SDC_FILE),fast,$(REPORT_SPEF_FAST))
	$(call worst_paths,shift,$(SHIFT_SDC_FILE),slow,$(REPORT_SPEF_SLOW))
	$(call worst_paths,shift,$(SHIFT_SDC_FILE),fast,$(REPORT_SPEF_FAST))
	cd $(TIMING_DIR)/paths && awk 'FNR > 1 || NR == 1' paths_func_slow_setup.txt paths_func_fast_hold.txt \
	  paths_shift_slow_setup.txt paths_shift_fast_hold.txt > ../paths.txt

# the same classes on the placed layout of any stage before the clock tree
# (PLACED_SOURCE), with parasitics estimated from the placement and ideal
# clocks, at the slow corner for setup and the fast one for hold
PLACED_SOURCE ?= $(LAYOUT_DIR)/5_detail_place.def
PLACED_DIR = $(TIMING_DIR)/placed
.PHONY: report-paths-placed
report-paths-placed: $(MEMORY_LIBS)
	@test -s "$(PLACED_SOURCE)" || { echo "ERROR no layout at '$(PLACED_SOURCE)'"; exit 2; }
	rm -rf $(PLACED_DIR) && mkdir -p $(PLACED_DIR)
	cp -p $(PLACED_SOURCE) $(PLACED_DIR)/layout.def
	$(foreach mode_corner,func:slow func:fast shift:slow shift:fast, \
	  REPORT_MODE=$(word 1,$(subst :, ,$(mode_corner))) CHECK_CORNER=$(word 2,$(subst :, ,$(mode_corner))) \
	  REPORT_SDC=$(if $(filter func:%,$(mode_corner)),$(SDC_FILE),$(SHIFT_SDC_FILE)) REPORT_SPEF=placement \
	  CHECK_DEF=$(PLACED_DIR)/layout.def REPORT_OUT=$(PLACED_DIR) $(REPORT_OPENROAD) scripts/worst_paths.tcl 2>&1 \
	  | tee $(PLACED_DIR)/$(subst :,_,$(mode_corner)).log | grep -v '^\[';)
	cd $(PLACED_DIR) && awk 'FNR > 1 || NR == 1' paths_func_slow_setup.txt paths_func_fast_hold.txt \
	  paths_shift_slow_setup.txt paths_shift_fast_hold.txt > ../paths_placed.txt

define clock_insertion
	REPORT_SDC=$(SDC_FILE) CHECK_CORNER=$(1) REPORT_SPEF=$(2) CHECK_DEF=$(REPORT_LAYOUT) \
	  REPORT_OUT=$(TIMING_DIR)/clocks $(REPORT_OPENROAD) scripts/clock_insertion.tcl 2>&1 \
	  | tee $(TIMING_DIR)/clocks/$(1).log | grep -v '^\['
endef

report-clocks: $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_TYPICAL) $(REPORT_SPEF_FAST) $(MEMORY_LIBS) \
		| $(TIMING_DIR)/clocks
	rm -f $(TIMING_DIR)/clocks/*
	$(call clock_insertion,slow,$(REPORT_SPEF_SLOW))
	$(call clock_insertion,typical,$(REPORT_SPEF_TYPICAL))
	$(call clock_insertion,fast,$(REPORT_SPEF_FAST))
	cd $(TIMING_DIR)/clocks && awk 'FNR > 1 || NR == 1' clocks_slow.txt clocks_typical.txt clocks_fast.txt > ../clocks.txt

# The trees are timed with the shift constraints, the only ones that leave
# scan_en free.
define tree_report
	REPORT_SDC=$(SHIFT_SDC_FILE) CHECK_CORNER=$(1) REPORT_SPEF=$(2) CHECK_DEF=$(REPORT_LAYOUT) \
	  REPORT_OUT=$(TIMING_DIR)/trees $(REPORT_OPENROAD) scripts/tree_report.tcl 2>&1 \
	  | tee $(TIMING_DIR)/trees/$(1).log | grep -v '^\['
endef

report-trees: $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_TYPICAL) $(REPORT_SPEF_FAST) $(MEMORY_LIBS) \
		| $(TIMING_DIR)/trees
	rm -f $(TIMING_DIR)/trees/*
	$(call tree_report,slow,$(REPORT_SPEF_SLOW))
	$(call tree_report,typical,$(REPORT_SPEF_TYPICAL))
	$(call tree_report,fast,$(REPORT_SPEF_FAST))
	cd $(TIMING_DIR)/trees && awk 'FNR > 1 || NR == 1' trees_slow.txt trees_typical.txt trees_fast.txt > ../trees.txt

# unit gates, trunk and skew clusters of both clocks, one session a corner
define clock_network
	REPORT_SDC=$(SDC_FILE) CHECK_CORNER=$(1) REPORT_SPEF=$(2) CHECK_DEF=$(REPORT_LAYOUT) \
	  REPORT_OUT=$(TIMING_DIR)/clock_network $(REPORT_OPENROAD) scripts/clock_network.tcl 2>&1 \
	  | tee $(TIMING_DIR)/clock_network/$(1).log | grep -v '^\['
endef

report-clock-network: $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_TYPICAL) $(REPORT_SPEF_FAST) $(MEMORY_LIBS) \
		| $(TIMING_DIR)/clock_network
	rm -f $(TIMING_DIR)/clock_network/* $(TIMING_DIR)/clock_network.txt
	$(call clock_network,slow,$(REPORT_SPEF_SLOW))
	$(call clock_network,typical,$(REPORT_SPEF_TYPICAL))
	$(call clock_network,fast,$(REPORT_SPEF_FAST))
	CLOCK_NETWORK_TABLES=$(TIMING_DIR)/clock_network.txt REPORT_OUT=$(TIMING_DIR)/clock_network \
	  $(REPORT_OPENROAD) scripts/clock_network.tcl
	cat $(TIMING_DIR)/clock_network.txt

# Each report fails on a bad input: the hit port's input delays taken out of
# the functional constraints, so that its class has no timed path, and a
# clock defined on a data port, which reaches no clock pin. The reset classes
# fail on constraints that cut every asynchronous pin, and on constraints that
# turn the timer's recovery and removal checks off. The tree report fails on a
# layout in which the clear of a memory capture flag hangs on a net that
# nothing drives, and the clock network report on one in which the clock pin
# of the time-walk unit gate does.
.PHONY: report-paths-fails report-clocks-fails report-resets-fails report-trees-fails report-clock-network-fails

$(TIMING_DIR)/faults:
	mkdir -p $@

$(TIMING_DIR)/faults/func_hit_free.sdc: $(SDC_FILE) | $(TIMING_DIR)/faults
	grep -v 'hit_valid hit_data' $< > $@

$(TIMING_DIR)/faults/func_stray_clock.sdc: $(SDC_FILE) | $(TIMING_DIR)/faults
	cat $< > $@
	echo 'create_clock -name stray -period 20.0 [get_ports hit_valid]' >> $@

$(TIMING_DIR)/faults/func_clears_cut.sdc: $(SDC_FILE) | $(TIMING_DIR)/faults
	cat $< > $@
	echo 'set_false_path -to [all_registers -async_pins]' >> $@

$(TIMING_DIR)/faults/func_recovery_off.sdc: $(SDC_FILE) | $(TIMING_DIR)/faults
	cat $< > $@
	echo 'set ::sta_recovery_removal_checks_enabled 0' >> $@

$(TIMING_DIR)/faults/layout_undriven_clear.def: $(REPORT_LAYOUT) tests/faults/undriven_clear.py | $(TIMING_DIR)/faults
	python3 tests/faults/undriven_clear.py $< u_frame_store.u_frame_ram1.read_q RESET_B $@

report-paths-fails: $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(TIMING_DIR)/faults/func_hit_free.sdc $(MEMORY_LIBS)
	! REPORT_MODE=func REPORT_SDC=$(TIMING_DIR)/faults/func_hit_free.sdc CHECK_CORNER=slow REPORT_SPEF=$(REPORT_SPEF_SLOW) \
	  CHECK_DEF=$(REPORT_LAYOUT) REPORT_OUT=$(TIMING_DIR)/faults/paths $(REPORT_OPENROAD) scripts/worst_paths.tcl \
	  > $(TIMING_DIR)/faults/paths.log 2>&1
	grep '^ERROR class hit_in has no timed setup path' $(TIMING_DIR)/faults/paths.log

report-clocks-fails: $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(TIMING_DIR)/faults/func_stray_clock.sdc $(MEMORY_LIBS)
	! REPORT_CLOCKS="clk apb_clk stray" REPORT_SDC=$(TIMING_DIR)/faults/func_stray_clock.sdc CHECK_CORNER=slow \
	  REPORT_SPEF=$(REPORT_SPEF_SLOW) CHECK_DEF=$(REPORT_LAYOUT) REPORT_OUT=$(TIMING_DIR)/faults/clocks \
	  $(REPORT_OPENROAD) scripts/clock_insertion.tcl > $(TIMING_DIR)/faults/clocks.log 2>&1
	grep '^ERROR stray reaches no sink' $(TIMING_DIR)/faults/clocks.log

define reset_paths_fails
	! REPORT_MODE=func REPORT_SDC=$(TIMING_DIR)/faults/$(1).sdc CHECK_CORNER=slow REPORT_SPEF=$(REPORT_SPEF_SLOW) \
	  CHECK_DEF=$(REPORT_LAYOUT) REPORT_OUT=$(TIMING_DIR)/faults/paths_$(1) $(REPORT_OPENROAD) scripts/worst_paths.tcl \
	  > $(TIMING_DIR)/faults/paths_$(1).log 2>&1
	grep '^ERROR $(2)' $(TIMING_DIR)/faults/paths_$(1).log
endef

report-resets-fails: $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW) $(TIMING_DIR)/faults/func_clears_cut.sdc \
		$(TIMING_DIR)/faults/func_recovery_off.sdc $(MEMORY_LIBS)
	$(call reset_paths_fails,func_clears_cut,class reset_flops has no timed recovery path)
	$(call reset_paths_fails,func_recovery_off,recovery and removal checks are off in the timer)

report-trees-fails: $(REPORT_SPEF_SLOW) $(TIMING_DIR)/faults/layout_undriven_clear.def $(MEMORY_LIBS)
	! REPORT_SDC=$(SHIFT_SDC_FILE) CHECK_CORNER=slow REPORT_SPEF=$(REPORT_SPEF_SLOW) \
	  CHECK_DEF=$(TIMING_DIR)/faults/layout_undriven_clear.def REPORT_OUT=$(TIMING_DIR)/faults/trees \
	  $(REPORT_OPENROAD) scripts/tree_report.tcl > $(TIMING_DIR)/faults/trees.log 2>&1
	grep '^ERROR u_frame_store.u_frame_ram1.read_q.*/RESET_B hangs on the undriven net' $(TIMING_DIR)/faults/trees.log

$(TIMING_DIR)/faults/layout_undriven_gate_clock.def: $(REPORT_LAYOUT) tests/faults/undriven_clear.py | $(TIMING_DIR)/faults
	python3 tests/faults/undriven_clear.py $< u_time_walk.u_clock_gate.u_cell CLK $@

report-clock-network-fails: $(REPORT_SPEF_SLOW) $(TIMING_DIR)/faults/layout_undriven_gate_clock.def $(MEMORY_LIBS)
	! REPORT_SDC=$(SDC_FILE) CHECK_CORNER=slow REPORT_SPEF=$(REPORT_SPEF_SLOW) \
	  CHECK_DEF=$(TIMING_DIR)/faults/layout_undriven_gate_clock.def REPORT_OUT=$(TIMING_DIR)/faults/clock_network \
	  $(REPORT_OPENROAD) scripts/clock_network.tcl > $(TIMING_DIR)/faults/clock_network.log 2>&1
	grep '^ERROR u_time_walk.u_clock_gate.u_cell/CLK is reached from no clock port through buffers alone' \
	  $(TIMING_DIR)/faults/clock_network.log
