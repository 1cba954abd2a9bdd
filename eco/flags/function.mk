# The function side of release 1.7: the design description and the extra
# bench, the unit benches with their failing copies of the units, the model's
# tests and CI, which builds no layout.
FLAGS_FUNCTION_CHECKS = check-flags-design check-flags-extra check-flags-units
FLAGS_SIGNOFF_CORES ?= 8

.PHONY: check-flags-design check-flags-design-fails check-flags-extra check-flags-extra-fails \
  check-flags-units check-flags-units-fails flags-model-test check-flags-config check-flags-stage-inputs ci-flags

# the committed design description against a fresh one, and a run list that
# leaves one released run out
check-flags-design:
	@mkdir -p $(BUILD)
	python3 eco/flags/design.py $(BUILD)/design_flags.json
	cmp design_flags.json $(BUILD)/design_flags.json
	@echo "PASS design_flags.json is design.json with the patched copies and the runs of eco/flags/runs.txt"

check-flags-design-fails:
	@mkdir -p $(BUILD)
	rm -rf $(BUILD)/design_fault && mkdir -p $(BUILD)/design_fault/eco/flags $(BUILD)/design_fault/signoff
	cp design.json design_minhits.json $(BUILD)/design_fault/
	cp $(SIGNOFF_CONFIG) signoff/redondela_tv_minhits.toml $(BUILD)/design_fault/signoff/
	grep -x -q '+test=workload' eco/flags/runs.txt
	grep -v -x '+test=workload' eco/flags/runs.txt > $(BUILD)/design_fault/eco/flags/runs.txt
	! (cd $(BUILD)/design_fault && python3 $(CURDIR)/eco/flags/design.py out.json) > $(BUILD)/design_fault/out.txt 2>&1
	grep "^ERROR the run '+test=workload' of design.json is in neither" $(BUILD)/design_fault/out.txt

# The runs of the extra bench, which sign-off runs only inside its coverage
# and mutant checks, and a run that the bench does not know, which must fail.
# The extra bench holds the runs of eco/flags/extra_runs.txt.
check-flags-extra: $(FLAGS_APPLIED)
	@mkdir -p $(CHECKS_DIR)
	diff <(grep -v '^\s*$$' eco/flags/extra_runs.txt) <(python3 -c 'import tomllib; \
	  print("\n".join(run for bench in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"] for run in bench["plusargs"]))')
	eco/flags/bench_runs.sh $(BUILD)/bench_extra extra | tee $(CHECKS_DIR)/bench_extra.txt

check-flags-extra-fails: $(FLAGS_APPLIED)
	@mkdir -p $(FAULTS)
	echo '+test=flags_unknown +seed=1' > $(FAULTS)/unknown_run.txt
	! eco/flags/bench_runs.sh $(BUILD)/bench_extra $(FAULTS)/unknown_run.txt > $(FAULTS)/bench_extra.txt 2>&1
	grep '^FAIL +test=flags_unknown +seed=1:' $(FAULTS)/bench_extra.txt

# The unit benches of the register file and the egress, patched for the
# minimum frame size and then for the flags, on the patched RTL, in a folder
# of their own.
FLAGS_UNITS = $(BUILD)/units
FLAGS_UNIT_BENCHES = $(FLAGS_UNITS)/src/applied
FLAGS_UNIT_PATCHES = eco/minhits/units.patch eco/flags/units.patch
FLAGS_REG_BENCH = $(FLAGS_UNITS)/src/tests/unit/apb_reg_file_tb.sv
FLAGS_EGRESS_BENCH = $(FLAGS_UNITS)/src/tests/unit/egress_tb.sv
FLAGS_REG_RTL = sync_cell.sv reset_sync.sv clock_gate.sv apb_bridge.sv reg_file.sv
FLAGS_EGRESS_RTL = reset_sync.sv clock_gate.sv track_egress.sv
FLAGS_UNIT_SEEDS = 1 2 3

$(FLAGS_UNIT_BENCHES): $(FLAGS_UNIT_PATCHES) tests/unit/apb_reg_file_tb.sv tests/unit/egress_tb.sv
	rm -rf $(FLAGS_UNITS)/src && mkdir -p $(FLAGS_UNITS)/src/tests
	cp -r tests/unit $(FLAGS_UNITS)/src/tests/
	for patch in $(FLAGS_UNIT_PATCHES); do patch -s -p1 -d $(FLAGS_UNITS)/src < $$patch || exit 1; done
	touch $@

# two-state builds with unit_build of tests/unit/unit.mk
$(FLAGS_UNITS)/apb_reg_file/obj/bench: $(FLAGS_UNIT_BENCHES) $(FLAGS_APPLIED)
	$(call unit_build,apb_reg_file_tb,$(FLAGS_UNITS)/apb_reg_file,$(addprefix $(FLAGS_SOURCE)/rtl/,$(FLAGS_REG_RTL)) $(FLAGS_REG_BENCH))

