SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

UNIT_BUILD ?= build/unit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: moment-pass-cases check-moment-pass check-moment-pass-fails

# moment unit with the frame store and divider in front of it
MOMENT_PASS_RTL = clock_gate.sv frame_ram.sv frame_store.sv centroid_div.sv moment_unit.sv
MOMENT_PASS_BENCH = tests/unit/moment_pass_tb.sv
MOMENT_PASS_CASES = tests/cases/moment_pass.frames tests/cases/moment_pass.points tests/cases/moment_pass.expect
MOMENT_PASS_RUNS = +test=burst +test=gaps+seed=3 +test=stall+seed=2

# the whole block, the same runs as its [[extra_bench]] entry in the sign-off configuration
FINAL_READ_BENCH = tests/unit/final_read_tb.sv
FINAL_READ_RUNS = +test=short +test=short+gaps=20+seed=3 +test=random

moment-pass-cases:
	python3 tests/unit/moment_pass_vectors.py tests/cases

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(1) top, $(2) build folder, $(3) sources, $(4) more options
define unit_build
	@mkdir -p $(2)
	$(VERILATE) --top-module $(1) $(4) --Mdir $(2)/obj -o bench $(KIT_MODELS) $(3) > $(2)/build.log 2>&1 \
		|| { grep -m 20 %Error $(2)/build.log; exit 1; }
endef

# $(1) command, $(2) runs, $(3) log prefix. Every run must end in BENCH PASS. The simulator's
# own closing lines start with '- ' and are skipped.
define unit_runs
	@for run in $(2); do \
	  log=$(3)$${run//[+=]/_}.log; \
	  $(1) $${run//+/ +} +period_ns=7.27 > $$log 2>&1 || true; \
	  if [[ "$$(grep -v '^- ' $$log | tail -1)" == "BENCH PASS" ]] && ! grep -q -E "BENCH FAIL|%Error" $$log; then \
	    echo "pass  $$log"; \
	  else \
	    echo "FAIL  $$log"; grep -v '^- ' $$log | tail -5; exit 1; \
	  fi; \
	done
endef

$(UNIT_BUILD)/moment_pass/obj/bench: $(MOMENT_PASS_BENCH) $(addprefix rtl/,$(MOMENT_PASS_RTL))
	$(call unit_build,moment_pass_tb,$(UNIT_BUILD)/moment_pass,$(addprefix rtl/,$(MOMENT_PASS_RTL)) $<)

$(UNIT_BUILD)/final_read/obj/bench: $(FINAL_READ_BENCH) $(RTL_FILES)
	$(call unit_build,final_read_tb,$(UNIT_BUILD)/final_read,$(RTL_FILES) $<)

# a two-state build and a four-state simulation of each bench
check-moment-pass: $(UNIT_BUILD)/moment_pass/obj/bench $(UNIT_BUILD)/final_read/obj/bench $(MOMENT_PASS_CASES)
	$(call unit_runs,$(UNIT_BUILD)/moment_pass/obj/bench +verilator+seed+1,$(MOMENT_PASS_RUNS),$(UNIT_BUILD)/moment_pass/run)
	$(call unit_runs,tools/simulate.sh --top moment_pass_tb $(addprefix rtl/,$(MOMENT_PASS_RTL)) $(MOMENT_PASS_BENCH),$(MOMENT_PASS_RUNS),$(UNIT_BUILD)/moment_pass/sim)
	$(call unit_runs,$(UNIT_BUILD)/final_read/obj/bench +verilator+seed+1,$(FINAL_READ_RUNS),$(UNIT_BUILD)/final_read/run)
	$(call unit_runs,tools/simulate.sh --top final_read_tb $(RTL_FILES) $(FINAL_READ_BENCH),$(FINAL_READ_RUNS),$(UNIT_BUILD)/final_read/sim)

# final_ok held at 1 lets the final read go while the eigensolver is still busy
FINAL_OK_FAULT = $(UNIT_BUILD)/final_ok_stuck

$(FINAL_OK_FAULT)/rtl/moment_unit.sv: tests/faults/final_ok_stuck.patch $(RTL_FILES)
	rm -rf $(FINAL_OK_FAULT)/rtl
	@mkdir -p $(FINAL_OK_FAULT)
	cp -r rtl $(FINAL_OK_FAULT)/rtl
	patch -s -p1 -d $(FINAL_OK_FAULT) < $<

$(FINAL_OK_FAULT)/moment_pass/obj/bench: $(FINAL_OK_FAULT)/rtl/moment_unit.sv $(MOMENT_PASS_BENCH)
	$(call unit_build,moment_pass_tb,$(FINAL_OK_FAULT)/moment_pass,$(addprefix $(FINAL_OK_FAULT)/rtl/,$(MOMENT_PASS_RTL)) $(MOMENT_PASS_BENCH))

# The RTL's latency assertion would stop the whole block's run before the bench judges it.
# Sign-off's mutant runs leave assertions out, so this build does too.
$(FINAL_OK_FAULT)/final_read/obj/bench: $(FINAL_OK_FAULT)/rtl/moment_unit.sv $(FINAL_READ_BENCH)
	$(call unit_build,final_read_tb,$(FINAL_OK_FAULT)/final_read,$(patsubst rtl/%,$(FINAL_OK_FAULT)/rtl/%,$(RTL_FILES)) $(FINAL_READ_BENCH),--no-assert)

check-moment-pass-fails: $(FINAL_OK_FAULT)/moment_pass/obj/bench $(FINAL_OK_FAULT)/final_read/obj/bench $(MOMENT_PASS_CASES)
	$(FINAL_OK_FAULT)/moment_pass/obj/bench +verilator+seed+1 +test=burst +period_ns=7.27 > $(FINAL_OK_FAULT)/moment_pass.log 2>&1 || true
	grep -m 1 -E "^ERROR cycle [0-9]+: frame [0-9]+: final read with eig_remaining" $(FINAL_OK_FAULT)/moment_pass.log
	grep -q "^BENCH FAIL" $(FINAL_OK_FAULT)/moment_pass.log
	$(FINAL_OK_FAULT)/final_read/obj/bench +verilator+seed+1 +test=short +period_ns=7.27 > $(FINAL_OK_FAULT)/final_read.log 2>&1 || true
	grep -m 1 -E "^ERROR .*: frame [0-9]+: first hit in cycle [0-9]+, while frame [0-9]+ holds its buffer" $(FINAL_OK_FAULT)/final_read.log
	grep -q "^BENCH FAIL" $(FINAL_OK_FAULT)/final_read.log