$(FLAGS_UNITS)/egress/obj/bench: $(FLAGS_UNIT_BENCHES) $(FLAGS_APPLIED)
	$(call unit_build,egress_tb,$(FLAGS_UNITS)/egress,$(addprefix $(FLAGS_SOURCE)/rtl/,$(FLAGS_EGRESS_RTL)) $(FLAGS_EGRESS_BENCH))

# $(1) command with SEED for the seed, $(2) log prefix, $(3) the bench's pass
# line, which must be its last, $(4) its count line. The two-state build's
# closing lines start with '- ' and are skipped.
define flags_unit_runs
	@for seed in $(FLAGS_UNIT_SEEDS); do \
	  log=$(2)_seed$$seed.log; \
	  $(subst SEED,$$seed,$(1)) > $$log 2>&1 || true; \
	  if [[ "$$(grep -v '^- ' $$log | tail -1)" == "$(3)" ]] && ! grep -q "%Error" $$log; then \
	    echo "pass  $$log  $$(grep -m 1 -E '$(4)' $$log)"; \
	  else \
	    echo "FAIL  $$log"; grep -v '^- ' $$log | tail -5; exit 1; \
	  fi; \
	done
endef

# each bench in the four-state simulator and in a two-state build
FLAGS_REG_SIM = tools/simulate.sh --seed SEED --top apb_reg_file_tb $(addprefix $(FLAGS_SOURCE)/rtl/,$(FLAGS_REG_RTL)) \
  $(FLAGS_REG_BENCH)
FLAGS_EGRESS_SIM = tools/simulate.sh --seed SEED --top egress_tb $(addprefix $(FLAGS_SOURCE)/rtl/,$(FLAGS_EGRESS_RTL)) \
  $(FLAGS_EGRESS_BENCH)
FLAGS_REG_PASS = PASS apb_reg_file_tb
FLAGS_EGRESS_PASS = 1 passed, 0 failed

check-flags-units: $(FLAGS_UNITS)/apb_reg_file/obj/bench $(FLAGS_UNITS)/egress/obj/bench
	$(call flags_unit_runs,$(FLAGS_REG_SIM),$(FLAGS_UNITS)/apb_reg_file/sim,$(FLAGS_REG_PASS),accesses checked)
	$(call flags_unit_runs,$(FLAGS_UNITS)/apb_reg_file/obj/bench +verilator+seed+SEED,$(FLAGS_UNITS)/apb_reg_file/run,$(FLAGS_REG_PASS),accesses checked)
	$(call flags_unit_runs,$(FLAGS_EGRESS_SIM),$(FLAGS_UNITS)/egress/sim,$(FLAGS_EGRESS_PASS),words sent)
	$(call flags_unit_runs,$(FLAGS_UNITS)/egress/obj/bench +verilator+seed+SEED,$(FLAGS_UNITS)/egress/run,$(FLAGS_EGRESS_PASS),words sent)

# Copies of the patched units with one fault each, which the patched benches
# must catch: in both units a clear that beats a set in the same cycle, the
# register file clearing suppressed on bit 2 of the write, and the egress's
# flag on the gated clock, which stops when no kept frame or track is about.
FLAGS_UNIT_FAULTS = $(FLAGS_UNITS)/faults
FLAGS_REG_FAULTS = clear_wins wrong_bit
FLAGS_EGRESS_FAULTS = clear_wins gated

check-flags-units-fails: $(FLAGS_UNIT_BENCHES) $(FLAGS_APPLIED)
	rm -rf $(FLAGS_UNIT_FAULTS) && mkdir -p $(addprefix $(FLAGS_UNIT_FAULTS)/reg_,$(FLAGS_REG_FAULTS)) \
	  $(addprefix $(FLAGS_UNIT_FAULTS)/egress_,$(FLAGS_EGRESS_FAULTS))
	sed 's/dropped <= ev_drop | dropped & ~clear_dropped;/dropped <= (ev_drop | dropped) \& ~clear_dropped;/' \
	  $(FLAGS_SOURCE)/rtl/reg_file.sv > $(FLAGS_UNIT_FAULTS)/reg_clear_wins/reg_file.sv
	sed 's/clear_suppressed = status_write & req_wdata\[3\];/clear_suppressed = status_write \& req_wdata[2];/' \
	  $(FLAGS_SOURCE)/rtl/reg_file.sv > $(FLAGS_UNIT_FAULTS)/reg_wrong_bit/reg_file.sv
	sed 's/suppressed <= eg_suppressed | suppressed & ~clear_suppressed;/suppressed <= (eg_suppressed | suppressed) \& ~clear_suppressed;/' \
	  $(FLAGS_SOURCE)/rtl/track_egress.sv > $(FLAGS_UNIT_FAULTS)/egress_clear_wins/track_egress.sv
	sed '/sticky flag for STATUS/{n;s/posedge clk or/posedge gclk or/}' \
	  $(FLAGS_SOURCE)/rtl/track_egress.sv > $(FLAGS_UNIT_FAULTS)/egress_gated/track_egress.sv
	for fault in $(FLAGS_REG_FAULTS); do \
	  ! cmp -s $(FLAGS_SOURCE)/rtl/reg_file.sv $(FLAGS_UNIT_FAULTS)/reg_$$fault/reg_file.sv || exit 1; \
	  tools/simulate.sh --top apb_reg_file_tb $(addprefix $(FLAGS_SOURCE)/rtl/,sync_cell.sv reset_sync.sv clock_gate.sv apb_bridge.sv) \
	    $(FLAGS_UNIT_FAULTS)/reg_$$fault/reg_file.sv $(FLAGS_REG_BENCH) > $(FLAGS_UNIT_FAULTS)/reg_$$fault/apb_reg_file.log 2>&1 || true; \
	  grep -q -E "FAIL apb_reg_file_tb: [0-9]+ errors" $(FLAGS_UNIT_FAULTS)/reg_$$fault/apb_reg_file.log \
	    || { echo "FAIL the register-file bench missed $$fault"; exit 1; }; \
	done
	for fault in $(FLAGS_EGRESS_FAULTS); do \
	  ! cmp -s $(FLAGS_SOURCE)/rtl/track_egress.sv $(FLAGS_UNIT_FAULTS)/egress_$$fault/track_egress.sv || exit 1; \
	  tools/simulate.sh --top egress_tb $(addprefix $(FLAGS_SOURCE)/rtl/,reset_sync.sv clock_gate.sv) \
	    $(FLAGS_UNIT_FAULTS)/egress_$$fault/track_egress.sv $(FLAGS_EGRESS_BENCH) > $(FLAGS_UNIT_FAULTS)/egress_$$fault/egress.log 2>&1 || true; \
	  grep -q "^0 passed, 1 failed" $(FLAGS_UNIT_FAULTS)/egress_$$fault/egress.log \
	    || { echo "FAIL the egress bench missed $$fault"; exit 1; }; \
	done
	grep -m 1 "drop in the cycle of the clear: STATUS" $(FLAGS_UNIT_FAULTS)/reg_clear_wins/apb_reg_file.log
	grep -m 1 "clear_suppressed 1 for request" $(FLAGS_UNIT_FAULTS)/reg_wrong_bit/apb_reg_file.log
	grep -m 1 "flag case: a clear in the cycle of the take won, pass 0" $(FLAGS_UNIT_FAULTS)/egress_clear_wins/egress.log
	grep -m 1 "flag case: not set in the cycle after the take" $(FLAGS_UNIT_FAULTS)/egress_gated/egress.log

flags-model-test: $(FLAGS_APPLIED)
	cd $(FLAGS_SOURCE) && python3 -m pytest -q model/test_model.py

# The stage's wiring script on inputs that are not there must stop with an
# ERROR line that names one of them.
FLAGS_MISSING = $(FAULTS)/missing
check-flags-stage-inputs:
	@mkdir -p $(FAULTS)
	test ! -e $(FLAGS_MISSING)
	for command in "cut $(SC_LEF) $(FLAGS_MISSING)/edits.txt $(FLAGS_MISSING)/10_mapped.def $(FAULTS)/11_cut.def \
	  $(FAULTS)/cut_report.txt" "splice $(SC_LEF) $(FLAGS_MISSING)/edits.txt $(FLAGS_MISSING)/cut_report.txt \
	  $(FLAGS_MISSING)/11_cut.def $(FLAGS_MISSING)/12_scratch.def $(FAULTS)/20_spliced.def $(FAULTS)/splice_report.txt"; do \
	  set -- $$command; status=0; python3 eco/flags/wiring.py $$command > $(FAULTS)/wiring_$$1.txt 2>&1 || status=$$?; \
	  test $$status != 0 || { echo "FAIL wiring.py $$1 on missing inputs ended with status 0"; exit 1; }; \
	  grep -q '^ERROR .*$(FLAGS_MISSING)/' $(FAULTS)/wiring_$$1.txt \
	    || { echo "FAIL wiring.py $$1 named no missing input:"; tail -3 $(FAULTS)/wiring_$$1.txt; exit 1; }; \
	done
	@echo "PASS wiring.py cut and splice refuse missing inputs"

check-flags-config:
	signoff validate $(SIGNOFF_CONFIG)

# In CI, which builds no layout: the configuration, the design description,
# the unit benches, the patched synthesis, the model's tests, the patched
# bench with its extra runs, and the stage's refusal of missing inputs.
ci-flags: check-flags-config check-flags-design check-flags-design-fails check-flags-units check-flags-units-fails \
  $(SYNTH)/synth.v flags-model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(FLAGS_SIGNOFF_CORES) --out $(BUILD)/signoff_function
	$(MAKE) IMPL=flags check-flags-extra check-flags-extra-fails
	$(MAKE) IMPL=flags check-flags-stage-inputs
